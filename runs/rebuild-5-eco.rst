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
