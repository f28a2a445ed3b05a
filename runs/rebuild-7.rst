Seventh rebuild: make signoff from a fresh clone, and the ECO's model of new wires
===================================================================================

The ECO's net loads in the written constraints
----------------------------------------------

The top's second ECO round of the last record (variant eco10,
``runs/top-eco-9.rst``) read setup -4.1 ps before its repair on eco9's
database, with eco9's timing-only sign-off extraction, where sign-off had
read -58.5 ps on the same database and parasitics. Its slew pass then left
the scan net round ``u_bank1`` (``wire33573`` to ``wire29665``) alone.

A probe (the ECO script run to its slew pass and stopped, on eco9's
database and sign-off's eco9 extraction, 2 threads) read the slew at
``wire29665/A`` as 173.6 ps, the same as at its driver's output, where
sign-off read 0.909 ns. The extraction held the net (``net33572``, 55.0 fF
in ``SS.spef``), and the probe read the same figure right after
``read_spef``. The constraints that the ECO had written for eco9
(``6_1_fill.sdc``, which the second round reads as its start) carried
628 lines such as::

  set_load  27.2013 [get_nets {net33572}]

The ECO sets that load on each net that it makes (its wire from the pins'
span), and ``write_sdc`` wrote it out. In OpenSTA a load set on a net takes
precedence over the net's parasitics, so every net of the first round was
timed in the second on its lumped estimate, with no resistance. With those
lines taken out of the start's constraints (``flow/lib/eco_sdc.tcl``,
91c71d8) the same probe read::

  ECO: 628 net loads taken out of 6_eco_start.sdc
  ECO: setup WNS -58.8 ps, hold WNS -3.7 ps before
  DIAG after-spef in 909.267639 out 359.255798

that is sign-off's figures (-58.5 ps; 0.909 ns at ``wire29665/A``, 0.360 ns
at ``wire33573/Y``). The ECO stages (ECO, reroute, clock-gate flavour) now
take net loads out of the constraints they read, and the ECO out of the
constraints it writes. Every second and later ECO round of the earlier
rebuilds, at every level, and every clock-gate flavour stage, ran with
this error; the committed constraints that sign-off reads set no load on a
net, so sign-off's own figures are not touched.

The ECO's wire for new and changed nets
---------------------------------------

The same probe, with a BUFx12f put by ``insert_buffer`` at the point beside
``u_bank1`` that the ECO picks for that net, read (slews at SS, ps)::

  DIAG start:          wire33573/Y 359.3, wire29665/A 909.3
  DIAG after-insert:   wire33573/Y 346.9, buffer/A 346.9, buffer/Y 20.7, wire29665/A 20.7

The split net kept its extraction, so its driver was still charged with
the whole old wire while the new buffer's input, which the extraction does
not hold, got the driver's edge with no wire at all; the new net had no
wire. A pi model and Elmore delay set on the nets (``sta::set_pi_model_cmd``,
``sta::set_elmore_cmd``) replace both: a pi model set with near-zero values
read the same 20.7 ps as no wire, so the timer adds the pins' capacitance to
the model itself.

The ECO now models each net that it makes, or whose pins it changes, with
the platform's signal wire (0.173 fF/um, 0.0323 kohm/um) over the half
perimeter of its pins: the pi model of a uniform line (C/6, 12R/25, 5C/6)
at the driver, and at each load the Elmore delay from the driver at its
distance with half the wire's and all the pins' capacitance behind it
(f1e6d59). The models stay out of the written constraints.

The top's second round on eco9 with both changes, run as a preview (ECO
edits placed, no route; 2 threads)::

  ECO: 628 net loads taken out of 6_eco_start.sdc
  ECO: setup WNS -58.8 ps, hold WNS -3.7 ps before
  ECO: slew pass 1, 546 slow drivers
  ECO: 662 signal buffer steps up, 211 nets split (2 of them off a block, away from halfway,
    44 beside a block that the route goes round), 69 splits left for a centre on a block
  [INFO RSZ-0032] Inserted 24 hold buffers.
  ECO: setup WNS -19.6 ps, hold WNS -13.1 ps placed, with the new nets' wire loads

