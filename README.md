# Elvas-RC

Elvas-RC is the compressed reference-frame cache of one 8K video decoder
pipe, built for ASAP7 at 1.0 GHz. It takes footprint requests from the
motion-compensation interpolator, learns from a metadata cache how many
32-byte sectors each 128-byte block occupies, reads the blocks from four
set-associative banks, fetches missing sectors over a 256-bit AXI4 read
master and returns them in footprint order on a 512-bit output, two
sectors per cycle. A register port on its own 200 MHz clock programs the
frame table, clears cached lines and runs the March C- BIST of all 52
SRAMs.

The design is a top level (`elvas_rc`) with five hardened partitions: four
banks (`rc_bank`, 12 SRAMs each) and one front end (`rc_front`, 4 SRAMs),
laid out as an L around the interpolator's notch.

![Routed top level](doc/images/elvas_rc_routed.png)

The routed top level of the ninth rebuild (its routed database, before any
ECO of the top, `runs/rebuild-9.rst`): the four banks and the front end in
the upper row with their interface edges on the bus spine, `u_bank1`
mirrored in the lower-left quarter, the hub at the inner corner and the
notch at the lower right. The picture shows the top's own cells; the
partitions are drawn as their outlines. The partitions' own placements are
in `doc/images/rc_bank_placed.png` and `doc/images/rc_front_placed.png`;
the bank signed off in the ninth rebuild (bank-r9-eco-5s) is in
`doc/images/rc_bank_routed.png`.

## Status

The RTL of this commit differs from release 1.0's in three repairs, each
with a bench case that failed before it:

* A fill beat for a sector that has already arrived is dropped, so a late
  answer cannot overwrite a line (`reset_core` run, late-beat case).
* Each bank holds six response credits, spends a credit in the cycle it
  arrives, and takes `rsp_credit` without a spine stage, so a bank sends a
  beat every cycle on streams that take every sector from it (`latency`
  run: six streams and a straddled far-bank stream, each 100% two-sector
  cycles; 57.3% to 94.8% before).
* The BIST controller sets `bist_mode` a cycle before the march's first
  operation and clears it a cycle after the last. The path from each
  partition's collar select to its SRAM pins is timed as a two-cycle path
  in the BIST mode and the flow, where it was held by case analysis, and an
  assertion in each partition checks the premise in every RTL run (it
  stops the `bist`, `bist_fault` and `reset_core` runs with the old
  controller).

The bench, coverage and mutants pass on it (see the table below). The
top's synthesized size misses the size bar (45,208 cells against 45,000),
which six credits cost; it is a row of `signoff/pending`.

