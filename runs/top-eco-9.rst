The partitions' views, new nets in the ECO, and the reroute stage
=================================================================

Runs on the fifth rebuild's databases (release 1.0: bank-r5-eco-4v,
front-r5-eco-5, the top's routed ``base`` variant and its sign-off timing
run) and on the sixth rebuild's bank, by hand, with the scripts of the
commits named. None of them is a ``make signoff`` from a clean checkout.
All times are UTC on 2026-12-23, on the 15-core, 47 GB machine.

The views carry the late clock-to-output at every corner
--------------------------------------------------------

Flat timing of release 1.0 read hold -8.1 ps at FF into
``u_gather.g_bank[0].u_buffer.g_slot[1].slot_q[73]`` from
``u_bank0/u_wait_queue.rsp_data[73]``, which the top's own run read as met
(+2.9 ps). Read side by side:

==========================================  ===========  ============
At FF                                       Top, views   Flat
==========================================  ===========  ============
``u_bank0/clk`` to ``rsp_data[73]``         279.2 ps     267.2 ps
Hold slack                                  +2.9 ps      -8.1 ps
==========================================  ===========  ============

The bank's fast view (``rc_bank_fast.lib``) gives that arc 295.2 ps at the
load; the top's early derate (0.95) makes it 279.2. The bank alone at FF,
in the session that writes the view, reads the same path at 283.4 ps
early and 295.9 ps late (``report_checks -path_delay min`` and ``max``):
``write_timing_model`` writes one arc, the late one, at every corner. The
view written again without the SDC's derates gave the same table to the
last digit, so the derates are not the cause.

The top's constraints (``func``, ``bist`` and ``shift``) now give the
partitions' view cells an early cell derate of 0.90 (0.95 times the
0.958 of that path, rounded down); late stays 1.05. Flat timing has no
such cells and keeps the common derates. Commit 2090afc.

On the top's eco9 database (below), before its reroute, flat timing at
FF read hold -0.2 ps (was -8.1) and the top's own run -3.7 ps, on the
same kind of path (``u_bank0/rsp_data[121]`` into the gather): the top's
run is now the stricter of the two. At SS flat hold is +7.3 ps (was
-7.1).

The views time each input with an ideal edge
--------------------------------------------

The same flat run at SS read setup -88.4 ps from ``scan_in[102]`` into
``u_bank3/u_wait_queue.entry_error[8]/SI``; the top's run with the views
read that path at -32.9 ps. The view's setup and hold constraints are
single numbers (``scalar`` tables), timed with an ideal edge at the pin.
The top drove ``u_bank3/scan_in[18]`` with a 196 ps edge, after which the
bank's BUFx2 input buffer took 150.5 ps and its wire 55.2 ps. The top's
ECO now holds the edges at the partitions' inputs under 80 ps
(``ECO_BLOCK_PIN_SLEW``, commit 97ef136). This step has not run in an ECO
yet. Characterising the views at a realistic input edge was not tried.

New nets carry wire loads in the ECO
------------------------------------

The eco8 experiment read setup -95.0 ps on ``scan_in[170]``, where
``repair_design`` had put a BUFx2 wire buffer (``wire33573``) timed with
no wire on its output. Two ways were tried:

* Estimating every net from the placement and reading the extraction over
  it (d21c9bb) keeps the extraction for unchanged nets and estimates the
  changed ones. On the front end, ``insert_buffer`` after it then gave the
  new net 2.00 fF and re-estimated the changed one. In the top's ECO the
  first ``insert_buffer`` after a ``replace_cell`` stopped with EST-0104
  (inconsistent parasitics state). The same happens on the front end with
  one corner or two, with ``replace_cell`` or ``swapMaster``; without the
  master change it does not.
* Each new net gets ``set_load`` of 0.173 fF/um (the platform's signal
  wire) over the half perimeter of its pins (5e04133). The timer adds it
  where a net has no parasitics; ``write_sdc`` writes no net load.

Top ECO round 1 (variant eco9)
------------------------------

The top's ECO of 5e04133 with the views' derate, on the release's routed
top, 10 threads, 10:34 to 11:25 (51 min; eco8 had taken two hours with
its reroute inside the session)::

  ECO: setup WNS -57.2 ps, hold WNS -24.3 ps before
  ECO: 204 signal buffer steps up, 101 nets split (38 of them off a block, away from halfway), 56 splits left for a centre on a block
  ECO: setup WNS 10.0 ps, hold WNS -17.8 ps placed, with the new nets' wire loads
  ECO: 61771 cells, 3079 nets to route again, 220 clock pins of neighbours left on their wires

