Fifth rebuild, continued: further ECO rounds on its databases
==============================================================

The machine kept the fifth rebuild's clone and databases
(``runs/rebuild-5.rst``), so the stages that changed were run again on
them, by hand, in the order that ``make signoff`` runs them
(``flow/signoff.sh``): the bank's further ECO rounds, its views and whole
run, the top's ECO on the partitions' final views, its final report and
GDS, its whole run with the gate-level checks beside it, then flat timing
and the grid's own drop check. The clone was brought to each commit named
below with ``git pull`` before the stage that reads it. Nothing earlier
than the ECO stages was run again. This is not a ``make signoff`` from a
clean checkout.

What the ECO script changed (``flow/lib/eco.tcl``)
---------------------------------------------------

Each change has the line of the fifth rebuild that it answers.

* Slow edges (commits 3a863dd, 7cae74a): a buffer that drives an input
  over 290 ps steps up one size a pass, in up to three passes that read
  the slews again, in place of one jump to BUFx24. A buffer whose own
  output edge is under half its slowest load's (the wire makes the edge)
  is split at once: the farther half of its loads onto a new buffer at
  their centre, or a single load onto a buffer halfway. A centre on a
  partition or an SRAM is left and counted. The fifth rebuild's top took
  261 buffers to BUFx24 at once and sign-off then read 0.890 ns at
  ``wire29737/A``, whose BUFx24 driver had an output edge of 18 ps and
  63 fF of routed wire to its one load, 160 um away across ``u_bank1``.
* Delay cells on paths that miss setup (3a863dd, 93ece0e, 8f5b362,
  e25d58f): after hold repair, each delay cell on a path within 10 ps of
  setup steps down (HB4xp67 to HB3, HB2, HB1, then a BUFx2) while every
  hold end in its fan-out and at the ends of its paths keeps the hold
  margin (8 ps); a cell whose hold ends cannot be read is left, and every
  cell goes back if the design's worst hold falls below the margin and
  below its value before the step. The bank's ``fill_data`` inputs carried
  two HB4xp67 each (106 to 115 ps at SS) for hold that read +36.7 ps at FF,
  and sign-off read setup -9.3 ps on them.
* The bank's SRAM delay-cell floor went from 70 to 65 ps of setup
  (``flow/rc_bank/config.mk``), since the second round left
  ``u_tag3.u_ram/addr_in[0]`` out at 67.6 ps and sign-off then read hold
  -0.1 to -2.1 ps there.

* Leftover routing violations (ff28ff6, b6adcb1): after its detailed
  route the ECO drops the wires of every net in the router's report and
  routes them again, up to two rounds (``flow/lib/eco_reroute.tcl``); a
  missing report is an error. The step ran here as a stage of its own on
  the top (below); no ECO run has yet called it from ``eco.tcl``.

The first version of the delay-cell step used ``all_fanout``, which this
OpenROAD lacks; a trial on the bank's database in a session of its own
showed it before the ECO read the script. The same trial read the bank's
worst setup from -9.8 to -2.6 ps by the step alone, with hold unchanged.

Bank, third ECO round
---------------------

``make rc_bank-eco-again`` at 93ece0e (21:29 to 22:15 UTC; sign-off's
timing run of round 2 first, 4 threads, then the ECO at 8)::

  ECO: setup WNS -9.8 ps, hold WNS -2.1 ps before
  ECO: 2 clock buffers upsized, 0 clock nets split
  ECO: slew pass 1, 3 slow drivers
  ECO: 1 signal buffer steps up, 2 nets split
  ECO: 12 hold endpoints mended with a delay cell
  ECO: 21 delay cells on paths within 10 ps of setup, 27 steps down
  ECO: setup WNS -7.8 ps, hold WNS 4.5 ps after repair
  ECO: 30372 cells, 314 nets to route again

