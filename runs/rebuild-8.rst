Eighth rebuild: make signoff from a fresh clone on a new machine
================================================================

The machine of the seventh rebuild was replaced between sessions, and its
``build/`` folder with it, so the seventh rebuild's run could not be
resumed. ``make signoff`` was started as one command at 21:41:48 UTC on
2026-12-23 in a fresh clone of commit d947a24 with an empty ``build/`` (a
link to an empty folder under ``/var/cache``). Commits were pulled into the
clone while it ran, each before any stage that reads the files it changes:

=========  ========  ==============================================  ==========================================
Commit     Pulled    Change                                          First stage that read it
=========  ========  ==============================================  ==========================================
c7ebbee,   23:40:34  The top's detailed route waits for the          c7ebbee: none (the running command had
e15909a              partitions' ECO rounds (flow/signoff.sh); the   read flow/signoff.sh at its start; the
                     bank's ECO splits a far load off a block        wait was done by hand, below); e15909a:
                     (clkbuf_sram_1)                                 the bank's second ECO round (00:07)
ad13cc5    00:08:35  The bank's ECO stages on 12 threads             The bank's second round's ECO (after its
                                                                     timing run, which had started at 00:07)
097b2f7    01:12:28  The bank's ECO splits nets whose drivers are    The bank's fourth round (01:17)
                     not buffers (hold8646)
=========  ========  ==============================================  ==========================================

The stages up to the routed databases repeat the seventh rebuild's: the
same commit's flow for them, the same thread counts, and the same figures
where both were read (the bank's first ECO round read setup -54.8 ps and
hold -5.0 ps on sign-off's timing of the routed bank, and repaired to setup
-0.1 ps and hold +4.3 ps on its own model, as in the seventh).

Front end
---------

Routed views at 22:20 (38 min). Three ECO rounds on sign-off's extraction;
the timing run before a fourth met timing, so no fourth round ran (the
seventh rebuild, whose first rounds ran with older ECO scripts, ran four).
Its whole run (``--record``, 4 threads, 23:17 to about 23:58)::

  SIGNOFF PASS rc_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

setup +1.7 ps at SS (``u_dispatch.lk_left[1][1]`` to ``u_mtag0.u_ram/addr_in[0]``),
hold +0.09 ps at FF (``u_meta.s1_fresh`` to ``u_meta.s2_valid/SI``) and
+12.7 ps at TT, port skew 35.8 ps at SS (26.1 at TT, 27.6 at FF),
clock-pin slew 52.9 ps at TT, no slew pin over, drop 0.73% (VDD) and 0.74%
(VSS), cell area 2,461.7 um2, 13,413 cells by the size check (buffers and
ties aside), 36.02 mW (run front-r8-eco-3). The setup and hold margins are
under 2 ps.

Bank: the first round and DRT-1231
----------------------------------

Routed views at 22:48 (67 min). The first ECO round's route stopped at the
same pin as in the seventh rebuild::

  [ERROR DRT-1231] Pin u_wait_queue.g_entry\[4\].data_q\[183\]$_DFF_P_/SE does not have access point