against, in eco10 with the old model, 85 slow drivers, 24 steps up, 49
splits, 51 hold buffers and +3.3 / +2.1 ps placed, which sign-off then read
as setup -76.4 ps. The scan net is now split (``eco_split_134209`` drives
``wire29665/A`` at 117 ps). The worst ends left are all the fill
broadcast's AXI inputs: setup at ``u_fill_bcast.fill_data[4]`` (-19.6 ps:
``axi_rdata[4]`` through three hold cells and a buffer, 371 ps, against a
clock 49.7 ps earlier than the inputs' reference at SS) and hold at
``u_fill_bcast.fill_data[208]`` (-13.1 ps). That window is the clock's,
below.

The same preview with the partitions' 80 ps input edge (97ef136) held only
where the input has under 60 ps of setup: of 1,524 partition inputs with
edges over 80 ps on eco9's database, 20 had under 60 ps of setup
(``u_bank3``'s scan inputs among them, ``u_bank3/scan_in[18]`` at 199 ps and
-33.3 ps); the blanket limit had stepped up 662 buffers. With the slack
condition the round read::

  ECO: slew pass 1, 126 slow drivers
  ECO: 28 signal buffer steps up, 85 nets split (2 of them off a block, away from halfway,
    44 beside a block that the route goes round), 69 splits left for a centre on a block
  ECO: setup WNS -19.6 ps, hold WNS -13.1 ps placed, with the new nets' wire loads

with 30 slew pins left on the model, worst ``wire29289/A`` at 0.812 ns:
nets that cross ``u_bank1`` upright (``eco_split_133483`` at (97.7, 75.1) um
to ``wire29289`` at (97.7, 194.1) um), whose way round the partition's right
edge is 2.45 times the straight distance, over the twice that the step
allowed; the left edge lies on the core's. At three times (a11dbfb) the five
worst of them get a point at (184.5, 134.5) um beside ``u_bank1``. That
step was read on the database only, not run through an ECO.

A tool crash in the setup repair
--------------------------------

A further ECO round, as a preview, on release 1.0's bank (bank-r5-eco-4v,
its whole run's parasitics, 2 threads) stopped in ``repair_timing -setup``::

  Signal 11 received
   3# rsz::Resizer::stitchTrees(...)
   4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   6# rsz::UnbufferMove::doMove(sta::Path const*, float)

with the ECO script of 91c71d8 as with that of f1e6d59, so the new wire
model is not its cause. With ``ECO_TIMING_ARGS=-skip_buffer_removal`` it
ran through (setup 2.7 to 11.0 ps, hold 8.0 ps on the ECO's own timing).
Each ECO rule now runs an ECO that stops once more from the same start with
that flag (eb0bd40).

Seventh rebuild: the run so far
-------------------------------

``make signoff`` was started as one command at 15:22:52 UTC in a fresh
clone of commit 65b7600 (``make signoff`` resumes at the first stage
without its mark, ``build/LEVEL/steps/NAME.ok``) with an empty ``build/``
(a link to an empty folder under ``/var/cache``). Commits were pulled into
the clone while it ran, each before any stage that reads the files it
changes had started, except where the table says otherwise:

=========  ========  ==============================================  ==========================================
Commit     Pulled    Change                                          First stage that read it
=========  ========  ==============================================  ==========================================
91c71d8    15:35:21  ECO stages take net loads out of the            The front end's first ECO round (about
                     constraints they read and write                 16:00)
eb0bd40    16:08:28  The ECO's wire model for new and changed        The front end's second ECO round
                     nets (f1e6d59); an ECO that stops runs again    (16:09); the bank's first ECO round
                     without buffer removal                          (about 16:30)
