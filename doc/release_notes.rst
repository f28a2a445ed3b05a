Elvas-RC release 1.0
====================

Release 1.0 is the commit that sets ``VERSION`` to 1.0. It holds the RTL
(frozen at commit 0bfaf38, with the two changes that the sign-off lines
asked for), the self-checking bench and its reference model, the flow of
every level (``flow/``, ``make signoff``), the sign-off configurations with
the specification's locked limits and the pending list (``signoff/``), the
project's own checks (``checks/``), the plan, interface, integration notes,
BIST map and scan map (``doc/``), and the record of every run that decided
something (``runs/``). No netlist, database, GDS, SPEF or log is
committed: ``make signoff`` rebuilds them and ``make handoff`` writes the
hand-off views under ``build/handoff/LEVEL/``.

Verdicts
--------

The figures come from the fifth rebuild's databases (one ``make signoff``
from a fresh clone at commit 8926e91, ``runs/rebuild-5.rst``) with the
ECO stages after it run again by hand at the scripts of this release
(``runs/rebuild-5-eco.rst``). No ``make signoff`` from a clean checkout
has run at this release's commit.

=========  ==========================  ===========================  ===================
Level      Whole run                   Release bars                 Run
=========  ==========================  ===========================  ===================
rc_front   SIGNOFF PASS (27 passed)    SIGNOFF PASS (28 passed)     front-r5-eco-5
rc_bank    SIGNOFF PASS (27 passed)    SIGNOFF PASS (28 passed)     bank-r5-eco-4v
elvas_rc   SIGNOFF OPEN (24 passed)    not run (see below)          elvas_rc r5-eco-2
=========  ==========================  ===========================  ===================

The top level is **not signed off**, and so Elvas-RC as a whole is not
signed off. Its whole run with the release's pending rows ends ``SIGNOFF
OPEN elvas_rc: 24 passed; open: ir, slack, clocks, electrical, goals``
(the first run on these databases, with older rows, ended ``SIGNOFF FAIL``
on two rows left with nothing to cover and on port skew, then without a
row). DRC, LVS, routing,
equivalence, the bench, coverage, mutants and the gate-level simulation
pass, and so do hold at every corner and the ``levels`` check (both
partitions signed off on the GDS that the top merges), which failed in that
run only on pending rows left with nothing to cover; those rows are gone.
What the top misses:

* setup -100.3 ps at SS on 14 endpoints, all from ``axi_rid[12]`` through
  one ECO hold cell on a long wire;
* port skew 50.5 ps at SS against 50;
* 102 slew pins at SS, worst 0.884 ns, on nets across ``u_bank1``;
* the static drop, 5.77% (VDD) and 5.90% (VSS) against its 2.0% share by
  sign-off's solver, 1.90% and 2.46% by the project's own check (an
  estimate, from the SRAMs' typical power);
* the die-area goal, by the 0.14 um2 that the locked goal drops from the
  frozen outline (a limit that misstates the requirement).

Flat timing across the levels also fails (setup -100.3 ps at SS, hold
-4.1 to -8.1 ps, SRAM-pin slack 22.1 and 17.1 ps against 30, one boundary
offset of -33.6 ps against 30).

The top's release-bar run was not made: its whole run has open items, and
the release bars fail any open item.

What a chip team receives
-------------------------

* ``make handoff`` writes, for each level, the GDS, the LEF abstract,
  Liberty views at SS, TT and FF (each written in a session of one
  corner, from constraints without ``set_driving_cell``), the gate-level
  netlist, the SPEF of each corner, the SDC of each mode (func, bist,
  shift) and the partitions' port insertion, with a manifest of sizes,
  checksums, run and commit. It wrote all 13 views of each level from
  these databases (``HANDOFF PASS`` for rc_bank, rc_front and elvas_rc).
* ``doc/integration.rst``: outline and notch, pins by edge, clocks and
  their insertion, resets, port budgets, power, BIST sequence, scan, keep
  outs, and what stays open.
* ``doc/bist_map.csv`` and ``doc/scan_map.csv``, traced from the final
  netlists by ``make bist-map`` and ``make check-scan-map``.

Open rows
---------

The rows of ``signoff/pending`` at this release, each with its figure and
cause, are the top's: setup at SS, slew, port skew at SS, the drop, and
the die-area goal. The README's section "What is open" lists these and the
other open items (flat timing, the bank's sub-picosecond margins, the
clean-checkout ``make signoff``, size).

The SRAMs have typical-only views, so every SRAM timing and power figure
is an estimate.
