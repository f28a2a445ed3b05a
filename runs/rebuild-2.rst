Second rebuild from a clean checkout
====================================

Every level was built again from an empty ``build/`` in a fresh clone at
commit d144b51, on a replaced machine (15 cores, 47 GB). The partitions
were started as ``make rc_bank-all`` and ``make rc_front-all`` side by
side (8 and 6 threads), and the top's early stages as ``make
elvas_rc-views elvas_rc-synth elvas_rc-floorplan elvas_rc-place`` once
both partitions had their clock trees, on views of their ``4_cts``
databases. The ECO stages ran later under the commits named below, pulled
into the clone before each stage. ``make signoff`` did not run as one
command; its recipe now follows this overlapped schedule
(``flow/signoff.sh``).

Stage times
-----------

==========================  ===============  ===============  ===============
Stage (wall time)           ``rc_bank``      ``rc_front``     ``elvas_rc``
==========================  ===============  ===============  ===============
Synthesis                   1 min 6 s        52 s             --
Global placement            1 min 49 s       1 min 6 s        17 min 16 s
Clock tree and repair       2 min 34 s       1 min 1 s        about 20 min
Global route and repair     12 min 31 s      2 min 51 s       18 min 30 s
Detailed route              36 min 35 s      23 min 52 s      50 min
Routed, from the start      59 min           34 min           see below
==========================  ===============  ===============  ===============

The partitions' routed databases were ready 59 and 34 minutes after the
start, against 2 h 26 min and 1 h 9 min in the first rebuild, which ran
beside other work on a loaded machine. The top started its placement 20
minutes after the start and its clock tree at 1 h 7 min, on both
partitions' routed (base) views; its detailed route ended at 2 h 52 min,
with no violations, at a peak of 31 GB. The top's detailed route and a
partition ECO's (15 GB for the bank) do not fit side by side in this
machine's memory, so the partitions' ECOs waited for it.

Clock tree of the top
---------------------

The top's branches met the partitions' port-register insertion from their
routed views within 10.2 ps::

  Clock post: u_bank0 clock at 268.3 ps, target 261.8 ps
  Clock post: u_bank1 clock at 256.1 ps, target 261.8 ps
  Clock post: u_bank2 clock at 255.7 ps, target 261.8 ps
  Clock post: u_bank3 clock at 253.1 ps, target 261.8 ps
  Clock post: u_front clock at 434.9 ps, target 424.7 ps

Global routing ended with no overflow (16.3% of the resources used, M7
0.8%), setup at -56.1 ps on four endpoints (``u_bank3/scan_in[8]``) and
hold met with 408 hold buffers, against 2,297 in the first rebuild.

Partitions before the ECO
-------------------------

``make LEVEL-eco`` first runs sign-off's timing checks on the routed
(base) database for their parasitics (``signoff run signoff/LEVEL.toml
--only timing -D variant=base``). Those runs read:

==========================  ==================================  ==================================
Item (base, routed)         ``rc_bank``                         ``rc_front``
==========================  ==================================  ==================================
Setup at SS                 -54.8 ps, 21 endpoints              -22.7 ps, 9 endpoints
                            (``u_wait_queue.pair_select`` to    (``u_frames.access_addr`` to
                            ``rsp_data``)                       ``cfg_rdata``)
Hold                        -5.0 ps at FF, 14 endpoints         +5.9 ps
                            (``fill_data`` inputs)
