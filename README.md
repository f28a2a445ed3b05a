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

The routed top level after its ninth ECO round (variant eco, run elvas_rc
r10-eco-9s, `runs/top-r10.rst`): the four banks and the front end in
the upper row with their interface edges on the bus spine, `u_bank1`
mirrored in the lower-left quarter, the hub at the inner corner and the
notch at the lower right. The picture shows the top's own cells; the
partitions are drawn as their outlines. The partitions' own placements are
in `doc/images/rc_bank_placed.png` and `doc/images/rc_front_placed.png`;
the bank signed off in the ninth rebuild (bank-r9-eco-5s) is in
`doc/images/rc_bank_routed.png`.

## Status

The RTL of this commit differs from release 1.0's in three repairs, each
with a bench case that failed before it, and in the arrangement of the
far banks' response buffers:

* A fill beat for a sector that has already arrived is dropped, so a late
  answer cannot overwrite a line (`reset_core` run, late-beat case).
* Each bank holds six response credits, spends a credit in the cycle it
  arrives, and takes `rsp_credit` without a spine stage, so a bank sends a
  beat every cycle on streams that take every sector from it (`latency`
  run: six streams and a straddled far-bank stream, each 100% two-sector
  cycles).
* Bank 0's response buffer in the gather holds six beats. A far bank's
  holds five, and its spine stage (`rc_top_rsp_stage`) keeps the sixth
  while they are full (commit 9a338bd). The top's synthesis then reads
  44,708 cells, within sign-off's size bar (`signoff run --only size`:
  PASS), and every throughput stream above still carries two sectors in
  100% of its cycles.
* The BIST controller sets `bist_mode` a cycle before the march's first
  operation and clears it a cycle after the last. The path from each
  partition's collar select to its SRAM pins is timed as a two-cycle path
  in the BIST mode and the flow, and an assertion in each partition checks
  the premise in every RTL run.

The bench, coverage and mutants pass on it (see the table below).

The partitions were laid out again with the repairs in the ninth rebuild
(`runs/rebuild-9.rst`), and the top again for the response buffers'
arrangement (`runs/top-r10.rst`): from synthesis of 9a338bd on the
partitions' final ECO views, routed, and nine ECO rounds. The second and
third rebuilt the hold delay of the AXI read inputs at the fill
broadcast's registers (`flow/lib/eco_input_hold.tcl`), which closed the
top's setup and hold. The sixth to ninth worked from flat timing: clock
buffers ahead of the partitions' clock pins brought every boundary clock
offset within 13 ps, and a larger setup and hold uncertainty at the
partitions' clock pins during the repairs covers what the views do not
carry (`flow/lib/eco.tcl`, `ELVAS_RC_ECO_FLAT_ARGS` and
`ELVAS_RC_ECO_FLAT2_ARGS` in the `Makefile`). Every level's whole run
then ran on the RTL of 9a338bd, in the ninth rebuild's clone (its
`build/`), on 2026-12-25:

* `rc_front`: **SIGNOFF PASS rc_front: 27 passed** (run front-r10-s):
  setup +1.05 ps at SS, hold +8.04 ps at FF, port skew 48.6 ps, clock-pin
  slew 50.0 ps, drop 0.74%, 2,489.7 um2, 36.02 mW (the database of
  front-r9-eco-4b).
* `rc_bank`: **SIGNOFF PASS rc_bank: 27 passed** (run bank-r10-s):
  setup +12.2 ps at SS, hold +2.6 ps at FF, port skew 42.2 ps, clock-pin
  slew 48.9 ps, drop 0.73%, 4,684.5 um2, 93.09 mW (the database of
  bank-r9-eco-5s).
* `elvas_rc`: **not signed off**. Its whole run on the ECO variant after
  the ninth round (run elvas_rc r10-eco-9s; the sixth round ran the flow
  of commit 7a21532, the seventh to ninth that of 6f00623) ends `SIGNOFF OPEN elvas_rc (not signed
  off): 27 passed; open: ir`.
  Slack passes at every mode and corner: setup +10.8 ps at SS, hold
  +8.0 ps at FF and +19.3 ps at SS, and no pin is over the slew limit.
  What is open is the drop by sign-off's solver alone (a `tool:` row; the
  own check passes at 1.37% on this round's database). Size, DRC, LVS,
  levels, port skew, clock slew, gatesim, bench, coverage, mutants and the
  rest pass.