a11dbfb    17:18:40  Top ECO: the input edge limit only where        none yet (the top's ECO)
                     setup is short; ways round a block up to
                     three times the straight distance
55ef3dd,   17:52:12, The reroute stage routes every net from its     none yet (the bank's next ECO round)
53106cf    17:55:49  guides after a route that stopped on
                     DRT-1231; the ECO's route no longer runs
                     again in its own session
=========  ========  ==============================================  ==========================================

Front end: routed views at 15:53 (31 min), then four ECO rounds on
sign-off's extraction (in each, the ECO read sign-off's figures for the
round before: setup and hold before its repair, then on its own model)::

  round 1  -22.7 / +5.9 ps before,  +10.1 / +9.0 ps placed
  round 2   +6.9 / -26.8 ps before, +10.4 / +8.2 ps placed
  round 3   +5.1 / -18.6 ps before, +10.3 / +8.9 ps placed
  round 4   +3.3 / -24.8 ps before, +11.1 / +4.4 ps placed
  timing met before round 5, no further round; no clock gate swapped

Each round's reroute stage ended with no violation. Its whole run
(``--record``, 4 threads, 17:06 to about 17:40)::

  SIGNOFF PASS rc_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

setup +7.5 ps at SS, hold +4.0 ps, port skew 36.3 ps at SS (28.1 at TT,
33.9 at FF), clock-pin slew 52.9 ps at TT, drop 0.73% (VDD) and 0.74%
(VSS), cell area 2,464.2 um2, 16,766 placed standard cells, 36.06 mW
(run front-r7-eco-4). The hold after each round's route reads 18 to 27 ps
below the ECO's own figure for it; which edits move it was not read.

Bank: routed views at 16:20 (58 min). Its first ECO round (16:20 on)
read sign-off's setup and hold on the routed database, repaired to setup
-0.1 ps and hold +4.3 ps on its own model, and its route stopped on
DRT-1231 at ``u_wait_queue.g_entry[4].data_q[183]/SE`` (both neighbours in
its row are flops that the round did not touch); run again, it held 2,831
violations. The reroute stage took the 1,489 nets of the report, stopped
on DRT-1231 again at ``u_wait_queue.g_entry[9].data_q[132]/SE`` and, run
again, read 35,358, 17,690 and 17,081 violations after its first three
passes at about 7 min each. It was stopped at 17:54 (the command's first
run then ends at the top's wait for the bank's ECO views), and ``make
signoff`` was started again on the same ``build/`` to follow it, with the
reroute stage of 55ef3dd and 53106cf.

Top: stages to global route from 16:20 to 16:59 on the partitions' routed
views; its detailed route waited for the memory lock until 17:54.

Hold repair with buffers at the top
-----------------------------------

The top's own flow repairs hold without the HB delay cells (its cell list
bars ``*xp*``), while its ECO freed them. At SS an HB4xp67 on the fill
broadcast's inputs took 102.1 ps, and at FF about a third of that; a BUFx2
takes about 28 ps at SS and 12 at FF. The same preview of eco9's second
round with the ECO's hold repair held to buffers (``ECO_HOLD_DELAY_CELLS =
0``, now in the top's ECO arguments)::

  [INFO RSZ-0032] Inserted 36 hold buffers.
  ECO: setup WNS -5.3 ps, hold WNS 8.0 ps after repair
  ECO: setup WNS -17.8 ps, hold WNS 8.0 ps placed, with the new nets' wire loads

against -19.6 and -13.1 ps with the delay cells. The setup ends left are
the fill broadcast's AXI inputs (``u_fill_bcast.id[8]`` -17.8 ps) on eco9's
database, which carries the hold cells of the rounds before; a fresh top
has none of them. Not run through a route.

The first run of the command ended at 19:02:20 (3 h 39 min): the top's
detailed route ran from 17:54 to about 19:00 and ended with no violation
(27,005 after its first pass, 4,850 after its second), and the top then
stopped at its wait for the bank's ECO views::

  2026-12-23T19:02:20Z top: rc_bank ended without eco-views
  make signoff exit 2