Detailed routing ended with 0 violations. The whole run (``signoff run
signoff/rc_bank.toml -D variant=eco -j 4 --record``, 22:24 to 22:47 UTC)
read hold +4.8 ps at FF (``fill_data[28]`` into ``fill_data_q[28]``), no
slew or capacitance miss at any corner (worst 0.2976 ns at SS), port skew
49.6 ps at SS and clock-pin slew 51.2 ps, the drop 0.72% on each rail, and
setup -11.5 ps at SS over four endpoints in func and bist::

  u_tag3.u_ram -0.0115   (lk_set[4] to addr_in[4], through eco_hold_110044, HB1xp67, 85.5 ps at SS)
  u_tag3.u_ram -0.0073
  u_tag0.u_ram -0.0039
  u_fill_gate.u_icg -0.0017   (fill_valid to ENA, clock gating check)

Its verdict was ``SIGNOFF FAIL rc_bank (not signed off): 25 passed;
failed: slack, electrical``: the two pending rows of hold and slew found
nothing to cover ("remove the row"), and setup stayed under its row. The
three SRAM address pins are the ones whose hold the round mended with an
HB1xp67 under the new 65 ps floor: into the SRAM pin's load that cell
takes 85.5 ps at SS, not the 25 to 35 ps that the floor assumed. The
delay-cell step now goes on from HB1xp67 to a BUFx2 (e25d58f); on this
round's database with sign-off's parasitics, in a session of its own, it
turned the three cells into BUFx2 and read setup +0.04 ps with hold
unchanged.

Front end, release bars
-----------------------

``signoff run signoff/rc_front.toml --release -D variant=eco -j 4`` on
front-r5-eco-5 (4 threads, ended at 21:48 UTC) gave ``SIGNOFF PASS rc_front: 28
passed``, with the figures of its whole run (setup +7.0 ps, hold +3.8 ps,
2,465.3 um2, 36.08 mW).

Bank, fourth ECO round
----------------------

Run by hand at e25d58f on sign-off's extraction of the third round's whole
run (``SPEF_DIR`` at its parasitics, so without a timing run of its own;
23:19 to 23:33 UTC, 8 threads), after the top's ECO had left detailed
routing::

  ECO: setup WNS -9.8 ps, hold WNS 5.6 ps before
  ECO: slew pass 1, 2 slow drivers
  ECO: 2 signal buffer steps up, 0 nets split, 0 splits left for a centre on a block
  ECO: 4 hold endpoints mended with a delay cell
  ECO: setup WNS -7.6 ps, hold WNS 5.6 ps after the mended endpoints
  ECO: 3 delay cells on paths within 10 ps of setup, 3 steps down, 0 left with no hold end read
  ECO: setup WNS 0.0 ps, hold WNS 5.6 ps after repair
  ECO: 30381 cells, 88 nets to route again

Routing ended with 0 violations. The pending rows of the bank were removed
before its whole run (47d69ee), which ended at 23:57 UTC::

  SIGNOFF FAIL rc_bank (not signed off): 26 passed; failed: slack

Every item passed but one: setup -1.3 ps at SS in func and bist, from
``fill_valid`` into ``u_fill_gate.u_icg/ENA``, a clock gating check with
81.2 ps of the RVT gate's setup time. Hold read +4.5 ps at FF, no slew
miss.

Bank, clock-gate flavour
------------------------

``make rc_bank-eco-vt`` (7d00d46, ``flow/lib/eco_vt_swap.tcl``) read the
fourth round's database with its whole run's parasitics and tried the
gate's faster flavours; they share the layout, so no wire changed::

  ECO Vt: setup WNS 0.0 ps, hold WNS 5.4 ps before
  ECO Vt: u_fill_gate.u_icg as ICGx1_ASAP7_75t_L: setup WNS 2.0 ps, hold WNS 8.0 ps
  ECO Vt: u_fill_gate.u_icg as ICGx1_ASAP7_75t_SL: setup WNS -4.9 ps, hold WNS 8.0 ps
  ECO Vt: u_fill_gate.u_icg ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L (enable slack 0.0 ps)
  ECO Vt: 1 clock gates swapped; setup WNS 2.0 ps, hold WNS 8.0 ps after

The SLVT gate passed its enable but moved the fill branch early enough to
take ``fill_data_q`` setup to -4.9 ps. The final report and GDS followed,
then the views and the bank's whole run (below).

Bank, whole run on the final database
-------------------------------------