* Gate-level checks on the final netlists (the top's ECO variant): scan
  map traced again (187 chains at the top, the top's own 2 to 268 flops,
  `doc/scan_map.csv`), shift through all of them, BIST map (52 SRAMs,
  `doc/bist_map.csv`), reset checks on the RTL and the netlists, the
  netlists' BIST with and without faults, floorplan and scan targets of
  every level: all pass.

Release 1.0 (`VERSION`, `doc/release_notes.rst`, commit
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
| BIST, 52 SRAMs at 1.0 GHz, per instance | at most 20,000 cycles | 2,588 on the RTL and on the final netlists | bench `+test=bist`, `+test=bist_fault`; `make check-bist` |
| Miss-heavy rate | (recorded) | 388 sectors per 1,000 cycles | bench `+test=miss_rate` |
| Synthesized size of the top | at most 45,000 cells besides buffers and ties (1.5 times 30,000) | 41,237 (44,708 with them), PASS | `signoff run --only size` on the top's synthesis of 9a338bd |
| Setup at SS, 5% OCV, 30 ps, placed | no worse than -50 ps (trial target) | bank +4.7 ps, front end +6.4 ps, top +1.4 ps | bank-place-4, front-place-3, elvas_rc place-12 |
| Setup at SS, signed off | not negative | front end +1.05 ps, bank +12.2 ps, top +10.8 ps | front-r10-s, bank-r10-s, elvas_rc r10-eco-9s |
| Hold, signed off | not negative at SS, TT, FF | front end +8.04 ps, bank +2.6 ps at FF; top +19.3 ps at SS, +15.1 ps at TT, +8.0 ps at FF | front-r10-s, bank-r10-s, elvas_rc r10-eco-9s |
| Functional paths through SRAM pins | at least 30 ps | flat at SS: +34.9 ps into `u_front/u_mtag0` chip enable, +55.0 ps out of `u_bank0/u_tag0` read data (estimates) | `make elvas_rc-flat` on elvas_rc r10-eco-9s, bank-r10-s, front-r10-s |
| Utilization, bank / front end | 54% / 52% within two points, final | 55.6% / 51.5% (first rebuild) | `make rc_bank-check`, `make rc_front-check` |
| Clock pin slew at TT | at most 60 ps | front end 50.0 ps, bank 48.9 ps, top 48.9 ps | front-r10-s, bank-r10-s, elvas_rc r10-eco-9s |
| Port skew | at most 50 ps | front end 48.6 ps, bank 42.2 ps (69.0 ps before its port skew step), top 49.2 ps | front-r10-s, bank-r10-s, elvas_rc r10-eco-9s |
| Slew, signed off | at most 0.32 ns | every level passes | front-r10-s, bank-r10-s, elvas_rc r10-eco-9s |
| Boundary clock offset at SS, flat | within 30 ps | banks -12.5 to +3.2 ps, front end +7.8 ps; flat setup -2.7 ps at SS (`scan_in[105]` into `u_bank3`'s scan input), TT and FF pass | `make elvas_rc-flat` on elvas_rc r10-eco-9s, bank-r10-s, front-r10-s |
| Plain channels between partitions | at most 12 um | 10.78 to 10.82 um | `make elvas_rc-check` on place-13 |
| Scan chains | at most 300 flops, each in one partition and clock | 187 scan ports at the top; bank 28 chains of 209 to 239 flops, front end 12 of 232 to 256, top 2 to 268 | `make check-scan-map`, `doc/scan_map.csv` (final netlists) |
| Placed cells, final | statement about 112,000 in all; plan bank 20,000, front end 20,000, top 30,000 (locked sizes) | bank 26,409, front end 17,003, top 61,698 own; 184,337 with four banks (standard cells besides fill, decap and taps) | `make cells` on the final databases |
| SLVT share | at most 28% of cells | bank 17.1%, top 10.2% at placement (place-13) | `make LEVEL-check` |
| Routing layers | partitions M6, top M7 | set in the flow, checked by `make LEVEL-check` | |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | bank 0.73%, front end 0.74%; top 5.78% (VDD) and 5.91% (VSS) by sign-off's solver (a `tool:` row), 1.37% on both by the own check with sign-off's workload power, 0.41 to 0.60% at the partitions, PASS (estimates, typical SRAM power) | bank-r10-s, front-r10-s, elvas_rc r10-eco-9s (solver), `make elvas_rc-grid-drop` on r10-eco-9s |
| Coverage | 90% lines and branches | 100% of lines (1,298), 99.6% of branches (476 of 478), RTL of 9a338bd | `signoff run --only coverage` at the top |
| Mutants | 85% of 30, 70% of 20 in control | top 93.3% and 100% (RTL of 9a338bd, the same two survivors as on 7fb7863 and 780de0c); bank 93.3% and 100%, front end 96.7% and 90% (release 1.0) | `signoff run --only mutants` |
| Scan shift through every chain, final netlists | passes | passes on all 187 chains and the partitions' own, with the scan map matching the final netlists | `make checks` on the final netlists |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the final netlists | `make check-reset`, `make check-reset-netlist` |

Bench figures come from `signoff run signoff/elvas_rc.toml --only
lock,design,bench`. Latency, throughput and BIST counts rest on the SRAM
models' one-cycle reads, not on SRAM timing. The gate-level checks are
described in `runs/checks.rst`; they ran again on the final netlists
(the partitions' ECO variants and the top's, `runs/top-r10.rst`) and
passed.

## What is open

Both partitions are signed off; the top is not, so Elvas-RC as a whole is
not. Figures are from the runs of `runs/top-r10.rst` unless named.

* The drop. Sign-off's solver reads 5.78% (VDD at `u_bank2`) and 5.91%
  (VSS at `u_bank3`) against the top's 2.0% share, drawing each
  partition's current at the middle of each M6 supply pin; the row was
  tried again on this run and reads the same. The project's own check,
  with that current drawn along the pins and sign-off's per-instance power
  of the workload, reads 1.37% on VDD and on VSS at the top's cells and
  0.41 to 0.60% at the partitions, `GRID DROP PASS` (estimates, typical
  SRAM power). The pending row's reason therefore starts with
  `tool:`.
* Flat timing (run elvas_rc r10-flat-9, on the ninth round) passes at TT
  and FF and fails at SS by 2.7 ps on one path: `scan_in[105]` into the
  scan input of `u_bank3/u_wait_queue.pair_select[7]`, timed in the
  functional mode. Its route from the port runs through four SLVT buffers
  of 110 to 150 ps each, which four ECO rounds of setup repair did not
  shorten; the last round's timing with the bank's view read +33 ps
  there (-17.0 ps against its 80 ps uncertainty). Every boundary clock offset is within 13 ps at every corner
  (-35.5 and -37.2 ps at SS before the sixth round's clock buffers), hold
  is +2.6 ps at FF the least, SRAM-pin slack is +34.9 ps in and +55.0 ps
  out at SS (estimates), and the collar select's two-cycle path holds at
  every corner (hold +38.5 ps at FF, the least).
* The flat margins at the partitions' inputs (50 ps of setup and 15 ps of
  hold on top of the clock's uncertainty, `ELVAS_RC_ECO_FLAT2_ARGS`) are
  taken from flat timing of the sixth round, where the views read the
  partitions' inputs 30 to 52 ps better for setup and about 11 ps better
  for hold. They are not derived from the views' arcs, and the margin
  was not checked at every input, only by flat timing's worst paths.
* The partitions pass with small margins: the bank's hold is +2.6 ps at
  FF, the front end's setup +1.05 ps at SS and its port skew 48.6 ps. The
  bank's clock tree as built leaves port registers outside the port skew
  limit (69.0 ps at SS before its ECO's port skew step, which repairs it
  to 42.2 ps); the tree and the placement are not changed. The bank's SRAM
  clock buffers hang on distant tree nets (`flow/lib/clock_post.tcl`).
  The front end's ECO port-clock step (`flow/lib/eco_port_clocks.tcl`)
  still takes the late latency alone, 24 to 34 ps after sign-off's figure.
* A late R beat of a read issued before `rst_n` whose ARID a read made
  since has taken again, arriving between that read's miss and its address
  handshake, is taken as the new read's answer; the specification says so
  and asks the fabric to drop its reads with `rst_n`. That window is not
  tested.
* `make signoff` has not completed from a clean checkout. The top was laid
  out here by its stage targets on the partitions' final views, and the
  partitions' runs are those of the ninth rebuild's databases. In the
  eighth rebuild (`runs/rebuild-8.rst`) both partitions reached SIGNOFF
  PASS from a fresh clone (front end in 2 h 16 min, bank in 4 h 38 min);
  the statement asks for about five hours, and the bank's chain alone is
  longer.
* The ECO's model of new wires. Before 982e87d the ECO timed a new net's
  wire at the slow corner only, and before 4aee7b1 it skipped the nets
  that meet a top port, so hold repair saw new nets bare at FF. The top's
  further rounds set `ECO_NEW_NET_LOADS_EVERY_CORNER` and
  `ECO_NEW_NET_LOADS_PORTS`; the partitions' signed-off ECO databases were
  made without them (their sign-off runs read the routed databases, so
  their figures stand, but a partition rebuilt with them would differ).
  The model still reads better than sign-off: the third top round ended
  at hold +8.1 ps on it, and sign-off read -2.1 ps (the second round, with
  the ports unmodelled, +6.5 against -14.0 ps). The input hold step keeps
  15 ps of hold and 20 ps of setup margin for that.
* DRT-1231. The bank's first ECO routes stop on it at the scan enable pin
  of an unchanged wait-queue flop (`u_wait_queue.rsp_data[431]/SI`) in
  every rebuild; with every wire destroyed the same placement routes
  clean, and the reroute stage does that. The cause in the kept wires was
  not found.
* The top's `signoff run --release` was not run: its whole run has open
  items, which the release bars fail.
* Size: the placed top and the four banks are far above the statement's
  112,000 cells (184,222 placed standard cells with four banks, the top's
  own 61,583), and the top's own synthesis (41,237 cells
  besides buffers and ties) is above its locked 30,000, within the size
  bar.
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
