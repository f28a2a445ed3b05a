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
carries five hold buffers that the fast corner needs.