The router's pin access had found an access point for every pin
(``#stdCellPinNoAp = 0``); the stop came at 40% of its first pass, after
track assignment of every net (the route is a pass over the whole block
with the unchanged nets' wires in place, not a route of the 1,150 changed
nets alone). A probe read the ECO's written database: the cell, its master,
place and orientation, every one of its nets (its scan enable ``net6554``
keeps its wires and its 37 pins) and its row neighbours within 3 um are as
on the routed database before the round. The route was then run again in
a session of its own on a copy of that database (4 threads, fillers left in
place, nothing else done): it stopped on the same pin after 807 s. So
neither the ECO's own session nor the missing fillers makes the stop; with
every wire destroyed (the reroute stage) the same placement routes clean.
What in the kept wires takes the access point away was not found.

After the stop, the reroute stage destroyed the wires of all 26,853 routed
nets and routed from the guides: 24,582 violations after its first pass,
7,411 after its second (the seventh rebuild's figures), none after its
ninth, in 59 min 28 s (23:05 to 00:05). The same route took 26 min in the
seventh rebuild; here it ran on its 8 threads beside the top's global
route (10 threads), the front end's sign-off run and the route probe above
(4 threads each), on 15 cores. The bank's ECO stages now take 12 threads
(ad13cc5), since the top's detailed route waits for the partitions' rounds
and the front end's rounds end inside the bank's first.

The top's detailed route and the memory lock
--------------------------------------------

The top reached its detailed route at 23:39, while the bank's first round
held the memory lock. A top route taken between two bank rounds runs 66
min, by which it delays the bank's next round, its ECO views, and so the
top's own ECO; taken after the bank's rounds, it runs beside the bank's
clock-gate, views and sign-off stages. ``flow/signoff.sh`` now has the
top's route wait for the partitions' rounds (c7ebbee). The running command
had read the script of d947a24 at its start, so the top's wait for the
lock (the ``flock`` process of its route stage) was stopped by hand with
SIGSTOP at 23:39:07 and is continued once the bank's rounds have ended,
which is what the new script does by itself. No stage's inputs changed.

Bank: the SRAM clock buffer's input slew
----------------------------------------

Every timing run of the bank since the second rebuild has read the slew at
``clkbuf_sram_1/A`` over its limit (0.3635 ns at SS on the routed
database, 0.3602 ns after the first round). The routed database shows
why::

  clkbuf_sram_1 at (58.482, 113.130) um, input net clknet_1_1__leaf_clk
    driver clkbuf_1_1__f_clk at (139.590, 24.840) um
    loads  clkbuf_leaf_4..7_clk at (166.8-168.4, 35.9-41.0) um, and clkbuf_sram_1

``flow/lib/clock_post.tcl`` hangs the buffer of ``u_data2`` and
``u_data3``'s clock pins on the tree net whose arrival suits the SRAMs
best, and this one's driver lies 169 um away, round the bottom of the data
SRAMs and up the 5.4 um channel between ``u_data2`` and ``u_data3``. The
ECO's slew pass picks the driver (its own edge is under half the load's),
and splits the far half of its loads at their centre; with four loads by
the driver and one far away, that centre (131.5, 64.8) um lay on
``u_data6``, and the split was left in every round ("6 splits left for a
centre on a block" in the first round's log). A net whose farthest load
lies more than twice as far as any other now has that load alone split off
at the point off the blocks nearest halfway along the route's L shape
(e15909a, ``ECO_SPLIT_OFF_BLOCK``, which the bank's ECO now sets as the
top's does): for this net (58.518, 26.822) um, at the channel's foot, 83 um
from the driver and 86 um from the buffer. The second round's log::

  ECO: 4 signal buffer steps up, 1 nets split (1 of them off a block, away from halfway,
    0 beside a block that the route goes round), 0 splits left for a centre on a block

The other three slew pins of the first round's timing run are flops and
hold cells driven over long wires (``hold8646/A`` 0.3539 ns,
``hold9911/A`` and ``u_wait_queue.beat_data[193]/QN`` 0.3343 ns), whose
drivers are not buffers; ``repair_design`` took 7 slew violations in the
second round (8 buffers).

Bank: port skew
---------------

The seventh rebuild's second round left port skew at 50.4 ps at SS
(``fifo_tail[1]`` at 348.9 ps against the mean 399.4 ps, 7 of 1,106 port
registers over 50). A probe of a clock buffer for early port registers
(the useful-skew step with port registers added, run to that step on the
first round's database and sign-off's extraction of it) counted 1,084 port
registers once the scan pins were left out of the fanout (with them, the
registers that the scan enable and chains reach were counted as well, and
the probe gave 14 clock buffers to wait-queue entry registers that the
ECO's timer put 50 to 69 ps before the mean), and found none more than
46 ps before the mean: the
ECO's timer read ``fifo_tail[1]``'s clock at 375.0 ps (late arrival at SS)
against a mean of 398.5 ps, where sign-off reads 348.9 against 399.4. The
ECO does not read a port register's arrival as sign-off does, so no step
was added; the port-clock step stays off for the bank
(``flow/rc_bank/config.mk``).

Bank: rounds 2 to 4
-------------------

Each round starts with a timing-only sign-off run of the round before
(``signoff run --only timing``, 4 threads); the ECO reads that run's
extraction. With the commits above pulled in before the second round::

  round 2 (00:07)  sign-off before: setup -94.6 ps (u_wait_queue.pair_select[7] to rsp_data[140],
                   20 endpoints), hold +4.2 ps, 4 slew pins (clkbuf_sram_1/A 0.3602 ns)
                   ECO placed: setup +2.8 ps, hold +4.0 ps; clkbuf_sram_1's net split at the
                   channel's foot; 610 nets to route; the route stopped on DRT-1231 at
                   u_wait_queue.g_entry[9].data_q[132]/SE (as in the seventh rebuild), and the
                   reroute stage routed every net from its guides with no violation (00:54)
  round 3 (00:54)  sign-off before: setup -10.1 ps (u_tag3.u_ram/rd_out[10] to fr_credits[1],
                   5 endpoints), hold +2.0 ps, clocks pass (port skew within 50 ps),
                   1 slew pin (hold8646/A 0.3342 ns)
                   ECO placed: setup +0.5 ps, hold +3.8 ps; 232 nets routed in the ECO's own
                   route with no violation and no DRT-1231 (01:17)
  round 4 (01:17)  sign-off before: setup +2.5 ps, hold +4.2 ps, slack and clocks pass,
                   1 slew pin (hold8646/A 0.3338 ns)
                   ECO (with 097b2f7, below): hold8646's net split; 6 nets routed, no violation (01:39)

The second round's reroute took about 25 min on 12 threads (from the
route's stop at about 00:26; 7.5 and 5.8 min for its second and third
passes). The third and fourth rounds are the first
bank rounds of any rebuild whose own route ended without DRT-1231.

The last slew miss, ``hold8646/A``, is a hold cell that the flop
``u_wait_queue.beat_data[193]`` at (121.4, 26.3) um drives 42 um away, at
(135.6, 53.9) um, round the foot of ``u_data6``; a hold cell beside the
flop shares the net. The ECO's slew pass took only buffers as drivers. With
``ECO_SPLIT_ANY_DRIVER`` (097b2f7, the bank's ECO only) a driver that is
not a buffer has its farthest load split off (halfway, or off the blocks
as above). Run to the end of its slew pass on the third round's database
and extraction (a probe, 2 threads), the ECO put the buffer at
(135.579, 27.104) um and read 13.9 ps at ``hold8646/A``; the fourth round
did the same.

The clock-gate flavour stage's timing run of the fourth round read slack,
clocks and electrical met (setup +2.5 ps, hold +4.2 ps); the stage tried
the fill gate's LVT and SLVT flavours (setup -1.7 and -8.7 ps on its own
timing) and swapped none. The bank's whole run (``--record``, 4 threads,
01:52 to about 02:20)::

  SIGNOFF PASS rc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

setup +2.5 ps at SS (``fill_valid`` to ``u_fill_gate.u_icg/ENA``), hold
+4.2 ps at FF and +12.2 ps at TT (``fill_data[28]`` to ``fill_data_q[28]``),
port skew 49.0 ps at SS (``fifo_tail[1]`` at 350.4 ps against the mean
399.4 ps; 38.4 ps at TT, 34.4 ps at FF), clock-pin slew 51.8 ps at TT, no
slew pin over (worst 0.2864 ns at SS), drop 0.72% (VDD) and 0.73% (VSS),
cell area 4,702.8 um2, 19,615 cells by the size check (buffers and ties
aside), 92.95 mW (run bank-r8-eco-4). The setup margin is 2.5 ps and the
port skew's 1.0 ps. The bank's chain took 4 h 38 min (21:41:48 to about
02:20), the front end's 2 h 16 min.

The bank's signed-off database is drawn in ``doc/images/rc_bank_routed.png``
(``flow/lib/image.tcl`` on the ECO variant's ``6_final.odb``): the eight
data SRAMs in pairs along the top with the channels between them, the four
tag SRAMs at the upper right, and the standard cells in the strip below and
the column at the right.

Top: detailed route
-------------------

The top's detailed route, continued at 01:39:20 once the bank's rounds had
ended, ran 53 min 28 s (8.8 cores on average, 34.6 GB at its peak) and
ended with no violation, beside the bank's clock-gate, views and sign-off
stages; its final report and GDS followed by 02:43, when the top's chain
went on to its ECO on the partitions' ECO views.

The first step of the top's ECO stage is a timing-only sign-off run of the
routed top on the partitions' ECO views (``--only timing -D
top_variant=base``, 8 threads, about 03:00)::

  fail setup/func/SS: -0.044916 ns, axi_rdata[26] to u_fill_bcast.fill_data[26]$_DFF_P_/D;
    73 of 28812 endpoints miss, by 0.8776 ns in all
  fail hold/func/FF: -0.016413 ns, g_link[2].g_far.u_rsp_stage.out_data[14]$_DFF_P_/QN to
    u_gather.g_bank[2].u_buffer.g_slot[2].slot_q[14]$_DFF_P_/D; 83 of 28739 endpoints miss
  fail slew/func/SS: 420 pins over; worst wire29737/A 0.5755 ns
  fail pending/port_skew/*/SS/clk: nothing fails under the pending row elvas_rc:clocks:port_skew/*/SS/clk

the seventh rebuild's figures on the partitions' routed views (setup
-44.9 ps, hold -16.4 ps, 420 slew pins), with hold at TT -6.6 ps (14
endpoints, ``u_bank3/fr_set[0]`` into a far stage) and the top's port skew
within its limit before the ECO, so that the pending row for it no longer
matches (run elvas_rc r8-base). The top's ECO (35 GB at its peak in
earlier rebuilds) began after it.

Top: first ECO round, as placed
-------------------------------

The top's first ECO round (the ECO of 097b2f7 with the top's own
arguments: hold repair with buffers only, splits off and round the
partitions, the partitions' inputs held to 80 ps where setup is short) read
sign-off's figures before its repair and then, on its own model::

  ECO: setup WNS -45.8 ps, hold WNS -16.4 ps before
  ECO: 197 signal buffer steps up, 146 nets split (33 of them off a block, away from halfway,
    31 beside a block that the route goes round), 0 splits left for a centre on a block
  repair_timing -setup:  -33.1 ps to -0.9 ps (u_gather.u_skid_gate.u_icg/ENA), 134 cells resized
  [INFO RSZ-0046] Found 313 endpoints with hold violations.   (worst -22.7 ps, u_fill_bcast.fill_data[150])
  [INFO RSZ-0032] Inserted 510 hold buffers.
  ECO: setup WNS -79.4 ps, hold WNS 8.0 ps placed, with the new nets' wire loads
    worst: u_fill_bcast.fill_valid[1]/D, required 1521.4 ps, arrival 1600.8 ps

The hold repair on the fill broadcast's AXI inputs took the setup that the
setup repair had won: the inputs' window between hold at FF and setup at SS
is narrower than the spread of any buffer's delay between the corners, as
the seventh rebuild's preview found on an earlier database (-17.8 ps there,
with the hold buffers of the rounds before). That is the plan's class 1
(the fill broadcast's registers and their clock in the strip above
``u_front``), a floorplan and clock matter that no ECO round closes. Its
route and second round follow in the command.

