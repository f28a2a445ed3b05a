Top layout for the five-beat far-bank response buffers
======================================================

The top's response path changed at commit 9a338bd: a far bank's spine
stage keeps its beat while the gather's buffer for that bank is full, so
the far banks' buffers hold five beats and bank 0's six. Only the top's RTL
changed, so only the top is laid out again. The partitions are the ninth
rebuild's signed-off databases (bank-r9-eco-5s, front-r9-eco-4b,
``runs/rebuild-9.rst``), and the top is placed and routed on their final
ECO views from the start, so that its routed database and its whole run
draw the same partitions.

Size and function
-----------------

==========================  ======================  ======================
Top's synthesis             Six beats in every       Five beats in each
                            buffer (7fb7863)         far bank's (9a338bd)
==========================  ======================  ======================
Flip-flops                  17,593                   16,045
``synth_cells``             48,970                   44,708
Besides buffers and ties    45,208                   41,237
Size check (limit 45,000)   FAIL                     PASS
==========================  ======================  ======================

The lanes' AND-OR selects over 42 entries instead of 48. ``signoff run
signoff/elvas_rc.toml --only size`` on the clone's synthesis of 9a338bd
read ``synth_cells=44708`` and asked for the pending row to go; with it
gone the check passes.

On 9a338bd in the working tree: ``--only design,bench`` passed 16 of 16
runs. Every throughput stream of the ``latency`` run carried two sectors
in 100.0% of its cycles (each bank alone, random banks, 3x3 footprints at
odd x and y, the straddled far-bank stream, and the four banks' queued
drains), and hit latency was 9 cycles for bank 0 and 11 for the far banks.
``--only coverage,mutants`` (4 threads): 1,298 of 1,298 lines, 476 of 478
branches (the same two left), mutants 28 of 30 and 20 of 20 (the same two
survivors). ``make check-reset`` on the RTL: ``RESET rtl PASS``.

The stage's assertion was seen to fail: in a scratch copy with four slots
per far bank (``FAR_SLOTS = RSP_CREDITS - 2``) the bench failed 10 runs
with ``Assertion failed in elvas_rc_tb.dut.g_link[2].g_far.u_rsp_stage:
response beat arrived while the spine stage kept one``.

Layout
------

In the clone of the ninth rebuild (``build/`` of that rebuild, the top's
ninth-rebuild results moved aside), pulled to 9a338bd: ``make
elvas_rc-views`` (the partitions' ECO views, unchanged), then
``elvas_rc-synth``, ``-floorplan``, ``-place``, ``-cts``, ``-grt``,
``-route`` and ``-finish`` at 10 threads from 03:23 UTC on 2026-12-25.

=================  ========  ==============================================
Stage              Minutes   Result
=================  ========  ==============================================
Synthesis          2         44,713 cells with the five partitions
Floorplan          2
Placement          12        setup -1.3 ps at SS (estimated wires)
Clock tree         5         setup -34.6 ps at ``scan_out[108]`` after its
                             repair, 1,940 hold buffers
Global route       13        no overflow, 1,908,951 um; setup -127.5 ps at
                             ``scan_out[85]`` (12 endpoints), 479 hold
                             buffers
=================  ========  ==============================================
Detailed route       52        no violation after 4 optimization passes,
                             1,767,977 um, 37.3 GB at its peak
Fill, report, GDS    10        on the partitions' ECO GDS
=================  ========  ==============================================

The routed database was never seen with the ninth rebuild's gather select
class: sign-off's timing of it (``make elvas_rc-eco``'s first step,
``signoff run --only timing -D top_variant=base -j 8``, 15 minutes) read

* setup -183.3 ps at SS, ``scan_in[105]`` to ``u_bank3/scan_in[21]``, 186
  of 34,068 endpoints (-3.45 ns in all); the worst paths are the scan
  inputs of ``u_bank3`` across the die, the fill broadcast's data into
  ``u_bank0`` and the left fill stage, and one ``u_gather.sel0`` to
  ``out_lane0`` path; output setup -2.9 ps at ``scan_out[85]``,
* hold -15.6 ps at SS (``u_bank3/fr_set[0]`` into its fill request stage,
  3 endpoints) and -13.7 ps at FF (``u_rsp_stage.out_data[447]`` of bank 3
  into its buffer slot, 37 endpoints),
* 549 slew pins at SS (202 at TT, 220 at FF), worst 0.569 ns at
  ``wire32574/A``.

Timing ECO
----------