Port skew at SS             within 50 ps                        70.7 ps (``u_read.axi_arvalid``)
Clock-pin slew at TT        115.5 ps, 18 pins (a wait queue     73.0 ps, 8 pins
                            entry's gated leaf)
Slew                        13 pins, 0.3635 ns at               passes
                            ``clkbuf_sram_1/A``
==========================  ==================================  ==================================

The bank's chain heads are now free-running flops next to their
``scan_in`` pins (``scan_stitch.tcl``), and its port skew passed before
any ECO, where the first rebuild read 110.8 ps.

Front end: three ECO rounds
---------------------------

==========================  ===========================================================  ===================================================
Round (commit of the step)  Sign-off of the ECO variant                                  Change that followed
==========================  ===========================================================  ===================================================
1 (535bc7e)                 hold -2.2 ps at FF on the three ``u_mtag1`` write data       The ECO read these inputs at +9 ps on sign-off's own
                            inputs; port skew 71.2 ps (``u_read.axi_arvalid``: no leaf   parasitics, so the difference comes from its own
                            within 40 um); setup, clock-pin slew and the rest pass       placement and routing: SRAM inputs now get a delay
                                                                                         cell below 20 ps of hold; registers more than 45 ps
                                                                                         off with no leaf within 40 um get a clock buffer of
                                                                                         their own fed from a leaf within 100 um (a0118fc)
1 again (a0118fc)           setup -6.3 ps at SS, one endpoint (``access_addr[3]`` to     A second round on sign-off's extraction of the first
                            ``cfg_rdata[16]``); hold, port skew, clock-pin slew pass     round's routes (``make rc_front-eco-again``, 8bd850e)
2 (1fe493c)                 one pin over the slew limit, 0.3202 ns at FF on              A largest buffer whose load reaches 290 ps has the
                            ``place2665/A``: a BUFx24 drove 42 loads over 65 um          farther half of its loads split onto a new buffer
                                                                                         (c197dbe)
3 (adb1979)                 **SIGNOFF PASS**                                             
==========================  ===========================================================  ===================================================

The passing run (``signoff run signoff/rc_front.toml -D variant=eco -j 4
--record``, 18 minutes) read setup +11.1 ps at SS and hold +2.9 ps, with
the bench, coverage, mutants, gate-level simulation, equivalence, DRC,
LVS, drop and every clock check passing::

  SIGNOFF PASS rc_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv`` (cell area 2,449.3 um2, power
35.9 mW, wire 146,140 um). The rounds ran under the ECO script of the
commit named in each row, so a rebuild with the final script need not
give the same database; ``make signoff`` now runs the same three rounds.

Bank: ECO rounds
----------------

==========================  ===========================================================  ===================================================
Round (commit of the step)  Sign-off of the ECO variant                                  Change that followed
==========================  ===========================================================  ===================================================
1 (535bc7e)                 setup -109.8 ps (61 endpoints), hold -14.0 ps at SS          The ECO's ``repair_design`` had taken the HB1xp67
                            (SRAM read data into the wait queue), 59 slew misses up to   delay cell as a wire buffer on 34 nets; delay cells
                            0.596 ns (``hold8636/A``), one capacitance miss (30.1 fF),   are now barred from slew and setup repair (0e004e0).
                            port skew 50.5 ps after 108 port registers were moved        The bank's ECO leaves the port registers' clocks as
                                                                                         built (``ECO_PORT_CLOCKS = 0``, d84f600)
1 again (d84f600)           setup -20.9 ps (34 endpoints, head select), hold -14.6 ps    A second round (``make rc_bank-eco-again``), with the
                            at SS (2 endpoints, SRAM read data), 27 slew misses up to    split of a largest buffer's far loads
                            0.46 ns (one BUFx24 net); port skew, clock-pin slew, DRC,
                            LVS, drop pass; the routing check's openroad was killed
                            (exit -9) for memory beside the top's ECO
2 (2bdb909)                 setup -5.4 ps at SS, 5 endpoints (``lk_set[4]`` to           A third round (``make rc_bank-eco-again``, 397d573)
                            ``u_fill_table.tag_hit[11]``, against the 650 ps input
                            budget); hold, slew, capacitance, port skew and clock-pin
                            slew pass
3 (397d573)                 setup -7.8 ps at SS, 3 endpoints (``lk_set[4]`` to           None yet; ``make signoff`` stops at the second round
                            ``u_fill_table.pending_ways[3]``); 15 slew misses up to      (``ECO_AGAIN_rc_bank = 1``)
                            0.4252 ns on the wait queue's clock gate SE pins: the
                            round's detailed route stopped on DRT-1231 at the same
                            scan-enable pin as the first round, and the retry routed
                            that net (``net6610``) again
==========================  ===========================================================  ===================================================

The second round's ECO put a delay cell on 60 endpoints (SRAM inputs
under 20 ps of hold among them) and split one BUFx24 net; its own timing
read setup -0.7 ps and hold +4.6 ps after repair. Its detailed route
stopped once on DRT-1231 at ``u_data5.u_ram/we_in`` and routed clean on
the step's retry.