``signoff run signoff/rc_bank.toml -D variant=eco -j 4 --record`` on the
flavour-swapped database, after ``make rc_bank-views VARIANT=eco`` (23:59
to 00:21 UTC)::

  SIGNOFF PASS rc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures (run bank-r5-eco-4v): setup +0.9 ps at SS (``fill_data[225]``
into ``fill_data_q[225]``; +97.6 ps at TT, +127.8 ps at FF), hold +8.0 ps
at FF (``u_wait_queue.beat_data[15]`` into ``g_entry[6].data_q[15]``), port
skew 49.1 ps at SS against 50, clock-pin slew 51.2 ps at TT against 60, no
slew or capacitance miss (worst 0.3126 ns at SS), the drop 0.72% (VDD) and
0.73% (VSS), 4,711.2 um2 of cells, 429,110 um of wire, 92.94 mW. The
margins of setup and port skew are under 1 ps. ``make handoff-rc_bank``
then wrote its 13 views (``HANDOFF PASS rc_bank: 13 views``, 00:23 UTC).

Top, second ECO
---------------

The top's ECO ran at 8f5b362 on its routed database (the fifth rebuild's
``base`` variant) and the partitions' views of the bank's third round,
with sign-off's parasitics of that database (``signoff-base-timing``),
and its port-register clocks left as built (``ECO_PORT_CLOCKS = 0``). A
first start at 7cae74a was stopped before its route, since it read hold
-12.2 ps after repair; the cause was not the new delay-cell step (the
second start printed the same -12.2 ps before that step)::

  ECO: setup WNS -57.2 ps, hold WNS -10.5 ps before
  ECO: slew pass 1, 261 slow drivers
  ECO: slew pass 2, 110 slow drivers
  ECO: slew pass 3, 74 slow drivers
  ECO: 204 signal buffer steps up, 63 nets split, 167 splits left for a centre on a block
  ECO: 1 hold endpoints mended with a delay cell
  ECO: setup WNS 4.7 ps, hold WNS -12.2 ps after the mended endpoints
  ECO: 1 delay cells on paths within 10 ps of setup, 2 steps down, 0 left with no hold end read
  ECO: setup WNS 10.0 ps, hold WNS -12.2 ps after repair
  ECO: 61440 cells, 1983 nets to route again

Its detailed route (22:31 to 23:19 UTC) stopped after 64 iterations at 288
violations, 239 of them shorts between a changed net and a neighbour
(30 at the die's left edge between ``net455`` and ``net33530``).
``make elvas_rc-eco-reroute`` (ff28ff6, ``flow/lib/eco_reroute.tcl``)
dropped the wires of the 169 nets in the router's report and routed them
again (23:34 to 00:01 UTC)::

  ECO reroute: round 1, 288 violations on 169 nets
  ECO reroute: 0 violations left

The ECO now runs this step itself after its route. The final report
followed, then the GDS merge with the bank's final GDS (after its
flavour swap) and ``make elvas_rc-views`` with its final views.

Top, whole run
--------------

``signoff run signoff/elvas_rc.toml -D top_variant=eco -j 10 --record``
(00:21 to 01:17 UTC), with the pending rows of 47d69ee::

  SIGNOFF FAIL elvas_rc (not signed off): 22 passed; failed: slack, clocks, levels; open: ir, electrical, goals

Run elvas_rc r5-eco-2. What failed, and what passed that had failed before:

* setup -100.3 ps at SS in func and bist, 14 of 28,812 endpoints (-0.45 ns
  in all), all from ``axi_rid[12]`` into ``u_fill_bcast.fill_valid[0..3]``
  and ``mfill_valid``: an HB4xp67 hold cell of the ECO drives 11.8 fF of
  wire at 0.219 ns of slew and takes 199.5 ps. The ECO had timed the new
  net on estimated parasitics and read +10.0 ps. Shift mode passes.
* hold met at every corner and mode: +15.9 ps at SS, +12.3 at TT, +2.7 at
  FF (``axi_rresp[1]`` into ``u_fill_bcast.fill_err``); the first ECO read
  -69.1 ps. The pending hold row found nothing to cover.
* port skew 50.5 ps at SS against 50 (``u_fill_bcast.fill_data[1]`` at
  671.5 ps, mean 621.0 ps, 6 of 940 port registers over); 42.4 ps at TT,
  37.8 ps at FF. Clock-pin slew passes (48.0 ps at TT).