The second run (``resume8``: the same ``make signoff`` on the same
``build/``, commit 3e6c08f) started at 19:02:41. Each stage with its mark
was passed over::

  2026-12-23T19:02:41Z rc_bank: routed-views ended well in an earlier run, not run again
  2026-12-23T19:03:11Z elvas_rc: route ended well in an earlier run, not run again

The front end's whole run ran again and gave the same verdict (SIGNOFF PASS
rc_front: 27 passed). The bank's first round ran again from its routed
database with the ECO of 3e6c08f and read the same figures before and after
its repair (setup -54.8 ps, hold -5.7 ps before; -0.1 and +4.3 ps placed);
its route stopped at the same pin, ``u_wait_queue.g_entry[4].data_q[183]/SE``,
and was not run again; the reroute stage destroyed the wires of all 26,853
routed nets and routed from the guides (24,582 violations after the first
pass, 7,411 after the second).

A timing-only sign-off run of the routed top before its ECO (``--only
timing -D top_variant=base -j 6``, its own ``--out``, beside the bank's
reroute) reads:

* setup -44.9 ps at SS on 75 endpoints, ``axi_rdata[26]`` to
  ``u_fill_bcast.fill_data[26]``: a BUFx2 hold buffer of the top's own flow
  (``hold31208``) drives 47.6 fF across ``u_front`` (0.391 ns of slew,
  110 ps of wire), and the register's clock comes 90 ps before the inputs'
  reference (0.581 against 0.671 ns, derated);
* hold -16.4 ps at FF on 99 endpoints (the far response stages into the
  gather's slots), -6.7 ps at TT and -1.2 ps at SS;
* 420 slew pins at SS, worst 0.576 ns at ``wire29737/A``.

The reroute ended with no violation after 26 min (19:31 to 19:57; 17
after its eighth pass). The bank's second round began at 19:57 with a
timing-only sign-off run of the first round's rerouted database::

  fail setup/func/SS: -0.094577 ns (at least 0), u_wait_queue.pair_select[7]$_SDFF_PN0_/QN
    to u_wait_queue.rsp_data[140]$_DFF_P_/D; 20 of 14537 endpoints miss, by 0.8844 ns in all
  fail slew/func/SS: 4 pins over; worst clkbuf_sram_1/A 0.3602 ns (at most 0.32)
  ECO: setup WNS -94.6 ps, hold WNS 4.0 ps before

The round's ECO had read -0.1 ps on that path family on its own model, and
the routed database before the round -54.8 ps: with every net routed again
from its guides, the response select lost about 95 ps against the ECO's
figure. The tool's notes (signoff help closing) saw slack within 7 ps after
such a reroute on another block; here it was not. Whether further rounds
converge on it was not seen in this session: the command was still running
its second bank round when this record was written.

The second round repaired to setup +2.8 ps and hold +4.0 ps on its own
model (20:2x), and its route stopped on DRT-1231 again, this time at
``u_wait_queue.g_entry[9].data_q[132]/SE``, the pin at which the first
run's reroute stage had stopped; its reroute stage then routed every net
from its guides again. Every bank ECO route of this rebuild has stopped on
DRT-1231 at a scan-enable pin of ``u_wait_queue``'s entry flops, whose two
neighbours in the row were flops that the round did not touch; the cause
was not found.

Its reroute ended with no violation at 20:48, and the third round's
timing-only sign-off run of that database reads setup and hold met (the
ECO then read setup +0.8 ps and hold +1.8 ps before its repair), with::

  fail slew/func/SS: 4 pins over; worst clkbuf_sram_1/A 0.3679 ns (at most 0.32), hold8646/A 0.3557 ns
  fail port_skew/func/SS/clk: 0.050425 ns (at most 0.05), fifo_tail[1]$_SDFFE_PN0P_/CLK at 0.3489,
    mean 0.3994; 7 of 1106 port registers over

so the second full reroute left setup where the round's model put it. The
third round was running at 21:07, when this session's work was written up;
the command goes on until the session stops, and is resumed in the next.