Top: the routed database and its ECO
------------------------------------

Sign-off's timing checks of the routed top (base, ``signoff run
signoff/elvas_rc.toml --only timing -D top_variant=base``, 20 minutes, on
the partitions' base views) read setup -55.8 ps at SS over 116 endpoints
(``u_gather.sel0`` into the gather's output lanes, -2.09 ns in all), hold
-7.2, -2.0 and -10.5 ps at SS, TT and FF (2, 1 and 95 endpoints; at FF
``u_bank1/rsp_data`` into link 1's far stage), port skew 56.6 ps at SS
(9 of 941 port registers, ``g_bist[3].u_copy``) and 467 slew misses (worst
0.5516 ns at ``wire30125/A``). The scan outputs and the constant AXI
outputs, rows of the first rebuild, pass; route-2 read -107.7 ps over
349 endpoints and port skew 108.8 ps.

The top's ECO (``make elvas_rc-eco`` steps, on the partitions' ECO views
of that time) upsized 293 signal buffers, moved 2 port registers to other
leaves, added 4 clock buffers for groups of port registers, and routed
2,684 nets again; the step took 43 minutes at a peak of 35 GB. Its own
timing read setup +10.1 ps and hold -12.7 ps after repair (hold repair
is not allowed to break setup). Its whole sign-off run (``signoff run
signoff/elvas_rc.toml -D top_variant=eco -j 8 --record``) read:

* setup -73.9 ps at SS over 42 endpoints (``axi_rid[11]`` into
  ``u_fill_bcast.fill_valid[2]``, -0.90 ns in all);
* hold -13.5, -14.9 and -17.6 ps at SS, TT and FF (3, 5 and 7 endpoints,
  scan paths into ``g_bist[3].u_copy``, from ``scan_in[132]`` and
  ``u_reg_core.access_rdata``);
* port skew 63.9, 59.5 and 55.3 ps at SS, TT and FF (12, 12 and 5 of 941
  port registers, ``g_bist[3].u_copy.q[11]`` at 686.0 ps against the mean
  622.2 ps), and clock-pin slew 78.3 ps at TT on two of those registers;
* the step's mistakes, both found here: it took the mean over the port
  registers alone (668.1 ps), not sign-off's mean over all the clock's
  registers (622.2 ps), so it moved ``g_bist[3].u_copy`` away from the
  mean; and it mixed the ``reg_clk`` registers (149 ps) into the ``clk``
  mean. Each clock now has its own mean from ``mean_clock_arrival``, and a
  register moves only onto a leaf of its own clock (2bdb909, 7a04238);
* structure: the 13 constant AXI outputs, now driven at the top, need an
  allowance, which ``signoff/elvas_rc.toml`` now gives with its reason;
* crossings: one chain ended on ``u_reg_core.u_req_sync.meta``, a
  synchroniser's first stage; chain ends now skip such stages
  (``scan_stitch.tcl``, b943d28), which takes effect when the top is placed
  again; two crossing entries for the front end's old constant outputs and
  the old ``reg_clk`` chain ends matched nothing and are gone;
* macros: the bank's abstract from its ECO variant differs from the one the
  top's layout was made with (its obstruction box grew by 12 nm at the top
  edge). Every partition abstract now blocks the whole outline
  (``flow/lib/abstract_lef.tcl``, 4fc1b28), the same for every variant,
  which takes effect when the top is floorplanned again.

Summary
-------

==============================  ==============================  ==============================  ==============================
Sign-off item                   ``rc_bank`` (bank-eco-8)        ``rc_front`` (front-eco-14)     ``elvas_rc`` (eco-1)
==============================  ==============================  ==============================  ==============================
Verdict                         FAIL (round 3: -7.8 ps, slew)   **SIGNOFF PASS**                FAIL
Setup at SS                     -5.4 ps (5 endpoints)           +11.1 ps                        -73.9 ps (42 endpoints)
Hold                            passes                          +2.9 ps                         -17.6 ps at FF (7 endpoints)
Port skew                       passes                          passes                          63.9 ps at SS
Clock-pin slew at TT            passes                          passes                          78.3 ps (2 pins)
Slew and capacitance            pass                            pass                            71 pins over at SS
Drop (VDD, VSS)                 0.72%, 0.73%                    0.73%, 0.74%                    5.76%, 5.90%
DRC, LVS                        pass                            pass                            pass
==============================  ==============================  ==============================  ==============================