``make elvas_rc-eco`` from 05:01 (sign-off's parasitics of the routed
database, 10 threads). The ECO's own model, before and after:

==========================  ================  ================================
                            Before            After (placed, new nets' loads)
==========================  ================  ================================
Setup at SS                 -181.8 ps         -76.5 ps
Hold                        -15.6 ps          +8.0 ps
Slow drivers (slew)         346               29 after three passes
==========================  ================  ================================

It split 211 nets (38 off a block, 29 beside a block that the route goes
round), stepped 250 signal buffers up, inserted 102 repair buffers and 401
hold buffers, and left 3,739 nets to route again. The worst setup path it
leaves is the known class on the fill broadcast's AXI inputs:
``axi_rid[12]`` to ``u_fill_bcast.fill_valid[1]``, where the input's
reference clock arrives 52 ps after the register's at SS and the path
carries five hold buffers that the fast corner needs (on the ECO's model).

The ECO's route took 33 minutes (40.2 GB at its peak) and left no
violation, so the reroute stage had nothing to do; 1,774,181 um of wire.
The final report and GDS followed by 06:06.

Whole runs
----------

The partitions' whole runs of the ninth rebuild were made on RTL before
780de0c (the collar select assertion's arming, simulation only), and
sign-off's levels check needs each partition's run on the top's RTL. Both
ran again on their unchanged ECO databases, 3 threads each, from 05:57:

* ``SIGNOFF PASS rc_bank: 27 passed`` (run bank-r10-s): setup +12.2 ps,
  hold +2.6 ps, 93.09 mW, as in bank-r9-eco-5s.
* ``SIGNOFF PASS rc_front: 27 passed`` (run front-r10-s): setup +1.05 ps,
  hold +8.04 ps, 36.02 mW, as in front-r9-eco-4b.

The top's whole run (``signoff run signoff/elvas_rc.toml -D
top_variant=eco -j 12 --record``, 06:26 to 07:17)::

  SIGNOFF FAIL elvas_rc (not signed off): 25 passed; failed: slack; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

* slack: setup -132.5 ps at SS (``axi_rvalid`` to
  ``u_fill_bcast.fill_valid[1]``, 21 of 34,068 endpoints, -0.76 ns in
  all), open under the setup row; hold -7.4 ps at FF (``axi_rdata[240]``
  to ``u_fill_bcast.fill_data[240]``, 2 endpoints), with no row, so the
  check failed. Setup passes at TT and FF, hold at SS and TT. Every miss
  is on the fill broadcast's AXI read inputs: in sign-off's reports the
  register's clock arrives at 584.2 ps at SS against the inputs'
  reference of 631.7 ps, and at 399.2 ps at FF against 328.2 ps.
* electrical (open): 88 slew pins at SS, 67 at TT, 66 at FF, worst
  0.8614 ns at ``wire31843/A``.
* ir (open, ``tool:`` row, tried again): 5.776% on VDD at ``u_bank2``,
  5.911% on VSS at ``u_bank3``.
* size (``synth_cells`` 44,708), drc (3,044 s), lvs, levels (both
  partitions' runs), goals, clocks (port skew and clock slew), gatesim (24
  of 24), bench (16 of 16), coverage, mutants, equivalence, rtl, crossings,
  routing and the rest passed.

Figures of the run (elvas_rc r10-eco-1s): 44,708 synthesized cells, cell
area 11,362 um2, 1,774,180 um of wire, 424.24 mW, 104,741 timed endpoints.
The pending rows for setup and slew named the fifth rebuild's figures;
they now give this run's, and a row names the hold miss.

Flat timing and the grid's own drop check
-----------------------------------------

``make elvas_rc-flat`` and ``make elvas_rc-grid-drop
GRID_DROP_VARIANT=eco`` on the whole runs' netlists and parasitics:

=====================================  ==============  ==============  ==============
Flat timing                            SS              TT              FF
=====================================  ==============  ==============  ==============
Worst setup                            -132.5 ps       +34.4 ps        +119.0 ps
Worst hold                             +12.8 ps        +4.6 ps         -7.4 ps
Into SRAM pins (at least 30 ps)        +35.0 ps        +281.5 ps       +371.5 ps
Out of SRAM pins (at least 30 ps)      +55.0 ps        +157.5 ps       +173.6 ps
Boundary clock offset (within 30 ps)   -36.7 ps        -24.9 ps        -18.5 ps
                                       (``u_bank3``)
Collar select, two cycles, setup       +938.4 ps       +1,223.0 ps     +1,358.7 ps
Collar select, two cycles, hold        +128.5 ps       +70.4 ps        +38.5 ps
Verdict                                FAIL, 3         PASS            FAIL, 1
=====================================  ==============  ==============  ==============

At SS ``u_bank1``'s offset is -35.3 ps as well. The SRAM-pin figures are
estimates (typical SRAM views). The grid's own drop check: 1.37% on VDD
and on VSS at the top's cells, 0.41 to 0.60% at the partitions, ``GRID
DROP PASS`` (estimates, typical SRAM power).

Gate-level checks and counts
----------------------------

On the top's ECO netlist with the partitions' ECO netlists (06:11 to
06:20): ``make check-scan-map CHECK_TOP_VARIANT=eco`` (SCAN MAP PASS, the
top's chains 2 to 268 flops), ``make bist-map`` (BIST MAP PASS, 52
SRAMs), ``make checks CHECK_TOP_VARIANT=eco`` (SCAN rc_bank, rc_front and
elvas_rc PASS, RESET rtl and netlist PASS, BIST PASS with 2,588 cycles and
the four faults found), and ``make rc_bank-check rc_front-check
elvas_rc-check`` (all targets met; the top's 61 chains hold all 16,041
scan flops). ``make cells``: bank 26,409, front end 17,003, top 61,737
placed standard cells besides fill, decap and taps.

Further ECO rounds
------------------

The first round's misses were all on the fill broadcast's AXI read inputs,
and its database showed why. Hold repair had put 796 buffers in the fan-out
cone of the 273 AXI read ports (272 register pins, nothing else), near the
ports and shared between endpoints, 135 um from the registers; one BUFx2
drove the wire to the ARID decode. The ECO also timed a new net with its
wire at the slow corner only (the timer takes such a model for its command
scene), so hold repair saw those nets bare at FF and put in more buffers
than FF needed.

``flow/lib/eco_input_hold.tcl`` rebuilds that cone's hold delay: it removes
the cone's hold buffers, and each register pin short of the hold margin at
FF takes a chain of SLVT BUFx2 at the pin of its worst hold path nearest
the register where setup keeps its margin. ``flow/lib/eco.tcl`` now also
gives new nets their wire at every corner (``ECO_NEW_NET_LOADS_EVERY_CORNER``)
and at the ports (``ECO_NEW_NET_LOADS_PORTS``). ``make elvas_rc-eco-round``
sets these for the top's further rounds; the partitions' recorded rounds
ran without them. Each round read the extraction of the whole run before
it (copied to ``build/elvas_rc/signoff-eco-timing/parasitics``, in place of
the rule's timing-only run, since the database was the same), at 10
threads.

Second round (commit 95416c4, 09:03 to 09:44). The first attempt, at
982e87d, stopped at GRT-0703 in ``remove_buffers`` inside the ECO's
incremental global route; the step now removes the buffers in the
database. The step ran after the slew repair: 796 buffers removed, 599 put
at 138 pins, the cone at hold +10.2 ps and setup +27.9 ps on the ECO's
model; the round ended at setup +10.5 ps and hold +6.5 ps on that model,
rerouted 1,337 nets and routed clean. Sign-off (run elvas_rc r10-eco-2t,
the whole run stopped after its ir check, at 1,207 s, for the next round):

* setup -72.3 ps at SS, ``u_reg_core.cfg_inval_all`` to
  ``u_front/cfg_inval_all`` (a BUFx2 from the slew repair driving 37.8 fF),
  12 endpoints, -0.29 ns in all, ``u_fill_bcast.fill_valid[1]`` at
  -47.9 ps among them;
* hold -14.0 ps at FF (``axi_rdata[4]`` to ``u_fill_bcast.fill_data[4]``,
  5 endpoints), -11.7 ps at SS and -9.9 ps at TT (3 endpoints);
* 42 slew pins at SS (19 at TT, 15 at FF), worst 0.512 ns at
  ``u_fill_bcast.fill_data[188]/D``;
* ir as before (5.776% and 5.911%); size, placement, crossings,
  structure, design, grid, equiv, bench, coverage, rtl, gatesim, macros,
  power, parasitics, corners, mutants and lvs passed.

Two causes showed in that database with its extraction: the 271 nets that
meet an AXI port found no driver in the ECO's new-net model (the timer's
pins of a net leave out the top's ports) and kept their old extraction,
though their routes now ran to the registers (38.3 fF at ``axi_rid[11]``);
and the removed hold buffers had been the long wires' repeaters, while the
step ran after the slew repair. The step now runs in two phases, the
removal ahead of the slew repair and the chains after it, with margins of
15 ps (hold) and 20 ps (setup).

Third round (commit 4aee7b1, 10:06 to 10:48): 599 buffers removed; the
slew passes split 29 nets and stepped 48 buffers up; 515 buffers at 130
pins left the cone at hold +15.0 ps and setup +32.7 ps; the round ended at
setup +7.4 ps and hold +8.1 ps on the ECO's model, rerouted 1,078 nets,
and the route went from 60 violations to none. Sign-off (run elvas_rc
r10-eco-3t, stopped after its slack check, for the next round):

* setup met at every corner and mode: +7.0 ps at SS (into ``u_bank3``),
  +87.3 ps at TT, +122.4 ps at FF; the setup row had nothing left under it;
* hold +0.4 ps at SS, +0.2 ps at TT, -2.1 ps at FF (``axi_rdata[233]`` to
  ``u_fill_bcast.fill_data[233]``, 2 endpoints);
* 7 slew pins at SS, worst 0.351 ns at ``wire32468/A``, and one at TT and
  FF (``wire32582/A``, 0.337 ns).

Fourth round (commit 4aee7b1, 11:01 to 11:47), without the input hold
step, which had nothing left to rebuild (``make elvas_rc-eco-round
ELVAS_RC_ECO_AGAIN_ARGS='ECO_NEW_NET_LOADS_EVERY_CORNER=1
ECO_NEW_NET_LOADS_PORTS=1'``): the slew passes found 10 slow drivers, split
3 nets and stepped 5 buffers up; setup repair took 1 endpoint and hold
repair put 10 buffers at 9; the round ended at setup +7.5 ps and hold
+8.1 ps on the ECO's model, rerouted 92 nets, and the route went from 3
violations to none. Sign-off's timing run (``signoff run --only timing -D
top_variant=eco -j 12``, 18 minutes, run elvas_rc r10-eco-4t):

==========================  ==============  ==============  ==============
                            SS              TT              FF
==========================  ==============  ==============  ==============
Setup (func and bist)       +7.0 ps         +87.3 ps        +122.3 ps
Setup (shift)               +273.6 ps       +477.8 ps       +591.5 ps
Hold (every mode)           +7.2 ps         +11.5 ps        +8.1 ps
Slew pins over 0.32 ns      2               1               1
==========================  ==============  ==============  ==============

Port skew 48.8 ps, clock-pin slew 47.9 ps; clocks, constrained, sdc and
exceptions passed. The setup and hold rows had nothing left under them and
were removed. The slew pins are ``u_fill_bcast.fill_data[114]/D`` (0.433 ns
at SS), at the end of the long wire from its AXI input buffer
(``input96``, a BUFx4), which the round left unbuffered, and
``place24019/A`` (0.327 ns); the slew row now names them.

The top's whole run on the fourth round's database (``signoff run
signoff/elvas_rc.toml -D top_variant=eco -j 12 --record``, 12:06 to
13:02, run elvas_rc r10-eco-4s)::

  SIGNOFF OPEN elvas_rc (not signed off): 26 passed; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

* slack: passed, 51 of 51 items; the figures are those of r10-eco-4t
  above (setup +7.0 ps and hold +7.2 ps at SS the least).
* electrical (open): the two slew pins above, under the slew row.
* ir (open, ``tool:`` row, tried again): 5.776% on VDD at ``u_bank2``,
  5.911% on VSS at ``u_bank3``, as before.
* size, structure, placement, crossings, design, grid, equiv, bench (16 of
  16), coverage, macros, rtl, gatesim (24 of 24), parasitics, corners,
  power, mutants, lvs, constrained, clocks, exceptions, sdc, routing, drc
  (3,235 s), levels and goals passed.

Figures of the run (elvas_rc r10-eco-4s): 44,708 synthesized cells,
61,578 placed cells, cell area 11,366 um2, 1,773,908 um of wire,
424.25 mW, 104,741 timed endpoints, port skew 48.8 ps, clock-pin slew
47.9 ps.

The three earlier runs of this section were stopped once their timing was
read, to free the database for the next round; only their timing and the
checks listed with them ran.

Fifth round (commit 4d5d2e4, 13:20 to 14:01, the same command as the
fourth, on the extraction of r10-eco-4s): the slew passes found 4 slow
drivers and split 2 nets; setup repair took 1 endpoint and hold repair put
3 buffers at 2; 25 nets rerouted, the route went from 52 violations to
none. Before its whole run, a session on the round's database with the
flow's own extraction read ``u_fill_bcast.fill_data[114]/D`` at 124 ps and
``place24019/A`` still at 327 ps, so the slew row was set to that pin.

The top's whole run on the fifth round's database (the same command, 14:05 to
15:03, run elvas_rc r10-eco-5s)::

  SIGNOFF OPEN elvas_rc (not signed off): 26 passed; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

==========================  ==============  ==============  ==============
                            SS              TT              FF
==========================  ==============  ==============  ==============
Setup (func and bist)       +7.9 ps         +87.3 ps        +122.2 ps
Setup (shift)               +273.6 ps       +477.8 ps       +591.5 ps
Hold (every mode)           +11.8 ps        +13.0 ps        +8.1 ps
Slew pins over 0.32 ns      1               0               0
==========================  ==============  ==============  ==============

* slack: passed, 51 of 51 items.
* electrical (open): ``place24019/A`` at 0.3271 ns at SS, under the slew
  row; none at TT or FF.
* ir (open, ``tool:`` row): 5.776% on VDD at ``u_bank2``, 5.911% on VSS
  at ``u_bank3``, as before.
* the other checks passed, as in r10-eco-4s.

Figures of the run (elvas_rc r10-eco-5s): 61,583 placed cells, cell area
11,367 um2, 1,773,905 um of wire, 424.25 mW, 104,741 timed endpoints, port
skew 48.8 ps, clock-pin slew 47.9 ps; drc took 3,491 s.

Flat timing on it (``make elvas_rc-flat``, run elvas_rc r10-flat-5):
setup -27.3 ps at SS (``u_fill_bcast.fill_data[138]`` into
``u_front/u_meta.data_wdata[138]``, where the top's sign-off on the front
end's view reads at least +7.9 ps), hold +13.1 ps; the boundary offsets,
SRAM-pin slack and collar select figures are those of r10-flat-4 to the
tenth of a picosecond (``u_bank3`` -37.2 ps, ``u_bank1`` -35.5 ps at SS);
FAIL at SS with 3 failures, PASS at TT (+87.3 ps, hold +9.9 ps) and FF
(+122.2 ps, hold +2.6 ps). The grid's own drop check was not run again on
this round, which changed 25 nets. On its netlist: ``make
check-scan-map``, ``bist-map``, ``checks`` (CHECK_TOP_VARIANT=eco) and
the level checks passed as for the fourth round; ``make cells``: top
61,583 placed standard cells (184,222 with four banks).

Sixth round: partition clocks and flat margins
----------------------------------------------

Flat timing on the fifth round read what the top's sign-off with the views
does not. The far banks' boundary registers were clocked 29 to 37 ps at SS
ahead of the top's registers that face them, and the worst setup paths
ended inside ``u_front`` and ``u_bank3``. On ``u_fill_bcast.fill_data[138]``
into ``u_front`` the top read +10.0 ps at the front end's pin and flat
timing -27.3 ps. The view's setup arc holds the front end's input path and
clock insertion as one number, without their 5% derate and with an ideal
edge, so flat timing reads 30 to 40 ps less on such paths. A probe on the
fifth round's flat netlist read, at SS, each partition's worst path in and
out:

=========  ==============  ==============  ==============  ==============
Instance   In, setup       In, hold        Out, setup      Out, hold
=========  ==============  ==============  ==============  ==============
u_bank0    -16.8 ps        +117.5 ps       +37.5 ps        +14.9 ps
u_bank1    +134.5 ps       +38.1 ps        +372.4 ps       +14.9 ps
u_bank2    +108.5 ps       +54.1 ps        +347.6 ps       +13.4 ps
u_bank3    -26.7 ps        +118.0 ps       +45.7 ps        +38.0 ps
u_front    -27.3 ps        +80.2 ps        +103.7 ps       +31.6 ps
=========  ==============  ==============  ==============  ==============

Two steps went into ``flow/lib/eco.tcl`` (commit 7a21532). Clock buffers
go ahead of named partitions' clock pins (``ECO_PARTITION_CLOCK_DELAY``),
and every partition's clock pin takes a larger setup uncertainty during
the repairs (``ECO_PARTITION_SETUP_MARGIN``), set back to the clock's own
before the constraints are written. The round also split slow nets behind
logic drivers (``ECO_SPLIT_ANY_DRIVER``), as the bank's rounds do, since
the last slew pin, ``place24019/A``, hung on an inverter. The round ran
``make elvas_rc-eco-round 'ELVAS_RC_ECO_AGAIN_ARGS=$(ELVAS_RC_ECO_FLAT_ARGS)'``
(one BUFx12f at ``u_bank0``, ``u_bank2`` and ``u_front``, two at
``u_bank1`` and ``u_bank3``, 35 ps of margin) on the extraction of
r10-eco-5s, 15:52 to 16:36. The buffers moved the pins' clocks by 14.7 to
31.9 ps at SS. The slew passes split 31 nets, setup repair resized 20
cells and hold repair put in 6 buffers, and the route went from 2,011
violations to none on 162 nets.

Its whole run (elvas_rc r10-eco-6t, ``signoff run signoff/elvas_rc.toml
-D top_variant=eco -j 12 --record``) was stopped at 1,122 s, after its
timing and before drc, because the electrical check failed only on the
slew pending row, which no pin met any longer (``nothing fails under the
pending row elvas_rc:electrical:slew/*: remove the row``). Slack passed at
every mode and corner (setup +10.9 ps at SS, hold +6.4 ps at FF into
``u_bank1``'s scan inputs); size, placement, structure, crossings, design,
grid, equiv, bench, coverage, gatesim, rtl, parasitics, corners, macros,
power, mutants, exceptions, constrained, clocks and sdc passed; ir stayed
open at 5.776% and 5.911%. The slew row was removed (commit efee427) and a
new whole run started; it was stopped as well once flat timing of the
round was read, to give the machine to a seventh round.

Flat timing on that run's netlist and parasitics (``make elvas_rc-flat
ELVAS_RC_SIGNOFF=...``, run elvas_rc r10-flat-6):

=====================================  ==============  ==============  ==============
Flat timing                            SS              TT              FF
=====================================  ==============  ==============  ==============
Worst setup                            -7.2 ps         +86.8 ps        +122.3 ps
Worst hold                             +7.3 ps         -1.0 ps         -4.7 ps
Into SRAM pins (at least 30 ps)        +34.9 ps        +281.5 ps       +371.5 ps
Out of SRAM pins (at least 30 ps)      +55.0 ps        +157.5 ps       +173.6 ps
Boundary clock offsets                 -12.5 to +7.8   -2.2 to +6.7    -0.1 to +8.3
Verdict                                FAIL, 1         FAIL, 1         FAIL, 1
=====================================  ==============  ==============  ==============

The offsets were mended. Setup at SS missed by 7.2 ps on
``u_reg_core.cfg_inval_ref[3]`` into ``u_front/u_walk.clear_ref[3]``, whose
input edge of 85.6 ps slowed the front end's HB4xp67 input delay cell to
293 ps, and by 6.1 ps on ``scan_in[105]`` into ``u_bank3``. Hold at FF
missed by 4.7 ps on ``u_bank1``'s scan inputs, where the round's two clock
buffers took about 15 ps at FF and the top read +6.4 ps.

Seventh round: more margin at the partitions' inputs
----------------------------------------------------

The pins' hold uncertainty joined the setup step (``ECO_PARTITION_HOLD_MARGIN``,
commit 6f00623), and the round ran with 50 ps of setup and 15 ps of hold
margin at every partition's clock pin, and the slow-edge limit of 80 ps at
every partition input with under 100 ps of setup in the round's timing
(``ELVAS_RC_ECO_FLAT2_ARGS``), on the extraction of the sixth round's
whole run, 17:10 to 17:52. The slew passes split 23 nets and stepped up
15 buffers; setup repair resized 36 cells and left ``u_bank3/scan_in[21]``
at -18.3 ps against the 80 ps uncertainty, a wire-bound path from
``scan_in[105]`` through four SLVT buffers; hold repair put in 42 buffers.
The route went from 2,877 violations to none on 297 nets.

Its whole run (elvas_rc r10-eco-7t) was stopped after its timing: slack
failed at SS by 3.05 ps on one endpoint, ``u_fill_bcast.fill_data[108]``
into ``u_left_fill_stage.out_data[108]``, behind a net that the round's
slew pass had split (``eco_split_138614``, 32.0 fF routed); electrical
passed with no slew pin over the limit; hold was +17.9, +15.3 and +7.9 ps
at SS, TT and FF. Flat timing on it (run elvas_rc r10-flat-7) passed at TT
(setup +86.9 ps, hold +9.9 ps) and FF (+121.5 ps, hold +2.6 ps) and
failed at SS: setup -18.0 ps on the same net into
``u_bank0/fill_data_q[108]``, -10.1 ps on ``scan_in[105]`` into
``u_bank3``, and the -3.05 ps above. Every boundary clock offset was
within 13 ps at every corner. The gate-level checks, scan and BIST maps
and cell counts passed on its netlist.

Eighth round
------------

The same settings on the extraction of r10-eco-7t, 18:11 to 18:51: setup
repair resized 34 cells and took ``u_fill_bcast.fill_data[108]`` off the
list, and left ``u_bank3/scan_in[21]`` at -22.9 ps against the 80 ps
uncertainty; hold repair put in 1 buffer; 63 nets rerouted clean. Its
whole run (elvas_rc r10-eco-8t) was stopped after its timing. Slack passed
at every mode and corner (setup +10.4 ps at SS, hold +19.3, +15.1 and
+8.0 ps at SS, TT and FF), and electrical failed on one pin,
``_65286_/A`` at 0.352 ns at every corner: setup repair had sized the
inverter on the ``fill_data[108]`` net up to an INVx11, whose input hangs
on a long wire from a BUFx16f. Flat timing on it (run elvas_rc
r10-flat-8) passed at TT (setup +87.0 ps, hold +9.9 ps) and FF (+122.3 ps,
hold +2.6 ps) and failed at SS by 2.7 ps on ``scan_in[105]`` into
``u_bank3/u_wait_queue.pair_select[7]``, the one path left; every offset
was within 13 ps.

Ninth round
-----------

The same settings on the extraction of r10-eco-8t, 19:03 to 19:43: the
slew pass split the net into ``_65286_/A`` halfway and stepped up one
buffer, repair_design put in one buffer on three nets, setup repair
changed the Vt of 2 cells and left ``u_bank3/scan_in[21]`` at -17.0 ps
against the 80 ps uncertainty, and hold repair found nothing to do; 20
nets rerouted, from 5 violations to none.

The top's whole run on the ninth round's database (``signoff run
signoff/elvas_rc.toml -D top_variant=eco -j 12 --record``, 19:43 to 20:31,
run elvas_rc r10-eco-9s)::

  SIGNOFF OPEN elvas_rc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

==========================  ==============  ==============  ==============
                            SS              TT              FF
==========================  ==============  ==============  ==============
Setup (func and bist)       +10.8 ps        +87.3 ps        +122.5 ps
Setup (shift)               +273.6 ps       +477.8 ps       +591.5 ps
Hold (every mode)           +19.3 ps        +15.1 ps        +8.0 ps
Slew pins over 0.32 ns      0               0               0
==========================  ==============  ==============  ==============

* slack: passed, 51 of 51 items. electrical: passed, 19 of 19 items.
* ir (open, ``tool:`` row, tried again): 5.776% on VDD at ``u_bank2``,
  5.911% on VSS at ``u_bank3``, as before.
* size, placement, structure, crossings, design, grid, equiv, bench (16 of
  16), coverage, macros, rtl, gatesim (24 of 24), parasitics, corners,
  power, mutants, lvs, exceptions, constrained, clocks, sdc, routing, drc
  (2,882 s), levels and goals passed.

Figures of the run (elvas_rc r10-eco-9s): 44,708 synthesized cells,
61,698 placed cells, cell area 11,391 um2, 1,773,870 um of wire,
424.3 mW, 104,741 timed endpoints, port skew 49.2 ps, clock-pin slew
48.9 ps.

Flat timing on it (``make elvas_rc-flat``, one corner a process, run
elvas_rc r10-flat-9), with the partitions' whole runs bank-r10-s and
front-r10-s:

=====================================  ==============  ==============  ==============
Flat timing                            SS              TT              FF
=====================================  ==============  ==============  ==============
Worst setup                            -2.7 ps         +87.3 ps        +122.5 ps
Worst hold                             +13.1 ps        +9.9 ps         +2.6 ps
Into SRAM pins (at least 30 ps)        +34.9 ps        +281.5 ps       +371.5 ps
Out of SRAM pins (at least 30 ps)      +55.0 ps        +157.5 ps       +173.6 ps
Boundary clock offset (within 30 ps)   -12.5 ps        +6.7 ps         +8.3 ps
                                       (``u_bank2``)   (``u_front``)   (``u_bank1``)
Collar select, two cycles, setup       +938.4 ps       +1,223.0 ps     +1,358.7 ps
Collar select, two cycles, hold        +128.5 ps       +70.4 ps        +38.5 ps
Verdict                                FAIL, 1         PASS            PASS
=====================================  ==============  ==============  ==============

The one miss is ``scan_in[105]`` into the scan input of
``u_bank3/u_wait_queue.pair_select[7]`` in the functional mode, a
wire-bound route from the port through four SLVT buffers (110 to 150 ps
each) that four rounds of setup repair did not shorten; the ninth
round's timing with the bank's view read +33 ps there (-17.0 ps against
its 80 ps uncertainty). The SRAM-pin figures are estimates
(typical SRAM views).

The grid's own drop check (``make elvas_rc-grid-drop GRID_DROP_VARIANT=eco``
on the run's TT extraction and per-instance power, 424.30 mW in all): 1.37%
on VDD (at ``place21689``) and on VSS at the top's cells, 0.41 to 0.60% at
the partitions, ``GRID DROP PASS`` (estimates, typical SRAM power).

On the ninth round's netlist with the partitions' ECO netlists: ``make
check-scan-map CHECK_TOP_VARIANT=eco`` (SCAN MAP PASS, the top's chains 2
to 268 flops), ``make bist-map`` (BIST MAP PASS, 52 SRAMs), ``make checks
CHECK_TOP_VARIANT=eco`` (SCAN rc_bank, rc_front and elvas_rc PASS, RESET
rtl and netlist PASS, BIST PASS), ``make elvas_rc-image-routed`` (the
picture in the README). ``make cells``: top 61,698 placed standard cells
besides fill, decap and taps (184,337 with four banks). The level checks
read the placed databases, which the rounds do not change, and were not
run again.

Flat timing and the grid's own drop check, fourth round
-------------------------------------------------------

``make elvas_rc-flat`` and ``make elvas_rc-grid-drop
GRID_DROP_VARIANT=eco`` on the netlists and parasitics of elvas_rc
r10-eco-4s, bank-r10-s and front-r10-s (run elvas_rc r10-flat-4):

=====================================  ==============  ==============  ==============
Flat timing                            SS              TT              FF
=====================================  ==============  ==============  ==============
Worst setup                            -27.6 ps        +87.3 ps        +122.3 ps
Worst hold                             +7.2 ps         +9.9 ps         +2.6 ps
Into SRAM pins (at least 30 ps)        +35.0 ps        +281.5 ps       +371.5 ps
Out of SRAM pins (at least 30 ps)      +55.0 ps        +157.5 ps       +173.6 ps
Boundary clock offset (within 30 ps)   -37.2 ps        -25.3 ps        -18.9 ps
                                       (``u_bank3``)
Collar select, two cycles, setup       +938.4 ps       +1,223.0 ps     +1,358.7 ps
Collar select, two cycles, hold        +128.5 ps       +70.4 ps        +38.5 ps
Verdict                                FAIL, 3         PASS            PASS
=====================================  ==============  ==============  ==============

The setup miss at SS is ``scan_in[105]`` into the scan input of
``u_bank3/u_wait_queue.pair_select[7]``: ``u_bank3``'s registers are
clocked 37.2 ps before the top's (``u_bank1`` 35.5 ps, ``u_bank2``
28.7 ps), which the top's sign-off, on the bank's view, does not see; it
read +7.0 ps into ``u_bank3`` there. The SRAM-pin figures are estimates
(typical SRAM views). The grid's own drop check: 1.37% on VDD and on VSS at the top's cells,
0.41 to 0.60% at the partitions, ``GRID DROP PASS`` (estimates, typical
SRAM power).

Gate-level checks and counts, fourth round
------------------------------------------

On the fourth round's netlist with the partitions' ECO netlists: ``make
check-scan-map CHECK_TOP_VARIANT=eco`` (SCAN MAP PASS, the top's chains 2
to 268 flops), ``make bist-map`` (BIST MAP PASS, 52 SRAMs), ``make checks
CHECK_TOP_VARIANT=eco`` (SCAN rc_bank, rc_front and elvas_rc PASS, RESET
rtl and netlist PASS, BIST PASS), and ``make rc_bank-check rc_front-check
elvas_rc-check`` (all targets met; the top's 61 chains hold all 16,041
scan flops). ``make cells``: bank 26,409, front end 17,003, top 61,578
placed standard cells besides fill, decap and taps (184,217 with four
banks).