The top's ECO route stopped on DRT-1231 at ``u_gather.u_walk.head[2]/SE``,
the pin at which the reroute stage of the top's eco9 had stopped
(``runs/top-eco-9.rst``),
and its reroute stage routed every net from its guides (from about 03:25).
The reroute ended with no violation (3,811 after its third pass), the
round's report and GDS by 04:12, and the second round's timing-only
sign-off run of that database reads::

  fail setup/func/SS: -0.13499 ns, axi_rid[12] to u_fill_bcast.fill_valid[1]$_SDFF_PN0_/D;
    32 of 28812 endpoints miss, by 1.127 ns in all
  fail hold/func/FF: -0.005146 ns, u_bank0/rsp_data[366] to
    u_gather.g_bank[0].u_buffer.g_slot[1].slot_q[366]$_DFF_P_/D; 2 of 28739 endpoints miss
  fail slew/func/SS: 60 pins over; worst eco_split_133948/A 0.8662 ns, wire29621/A 0.8215 ns
  fail pending/port_skew/*/SS/clk: nothing fails under the pending row

(run elvas_rc r8-eco-1): the first round took the slew pins from 420 to
60 and hold from -16.4 to -5.1 ps, and setup from -44.9 to -135.0 ps on
the fill broadcast's AXI inputs, 55.6 ps below its own placed figure after
every net was routed again. The second round was running when this was
written, about an hour before the session's end; its route and the top's
whole run cannot end within it.