Every level is laid out again with these changes in the ninth rebuild
(`runs/rebuild-9.rst`): `make signoff` in a fresh clone of 7fb7863 with an
empty `build/`, started at 16:35 UTC on 2026-12-24, continued by hand in
the same clone from 21:57 (the session's stop had ended its runs). The
clone was at commit f01d2a7 for the front end's passing run, 3c1c7c4 for
the bank's and 4fff555 for the top's whole run; the RTL of this commit
differs from theirs only in the collar select assertion's arming
(780de0c, simulation only):

* `rc_front`: **SIGNOFF PASS rc_front: 27 passed** (run front-r9-eco-4b):
  setup +1.05 ps at SS, hold +8.04 ps at FF, port skew 48.6 ps, clock-pin
  slew 50.0 ps, drop 0.74%, 2,489.7 um2, 36.02 mW.
* `rc_bank`: **SIGNOFF PASS rc_bank: 27 passed** (run bank-r9-eco-5s, after
  a fifth ECO round with the port skew step of commits bca742a and 3422702):
  setup +12.2 ps at SS, hold +2.6 ps at FF, port skew 42.2 ps (69.0 ps
  after the fourth round), clock-pin slew 48.9 ps, drop 0.73%, 4,684.5 um2,
  93.09 mW.
* `elvas_rc`: routed with no violation (1,895,786 um of wire); no top ECO
  round ran in the session. Its whole run on the routed database (variant
  base, run elvas_rc r9-base) ends `SIGNOFF FAIL elvas_rc (not signed off):
  19 passed; failed: gatesim, drc, lvs, slack, clocks, levels; open: size,
  ir, electrical`: setup -81.0 ps at SS (394 endpoints), hold -8.3 ps at
  FF, 692 slew pins at SS, the drop by sign-off's solver (`tool:` row), the
  size bar; DRC and LVS fail because the top was routed on the
  partitions' routed abstracts while the run draws their ECO variants'
  GDS (the top's ECO round, which reads the ECO views, did not run);
  gatesim failed on the collar select assertion armed by a one-edge reset
  pulse from an arbitrary start (fixed in 780de0c, simulation only: 24 of
  24 on the same netlists after it); levels read the front end's first,
  failing run instead of its passing one; the top's port skew passes, so
  its pending row matched nothing (taken out in 780de0c).
* Gate-level checks on the final netlists (top variant base): scan map
  traced again (187 chains at the top, `doc/scan_map.csv`), shift through
  all of them, BIST map (52 SRAMs, `doc/bist_map.csv`), reset checks on
  the RTL and the netlists, the netlists' BIST with and without faults:
  all pass.

The top's figures of record before this rebuild come from the RTL before
the repairs. Release 1.0 (`VERSION`, `doc/release_notes.rst`, commit
11fdc44) came from the fifth rebuild's databases with further ECO stages
run on them (`runs/rebuild-5-eco.rst`):

* `rc_front`: **SIGNOFF PASS**, and PASS under the release bars (28
  passed): setup +7.0 ps, hold +3.8 ps (run front-r5-eco-5).
* `rc_bank`: **SIGNOFF PASS** (27 passed), and PASS under the release bars:
  setup +0.9 ps, hold +8.0 ps, port skew 49.1 ps (run bank-r5-eco-4v).
* `elvas_rc` (the top): **not signed off**. `SIGNOFF OPEN elvas_rc: 24
  passed; open: ir, slack, clocks, electrical, goals` (run elvas_rc
  r5-eco-2): setup -100.3 ps at SS on 14 endpoints, 102 slew pins, port
  skew 50.5 ps against 50, the drop by sign-off's solver (a `tool:` row,
  with the project's own check passing), and the die-area goal, which the
  locked limits have since set to the frozen outline. Flat timing fails
  (below).

The eighth rebuild (`runs/rebuild-8.rst`), a `make signoff` from a fresh
clone of d947a24, signed off both partitions again (front end: setup
+1.7 ps, hold +0.09 ps, run front-r8-eco-3; bank: setup +2.5 ps, hold
+4.2 ps, port skew 49.0 ps, run bank-r8-eco-4) and routed the top, whose
first ECO round read setup -135.0 ps at SS on the fill broadcast's AXI
inputs (run elvas_rc r8-eco-1); its whole run did not end in the session.
The sixth and seventh rebuilds did not end either (`runs/rebuild-6.rst`,
`runs/rebuild-7.rst`).

The RTL was frozen at commit 0bfaf38. The measured outlines are in
`runs/outlines.rst`.

## Targets and results

Figures at placement use estimated wires and ideal clocks. Every figure that
rests on SRAM timing or power is an estimate, since the SRAMs have only a
typical view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 12 cycles | 11 | bench `+test=latency` |
| Sustained hits | at least 1,980 sectors per 1,000 cycles | 1,999 | bench `+test=workload` |
| Sustained hits from one bank, random banks, 3x3 footprints and a straddled far-bank stream | two sectors in at least 99% of the cycles | 100% in all seven streams but random banks (99.8 to 100%) | bench `+test=latency` |
| BIST, 52 SRAMs at 1.0 GHz, per instance | at most 20,000 cycles | 2,588 on the RTL and on the ninth rebuild's netlists; 2,587 on release 1.0's | bench `+test=bist`, `+test=bist_fault`; `make check-bist` |
| Miss-heavy rate | (recorded) | 388 sectors per 1,000 cycles | bench `+test=miss_rate` |
| Synthesized size of the top | at most 45,000 cells besides buffers and ties (1.5 times 30,000) | 45,208 (open) | `signoff run --only size` at 7fb7863 |
| Setup at SS, 5% OCV, 30 ps, placed | no worse than -50 ps (trial target) | bank +4.7 ps, front end +6.4 ps, top +1.4 ps | bank-place-4, front-place-3, elvas_rc place-12 |
| Setup at SS, signed off | not negative | ninth rebuild: front end +1.05 ps, bank +12.2 ps, top -81.0 ps (394 endpoints, routed, no top ECO); release 1.0: front end +7.0 ps, bank +0.9 ps, top -100.3 ps | front-r9-eco-4b, bank-r9-eco-5s, elvas_rc r9-base; front-r5-eco-5, bank-r5-eco-4v, elvas_rc r5-eco-2 |
| Hold, signed off | not negative at SS, TT, FF | ninth rebuild: front end +8.04 ps, bank +2.6 ps at FF, top -8.3 ps at FF (47 endpoints) and -6.3 ps at SS; release 1.0: front end +3.8 ps, bank +8.0 ps, top +2.7 ps at FF | front-r9-eco-4b, bank-r9-eco-5s, elvas_rc r9-base; front-r5-eco-5, bank-r5-eco-4v, elvas_rc r5-eco-2 |
| Functional paths through SRAM pins | at least 30 ps | flat at SS: +22.1 ps into `u_front/u_mtag0` address, +17.1 ps out of `u_bank0/u_tag3` read data (estimates) | `make elvas_rc-flat` on elvas_rc r5-eco-2, bank-r5-eco-4v, front-r5-eco-5 |
| Utilization, bank / front end | 54% / 52% within two points, final | 55.6% / 51.5% (first rebuild) | `make rc_bank-check`, `make rc_front-check` |
| Clock pin slew at TT | at most 60 ps | ninth rebuild: front end 50.0 ps, bank 48.9 ps, top passes; release 1.0: bank 51.2 ps, top 48.0 ps | front-r9-eco-4b, bank-r9-eco-5s, elvas_rc r9-base; bank-r5-eco-4v, elvas_rc r5-eco-2 |
| Port skew | at most 50 ps | ninth rebuild: front end 48.6 ps, bank 42.2 ps (69.0 ps before its port skew step), top passes at every corner; release 1.0: bank 49.1 ps, top 50.5 ps at SS | front-r9-eco-4b, bank-r9-eco-5s, elvas_rc r9-base; bank-r5-eco-4v, elvas_rc r5-eco-2 |
| Boundary clock offset at SS, flat | within 30 ps | banks -20.5 to -33.6 ps (`u_bank3` over), front end +10.7 ps; flat hold -7.1, -4.1 and -8.1 ps at SS, TT and FF; flat setup -100.3 ps at SS | `make elvas_rc-flat` on elvas_rc r5-eco-2, bank-r5-eco-4v, front-r5-eco-5 |
| Plain channels between partitions | at most 12 um | 10.78 to 10.82 um | `make elvas_rc-check` on place-13 |
| Scan chains | at most 300 flops, each in one partition and clock | 187 scan ports at the top; bank 28 chains of 209 to 239 flops, front end 12 of 232 to 256, top 2 to 294 | `make check-scan-map`, `doc/scan_map.csv` (ninth rebuild) |
| Placed cells, final | statement about 112,000 in all; plan bank 20,000, front end 20,000, top 30,000 (locked sizes) | bank 26,656, front end 16,765, top 52,916 own; 176,305 with four banks (standard cells besides fill, decap and taps) | `make cells` on bank-r5-eco-4v, front-r5-eco-5, elvas_rc r5-eco-2 |
| SLVT share | at most 28% of cells | bank 17.1%, top 10.2% at placement (place-13) | `make LEVEL-check` |
| Routing layers | partitions M6, top M7 | set in the flow, checked by `make LEVEL-check` | |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | ninth rebuild: bank 0.73%, front end 0.74%, top 5.78% and 5.91% by sign-off's solver (`tool:` row), 1.35% and 1.31% by the own check (bank-r9-eco-5s, front-r9-eco-4b, elvas_rc r9-base); release 1.0: bank 0.72% / 0.73%, front end passes; top 5.77% (VDD) and 5.90% (VSS) by sign-off's solver (a `tool:` row); the own check with sign-off's workload power 1.22% (VDD) and 1.27% (VSS) at the top's cells, 0.41 to 0.60% at the partitions, PASS (estimates, typical SRAM power) | bank-r5-eco-4v, front-r5-eco-5, elvas_rc r5-eco-2, `make elvas_rc-grid-drop` on it |
| Coverage | 90% lines and branches | 100% of lines (1,280), 99.6% of branches (470 of 472), RTL of 780de0c | `signoff run --only coverage` at the top |
| Mutants | 85% of 30, 70% of 20 in control | top 93.3% and 100% (RTL of 780de0c, the same two survivors as on 7fb7863); bank 93.3% and 100%, front end 96.7% and 90% (release 1.0) | `signoff run --only mutants` |
| Scan shift through every chain, final netlists | passes | passes on all 187 chains and the partitions' own, with the scan map matching the final netlists | `make checks` on bank-r9-eco-5s, front-r9-eco-4b, the routed top of the ninth rebuild |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the ninth rebuild's netlists | `make check-reset`, `make check-reset-netlist` |

Bench figures come from `signoff run signoff/elvas_rc.toml --only
lock,design,bench`. Latency, throughput and BIST counts rest on the SRAM
models' one-cycle reads, not on SRAM timing. The gate-level checks are
described in `runs/checks.rst`; they ran again on the ninth rebuild's
final netlists (bank-r9-eco-5s, front-r9-eco-4b, the routed top) and
passed: the scan map traced from them, the shift through all 187 chains,
the reset checks and the BIST with and without faults
(`runs/rebuild-9.rst`).

## What is open

Figures from `runs/rebuild-5-eco.rst` unless named. Both partitions are
signed off; the top is not, so Elvas-RC as a whole is not.

* Top setup: -100.3 ps at SS on 14 endpoints, all from `axi_rid[12]`: the
  ECO's hold repair put an HB4xp67 next to that input port, 115 um from its
  load, and timed the new net with no wire; routed, the cell drives 11.8 fF
  in 199.5 ps at SS. The ECO now puts each new delay cell next to its
  loads (0999af6) and gives every net it makes a wire load from its pins'
  span (5e04133). On the same databases, its first round with both
  (variant eco9, `runs/top-eco-9.rst`, timing-only sign-off run before
  its reroute) reads the worst setup at -58.5 ps at SS on 13 endpoints,
  now from `scan_in[170]`, whose route goes round `u_bank1` (57.1 fF
  behind a BUFx2 wire buffer) where no split point off the partition lay
  on either L-shaped route. The ECO now splits such a net beside the
  partition (06f031d), and `make signoff` runs a second top round. That
  round on eco9 (variant eco10, rerouted clean, timing-only run) passes
  hold (+3.6 ps) and port skew, but reads setup -76.4 ps at SS on 41
  endpoints: its hold cells went onto the fill broadcast's AXI read-data
  inputs (`axi_rdata[167]`), and the scan net above was not split (cause
  not read). Not fixed.
* The top's ECO rounds after the first were blind to the first round's
  nets until 91c71d8 (net loads in the written constraints overrode their
  extraction), and split nets kept a stale extraction until f1e6d59; both
  are fixed, and the top's ECO with them has run only as a preview (no
  route): on eco9's database its second round reads setup -17.8 ps and
  hold +8.0 ps on its own model, the misses on the fill broadcast's AXI
  inputs, whose clock comes before the inputs' reference at SS and after
  it at FF (`runs/rebuild-7.rst`).
* Top slew: 102 pins at SS (worst 0.884 ns), mostly single-load nets that
  cross `u_bank1`. eco9 reads 69 pins and eco10 41, worst 0.909 ns on the
  scan input's net above.
* Top port skew: 50.5 ps at SS against 50 (6 registers of the fill
  broadcast). With the neighbours' clock wires kept (e280b0c), eco8 read
  49.3 ps and eco9 passes too; the pending row stays for the release's
  database.
* The drop. Sign-off's solver reads 5.77% (VDD) and 5.90% (VSS) against
  the top's 2.0% share, drawing each partition's current at the middle of
  each M6 supply pin. The project's own check, with that current drawn
  along the pins and sign-off's own per-instance power of the workload,
  reads 1.22% (VDD) and 1.27% (VSS) at the top's cells and 0.41 to 0.60% at
  the partitions, `GRID DROP PASS` (`runs/grid_drop.rst`; estimates,
  typical SRAM power). The pending row's reason therefore starts with
  `tool:`. At STA's default activity, three times the workload's power at
  the top's cells, the same check read 1.90% and 2.46% (FAIL on VSS).
* Flat timing fails. On the release's databases: setup -100.3 ps at SS
  (the same path), hold -7.1, -4.1 and -8.1 ps at SS, TT and FF, SRAM-pin
  slack 22.1 ps in and 17.1 ps out against 30 (estimates), `u_bank3`'s
  boundary offset -33.6 ps against 30. The hold misses came from the
  partitions' views: `write_timing_model` writes one clock-to-output arc,
  the late one, at every corner (`u_bank0/rsp_data[73]` at FF: 283.4 ps
  early, 295.9 ps late and in the view), so the top read hold from the
  partitions 11 ps better than flat timing. The top's constraints now give
  the view cells an early derate of 0.90 (2090afc); on eco9 flat hold
  reads -0.2 ps at FF and +7.3 ps at SS, and the top's own run -3.7 ps at
  FF. Flat setup on eco9 reads -88.4 ps at SS into `u_bank3`'s first scan
  flops: the views time each input with an ideal edge, and the top drove
  `u_bank3/scan_in[18]` with 196 ps (the top's run with the view read
  -32.9 ps there). The top's ECO now holds the partitions' input edges
  under 80 ps (97ef136); that step has not run. The SRAM-pin and offset
  figures are unchanged on eco9 (22.1, 17.1, -33.9 ps).
* The partitions pass with small margins: in the ninth rebuild the bank's
  hold is +2.6 ps at FF and the front end's setup +1.05 ps at SS and its
  port skew 48.6 ps; release 1.0's bank had +0.9 ps of setup and 49.1 ps
  of port skew. The bank's SRAM clock buffers still hang on
  distant tree nets (`flow/lib/clock_post.tcl`): the ECO now splits the
  long one (e15909a), but the tree is not fixed. The bank's ECO now reads
  each port register's clock arrival as sign-off's SDC helper measures it
  (midway between early and late latency) and repairs port skew
  (`flow/lib/eco_port_skew.tcl`); the port-clock step that the front end's
  ECO runs (`flow/lib/eco_port_clocks.tcl`) still takes the late latency
  alone, 24 to 34 ps after sign-off's figure on the bank's registers.
* The bank's clock tree as built for this RTL leaves port registers
  outside the port skew limit (69.0 ps at SS after the ninth rebuild's
  fourth ECO round): two gated response registers placed 82 and 95 um from
  their leaf, reached through wire buffers that the repair after the tree
  put on the clock net, and the input registers by the lower right corner,
  50 to 59 ps early. The ECO's port skew step repairs it after routing
  (42.2 ps at sign-off); the tree and the placement are not changed.
* The top's synthesized size: 45,208 cells besides buffers and ties
  against sign-off's bar of 45,000 (1.5 times the locked 30,000), at
  commit 7fb7863. Six response beats per bank in the gather cost 2,056
  flip-flops and a wider output multiplexer over five; with five the size
  check passed but the straddled far-bank stream carried two sectors in
  84.5% of its cycles (commit f5c9f30). A row of `signoff/pending`.
* A late R beat of a read issued before `rst_n` whose ARID a read made
  since has taken again, arriving between that read's miss and its address
  handshake, is taken as the new read's answer; the specification says so
  and asks the fabric to drop its reads with `rst_n`. That window is not
  tested.
* The top's ECO rounds did not run in the ninth rebuild: its whole run is
  on the routed database (variant base), so the top's hold, slew and
  setup misses there are before any ECO repair.
* Flat timing on the ninth rebuild's whole runs (top before any ECO) fails
  at every corner: setup -256.7 ps at SS (long top nets into `u_bank3`'s
  first scan flop, `u_bank0`'s fill data and the BIST write enables, which
  the top's ECO splits and buffers), hold -6.2 ps at SS and -8.3 ps at FF,
  `u_bank3`'s boundary clock offset -31.4 ps at SS against 30. SRAM-pin
  slack +34.9 ps in and +55.0 ps out at SS (estimates), and the collar
  select's two-cycle path holds at every corner (setup +938 ps, hold
  +38.5 ps at FF, the least). The grid's own drop check passes (1.35% at
  the top's cells, estimates).
* The top's whole run of the ninth rebuild fails DRC and LVS on its
  partitions' cells: it was routed on the partitions' routed abstracts and
  the run draws their ECO variants' GDS. The top's ECO round on the ECO
  views, which `make signoff` runs between, did not run, nor did the
  top's whole run after it.
* `make signoff` has not completed from a clean checkout. In the eighth
  rebuild (`runs/rebuild-8.rst`) both partitions reached SIGNOFF PASS from
  a fresh clone (front end in 2 h 16 min, bank in 4 h 38 min, with
  commits pulled in on the way), and the top's ECO rounds, whole run and
  flat timing were still to come when the session's work was written up.
  The statement asks for about five hours; the bank's chain alone is
  4 h 38 min, of which its four ECO rounds take 2 h 51 min.
* DRT-1231. The bank's first two ECO routes stopped on it, at the scan
  enable pin of an unchanged wait-queue flop, in every rebuild; in the
  ninth rebuild the first run of the fifth round (1,784 nets to route
  again) stopped at `u_wait_queue.rsp_data[431]/SI` as the first two had,
  and its second run (261 nets) did not. Run again
  on a copy of the ECO's database in a session of its own, with the
  fillers in place, the route stopped at the same pin (807 s), so neither
  the ECO's session nor the missing fillers makes it; with every wire
  destroyed the same placement routes clean, and the reroute stage does
  that. Such a reroute moved the first round's worst setup from the ECO's
  -0.1 ps to -94.6 ps at sign-off, which the second round repaired. The
  cause in the kept wires was not found.
* The top's `signoff run --release` was not run: its whole run has open
  items, which the release bars fail.
* Size: 176,305 placed standard cells with four banks, against the
  statement's 112,000; the top's own 52,916 against its locked 30,000
  (`runs/cell_counts.rst`).
* The spine is 71 um, from a widest cut of 1,806 nets, where the plan
  estimated 1,000 nets and 40 um (Elvas-RC design plan, section Top
  floorplan).
* The gate-level checks are zero-delay. Scan capture is not simulated.

## Using the repository

The test command, which `.ci/run` calls after installing what it needs:

    make ci

It runs `signoff run --only lock,design,bench` on every level with mutants
and coverage at the top, places the bank and holds it to its floorplan and scan targets
(`make rc_bank-check`), and runs `signoff run --early` on every level.

Other targets:

| Command | What it does |
|---|---|
| `make LEVEL-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish` | One stage of a level (`rc_bank`, `rc_front`, `elvas_rc`), each saving its database under `build/LEVEL/` |
| `make LEVEL-report`, `make LEVEL-image` | Timing at placement with the functional constraints, and a layout picture |
| `make LEVEL-check` | Floorplan and scan targets of a placed partition |
| `make checks` | The gate-level checks: scan shift through every chain, four-state reset check, at-speed BIST on the netlists (`make check-scan-fault`, `check-reset-fault`, `check-bist-fault` show each failing on a planted fault) |
| `make elvas_rc-flat` | Flat timing of the top with the partitions' netlists and every copy's parasitics, the partitions' port wires stitched into the top's crossing nets (`flow/elvas_rc/stitch_spef.py`), per corner, with the SRAM-pin slack and the boundary clock offsets (`make elvas_rc-flat-fault` and `make elvas_rc-stitch-fault` show it failing) |
| `make elvas_rc-grid-drop` | The top grid's static drop with each partition's current drawn along its supply pins and the top's cells at sign-off's per-instance power of the workload, standing in for sign-off's drop at the partitions (`make elvas_rc-grid-drop-fault` and `make elvas_rc-grid-drop-power-fault` show it failing) |
| `make LEVEL-eco`, `make LEVEL-eco-again`, `make elvas_rc-eco`, `make elvas_rc-eco-again` | Timing ECO on a routed level on sign-off's own extraction of it (repair, incremental routing, final report and GDS of the `eco` variant), and a further round on the `eco` variant, skipped where its timing run already meets timing (`make timing-met-fault` shows the test asking for a round on a miss) |
| `make elvas_rc-eco-preview` | The top's ECO up to its routing, timed on estimated wires, in a variant of its own |
| `make LEVEL-eco-vt` | Clock gates of a partition's `eco` variant whose enable misses setup take a faster flavour (same layout, new GDS), judged on a sign-off run's parasitics |
| `make elvas_rc-eco-reroute` | Routes again, in place and in a session of its own, the nets that the top's ECO left with routing violations (`flow/lib/eco_reroute.tcl`); every ECO rule runs this stage after its ECO |
| `make cells` | Placed standard cells of each level's final database, besides fill, decap and taps |
| `make handoff` | Hand-off views of every level from its final database under `build/handoff/LEVEL/` with a manifest (`make handoff-fault` shows it failing) |
| `make bist-map` | `doc/bist_map.csv`, the BIST map by SRAM instance, traced from the final netlists (`make bist-map-fault` shows it failing) |
| `make model` | The Murphi models of the bank's ordering rules (needs Debian's `rumur`; outside CI) |
| `make signoff` | Every level to GDS (the two partitions side by side, at 8 and 6 threads, the top at 10, `flow/signoff.sh`), each level's timing ECO rounds (until a timing run meets timing) and clock-gate flavours, the whole `signoff` of each level, flat timing, the grid's own drop check and the gate-level checks; the stages that need most memory (the top's detailed route and ECO, a bank ECO round) take turns |

The project needs these installed tools: the `signoff` command (the
project's sign-off: only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, KLayout and, for `make model`, Rumur. `build/`
holds every generated file and is not committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking top-level testbench, its reference model, AXI slave and SRAM models |
| `model/` | Murphi models of the bank |
| `flow/` | The flow: shared Tcl in `flow/lib/`, each level's settings, floorplan, grid, constraints and targets |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | The specification (`plan.rst`, `interface.rst`), the test plan and the design review |
| `runs/` | The run table (`runs.csv`) and a record of each run that decided something |
| `tests/cases/` | Inputs written for the project's own checks |