The top's whole run (76 minutes at 8 threads, most of it DRC) ended::

  SIGNOFF FAIL elvas_rc (not signed off): 18 passed; failed: structure, crossings, macros, slack, clocks, constrained, goals; open: ir, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

DRC, LVS, routing, equivalence, the bench, coverage, mutants and the
gate-level simulation pass. ``constrained`` fails only because its
pending row (the 13 constant AXI outputs) is now met. Slew: 71 pins over
0.32 ns at SS, worst 0.809 ns at ``wire30125/A`` (467 pins and 0.5516 ns
before the ECO, whose 293 upsized buffers load their own drivers). The
``die_area_um2`` goal fails by the limit's own rounding: the outline frozen
at RTL freeze is 664.308 x 384.48 um, 255,413.14 um2, and the locked goal
is 255,413 um2.
Not run on the second rebuild: flat timing (``make elvas_rc-flat``), the
gate-level checks on the final netlists (``make checks``), the scan and
BIST maps, the top's own grid drop check, and the top's hand-off views.
``runs/signoff.csv`` carries the figures of the front end's passing run (front-eco-14), the bank's second ECO round (bank-eco-8) and the top's first (eco-1).

Flat timing
-----------

``make elvas_rc-flat`` ran on the sign-off runs' netlists and parasitics
of the top's first ECO round (eco-1), the bank's second ECO round
(bank-eco-8, copied aside as its third round began) and the front end's
passing variant: 177,101 cells, about three minutes a corner. It failed
at every corner:

==========================  ==================  ==================  ==================
Item                        SS                  TT                  FF
==========================  ==================  ==================  ==================
Setup                       -73.9 ps            +80.4 ps            +130.6 ps
Hold                        -78.3 ps            -65.3 ps            -60.7 ps
SRAM pins in (at least 30)  +19.9 ps            +221.1 ps           +316.6 ps
SRAM pins out               +33.3 ps            +149.8 ps           +170.2 ps
Boundary offset, banks      -29.8 to -47.9 ps   -24.6 to -38.2 ps   -21.4 to -32.7 ps
Boundary offset, front end  -3.9 ps             -7.1 ps             -9.5 ps
==========================  ==================  ==================  ==================

The offsets (within 30 ps at SS) fell from -59.6 to -84.1 ps (banks) and
-40.0 ps (front end) on route-2; ``u_bank0`` now meets it, the others miss
by 8.6 to 17.9 ps. The worst hold at FF is ``u_bank0``'s
``u_wait_queue.rsp_data[261]`` (clock at 346.0 ps inside the partition)
into the gather's ``g_slot[3].slot_q[261]`` (442.2 ps at the top): the
gather's registers hang on a branch about 60 ps after the top's mean,
which the top's own run, on the partitions' timing views, does not show.
The worst SRAM pin is ``u_front/u_mtag0.u_ram/addr_in[0]`` (+19.9 ps at
SS; estimates, typical-only SRAM views).

Gate-level checks and maps
--------------------------

``make check-scan-map``, ``make bist-map`` and ``make checks
CHECK_TOP_VARIANT=eco`` ran on the netlists of the top's first ECO round,
the bank's second (copied aside as its third began) and the front end's
passing variant. The scan map was traced anew (214 rows differ from the
first rebuild's, since the chain ends moved) and the BIST map found all 52
SRAMs::

  scan: rc_bank 28 of 28 chains shift, 208 to 239 flops, 18 s
  scan: rc_front 12 of 12 chains shift, 243 to 256 flops, 11 s
  scan: elvas_rc 176 of 176 chains shift, 2 to 275 flops, 179 s
  RESET rtl PASS
  RESET netlist PASS
  BIST PASS
  BIST MAP PASS: 52 SRAMs

The first ``make checks`` stopped at ``SCAN MAP FAIL``, since the
committed map was the first rebuild's; it passed once the map was traced
again.