Hold before the ECO read -24.3 ps, against -10.5 ps for eco8, since the
derate shows the partitions' outputs as flat timing does. The detailed
route held 568 violations. The reroute stage then stopped on DRT-1231 at
``u_gather.u_walk.head[2]/SE``; it now drops that net's wires and runs
again, as the ECO does (44adc04). A timing-only sign-off run on eco9
before any reroute (``signoff run signoff/elvas_rc.toml --only timing -D
top_variant=eco9``, 14 threads)::

  fail setup/func/SS: -0.058459 ns, scan_in[170] to u_reg_core.req_open$_SDFF_PN0_/SI; 13 of 28812 endpoints miss
  fail hold/func/FF: -0.003736 ns, u_bank0/rsp_data[121] to u_gather.g_bank[0].u_buffer.g_slot[0].slot_q[121]$_DFF_P_/D; 1 of 28739 endpoints miss
  slew: 69 pins over at SS, worst wire29665/A 0.9093 ns
  port skew passes (the pending row is then stale)

The scan path is the same net as eco8's: ``wire33573`` (BUFx2 at 95.5,
193.9 um, just above ``u_bank1``) drives 57.1 fF to ``wire29665`` (134.9,
75.9 um, just below it), where the straight distance gives 27 fF. No point
of either L-shaped route lies off ``u_bank1``, so the ECO made no split.
It now takes a point beside the block that the route goes round, with
both legs off every block and the longer leg as short as can be
(``ECO_SPLIT_AROUND_BLOCK``, 06f031d); for this net it gives (184.5,
154.5) um, right of ``u_bank1``, with legs of 128.4 and 128.2 um.

Top ECO round 2 (variant eco10)
-------------------------------

A second round (scripts of 06f031d: splits beside the block that a route
goes round) on eco9's ECO database before its reroute, with eco9's
timing-only extraction, 10 threads, 12:31 to 13:31::

  ECO: setup WNS -4.1 ps, hold WNS -3.7 ps before
  ECO: 24 signal buffer steps up, 49 nets split (2 of them off a block, away from halfway,
    36 beside a block that the route goes round), 30 splits left for a centre on a block
  ECO: setup WNS 3.3 ps, hold WNS 2.1 ps placed, with the new nets' wire loads
  ECO: 61916 cells, 764 nets to route again, 34 clock pins of neighbours left on their wires

Its detailed route stopped on DRT-1231 at the same pin as eco9's reroute
(``u_gather.u_walk.head[2]/SE``), ran again in the same session, and held
4,462 violations from about its tenth pass to its 24th, each later pass
taking no time (40 min 54 s for the route). The reroute stage, in a
session of its own, took the 1,519 nets of the report and ended with none
in one round (13:52 to 14:09). In every case seen so far (eco8 445,
eco9 568, eco10 4,462, the sixth rebuild's bank 2,687) the violations
that stayed came after a DRT-1231 restart in the same session.

A timing-only sign-off run on the round's database before the reroute
(``-D top_variant=eco10 -D stage=6_1_fill_eco``, a copy of the ECO's
output)::

  fail setup/func/SS: -0.075884 ns, axi_rdata[167] to u_fill_bcast.fill_data[167]$_DFF_P_/D; 40 of 28812 endpoints miss, by 0.9891 ns in all
  hold: +2.6 ps at worst (passes at SS, TT and FF)
  slew: 44 pins over at SS, worst wire29665/A 0.9085 ns, wire29203/A 0.8231 ns
  port skew passes (the pending row is then stale)

Hold now passes, but the round's hold repair (51 cells) put delay cells on
the AXI read-data inputs of the fill broadcast, whose window is narrow:
``axi_rdata[167]`` runs through an HB4xp67 (103.3 ps) and two BUFx2 ahead
of a long wire, and misses setup by 75.9 ps. The scan net of eco9
(``wire33573`` to ``wire29665``) was neither split nor resized in this
round, though its load still reads 0.909 ns; why the slew pass did not
take it was not read.

A timing-only run of the rerouted database (``-D top_variant=eco10 -D
stage=6_1_fill``, 14:45 to 14:55)::

  fail setup/func/SS: -0.07636 ns, axi_rdata[167] to u_fill_bcast.fill_data[167]$_DFF_P_/D; 41 of 28812 endpoints miss, by 0.9934 ns in all
  hold: +3.6 ps at worst
  slew: 41 pins over at SS, worst wire29665/A 0.9088 ns
  port skew passes (the pending row is then stale)

The reroute moved the figures by under 1 ps. No whole run of eco9 or
eco10 was made: the release's top (r5-eco-2) stays the top of record, and
its pending rows stay as they are.

The bank's held violations: every net routed again
--------------------------------------------------

The sixth rebuild's bank ended its first ECO round with 2,687 routing
violations that two reroutes of the named nets did not clear. On that
round's database (``6_1_fill.odb``), with every signal and clock wire
destroyed and the guides kept, ``detailed_route`` (8 threads, 30 passes
at most) ended with no violation in 29 min 17 s, at 14.1 GB (09:51 to
10:20): 25,159 violations after the first pass, 7,728 after the second,
0 after the ninth. Timing on that database was not read.

The reroute stage (``flow/lib/eco_reroute.tcl``, 26304b0) now stops its
rounds when one leaves as many violations as the one before, and then
routes every net again from its guides. On the sixth rebuild's front end
(front-r6-eco-7), given a one-line report and no rounds so that it takes
that step, it destroyed the wires of 17,867 nets and ended with none in
25 min at 4 threads (10:36 to 11:01, beside the top's ECO).