* ``levels`` passes: both partitions' whole runs say PASS on the GDS that
  the top merges. The pending levels row found nothing to cover.
* slew: 102 pins at SS, 43 at TT, 38 at FF, worst 0.8838 ns at
  ``wire29729/A``; 41 of the SS pins are the inputs of ``wire`` buffers,
  single-load nets across ``u_bank1`` whose halfway point lies on the
  partition.
* drop 5.77% (VDD) and 5.90% (VSS), as before.

DRC (258 rules), LVS, routing (0 violations, 0 shorts, 0 opens), equivalence,
bench, coverage, mutants, gate-level simulation, crossings, constraints and
power passed. Cell area 9,726.6 um2, wire 1,544,500 um, power 423.2 mW.

Flat timing, the grid's own drop check and the gate-level checks
-----------------------------------------------------------------

``make elvas_rc-flat`` on the whole runs' netlists and parasitics (top
r5-eco-2, bank-r5-eco-4v, front-r5-eco-5)::

  SS: worst setup -100.3 ps, worst hold -7.1 ps; into SRAM pins 22.1 ps (u_front/u_mtag0 addr_in[0]),
      out of SRAM pins 17.1 ps (u_bank0/u_tag3 rd_out[10]); offsets u_bank0 -20.5, u_bank1 -29.0,
      u_bank2 -23.0, u_bank3 -33.6, u_front +10.7 ps; FLAT TIMING FAIL at SS: 5 failures
  TT: worst setup +63.1 ps, worst hold -4.1 ps; FLAT TIMING FAIL at TT: 1 failures
  FF: worst setup +135.6 ps, worst hold -8.1 ps (u_gather.g_bank[0] slot registers); FLAT TIMING FAIL at FF: 1 failures

The flat hold misses lie at registers of the top that take the banks'
response data: at SS and TT the far response stages of the links
(``g_link[1].g_far.u_rsp_stage.out_data[178]``, -7.1 and -4.1 ps), at FF
the gather's slot registers (-8.1 ps). The top's own run reads them as met
(its worst hold +2.7 ps at FF), so the difference lies in the banks' clock
and output timing as flat timing sees them against their views.
``make elvas_rc-grid-drop`` (pieces of 4.32 um along the partitions' pins)
read 1.90% on VDD and 2.46% on VSS at the top's cells (``place23945``,
327.9, 136.1 um) against 2.0%, and 0.41 to 0.60% at the partitions:
``GRID DROP FAIL`` on VSS. Route-2 had read 2.34% and 2.98%.

``make checks CHECK_TOP_VARIANT=eco`` first stopped on the bank's scan
shift, whose compile found no model for the LVT clock gate; with the
flavour models (5bcfc04) it passed: ``SCAN MAP PASS`` (the committed map
matches the final netlists), ``SCAN`` PASS on every level, ``RESET rtl``
and ``RESET netlist`` PASS, ``BIST PASS`` (2 runs, with and without the
four injected faults).

Hand-off and release bars
-------------------------

``make handoff-elvas_rc`` (with the partitions' hand-offs it needs) ended
``HANDOFF PASS`` for rc_bank, rc_front and elvas_rc, 13 views each.
``signoff run --release`` passed for the bank (``SIGNOFF PASS rc_bank: 28
passed``, 00:27 to 00:50 UTC) and the front end (above). The top's was
not run: its whole run fails, and the release bars could only fail it
too.

Placed cells (``make cells`` on the final databases)::

  rc_bank   26,656 placed standard cells besides fill and taps (12 SRAMs)
  rc_front  16,765 (4 SRAMs)
  elvas_rc  52,916 (5 partitions)

With four banks, 176,305 placed standard cells in the whole design.

Top, whole run with the new pending rows
----------------------------------------

The top's whole run was made again on the same databases with the pending
rows of 82b4a98 onward (hold and levels rows gone, a port-skew row added),
without ``--record`` (``signoff run signoff/elvas_rc.toml -D
top_variant=eco -j 12``, 01:41 to 02:43 UTC)::

  SIGNOFF OPEN elvas_rc (not signed off): 24 passed; open: ir, slack, clocks, electrical, goals

Every miss lies under a pending row; the figures are those of the run
above.
