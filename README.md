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

The routed top level (its timing ECO variant, second rebuild,
`runs/rebuild-2.rst`): the four banks and the front end in the upper row
with their interface edges on the bus spine, `u_bank1` mirrored in the
lower-left quarter, the hub at the inner corner and the notch at the lower
right. The picture shows the top's own cells; the partitions are drawn as
their outlines. The partitions' own placements are in
`doc/images/rc_bank_placed.png` and `doc/images/rc_front_placed.png`.

## Status

Fifth rebuild (`runs/rebuild-5.rst`): `make signoff` was started as one
command at 14:57 UTC from a fresh clone with an empty `build/`, after the
machine of the fourth rebuild (`runs/rebuild-4.rst`) was replaced with
every database before the top's results were read. The front end
(`rc_front`) gives SIGNOFF PASS with the fourth rebuild's figures (setup
+7.0 ps, hold +3.8 ps, run front-r5-eco-5), and `make handoff-rc_front`
wrote its 13 views. The bank (`rc_bank`) is not signed off: SIGNOFF OPEN,
every miss a row of `signoff/pending`, on setup -9.3 ps at SS (4
endpoints, `fill_data` inputs), hold -0.1 to -2.1 ps at FF into
`u_tag3.u_ram/addr_in[0]` and 32 slew pins at FF (worst 0.3357 ns on a
read-data select net), run bank-r5-eco-2. The causes of the first two were
read on the routed database: clock branches (the fill gate's, and the
SRAM clock buffers that `flow/lib/clock_post.tcl` hangs on distant tree
nets) that lead the registers' mean at SS and trail it at FF. TOP_STATUS
Release 1.0 has not been made.

The RTL was frozen at commit 0bfaf38. Two changes followed, each with a
sign-off line as its reason: the bank's head select comes from a register
of its own, and the top drives the constant AXI burst fields itself. The
bench, mutants and coverage passed after them. The measured outlines are in
`runs/outlines.rst`.

## Targets and results

Figures at placement use estimated wires and ideal clocks. Every figure that
rests on SRAM timing or power is an estimate, since the SRAMs have only a
typical view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 12 cycles | 11 | bench `+test=latency` |
| Sustained hits | at least 1,980 sectors per 1,000 cycles | 1,995 | bench `+test=workload` |
| BIST, 52 SRAMs at 1.0 GHz, per instance | at most 20,000 cycles | 2,587 on the RTL and on the netlists | bench `+test=bist`, `+test=bist_fault`; `make check-bist` |
| Miss-heavy rate | (recorded) | 384 sectors per 1,000 cycles | bench `+test=miss_rate` |
| Setup at SS, 5% OCV, 30 ps, placed | no worse than -50 ps (trial target) | bank +4.7 ps, front end +6.4 ps, top +1.4 ps | bank-place-4, front-place-3, elvas_rc place-12 |
| Setup at SS, signed off | not negative | front end +11.1 ps; bank -5.4 ps (5 endpoints, `lk_set` inputs into `u_fill_table.tag_hit`); top -73.9 ps (42 endpoints, AXI read data into the fill broadcast's valid flags and the gather's output lanes); scan outputs pass at every level | front-eco-14, bank-eco-8, elvas_rc eco-1 whole runs |
| Hold, signed off | not negative at SS, TT, FF | front end +2.9 ps; bank passes; top -13.5, -14.9 and -17.6 ps at SS, TT and FF (3, 5 and 7 endpoints, scan paths into `g_bist[3].u_copy`) | front-eco-14, bank-eco-8, elvas_rc eco-1 |
| Functional paths through SRAM pins | at least 30 ps | flat at SS: +19.9 ps into `u_front/u_mtag0` address, +33.3 ps out of SRAM read data (estimates) | `make elvas_rc-flat` on eco-1, bank-eco-8, front-eco-14 |
| Utilization, bank / front end | 54% / 52% within two points, final | 55.6% / 51.5% (first rebuild) | `make rc_bank-check`, `make rc_front-check` |
| Clock pin slew at TT | at most 60 ps | front end passes; bank passes; top 78.3 ps on 2 pins (`g_bist[3].u_copy.q[8]`, a register the ECO moved to another leaf) | front-eco-14, bank-eco-8, elvas_rc eco-1 |
| Port skew | at most 50 ps | front end passes; bank passes; top 63.9 ps at SS, 59.5 at TT, 55.3 at FF (12 of 941 port registers, `g_bist[3].u_copy`; 56.6 ps at SS before its ECO, 108.8 ps on route-2) | front-eco-14, bank-eco-8, elvas_rc eco-1 and route-4 |
| Boundary clock offset at SS, flat | within 30 ps | banks -29.8 to -47.9 ps, front end -3.9 ps (route-2: -59.6 to -84.1 and -40.0 ps); flat hold -78.3, -65.3 and -60.7 ps at SS, TT and FF | `make elvas_rc-flat` on eco-1, bank-eco-8, front-eco-14 |
| Plain channels between partitions | at most 12 um | 10.78 to 10.82 um | `make elvas_rc-check` on place-13 |
| Scan chains | at most 300 flops, each in one partition and clock | 216 chains; bank 208 to 239, front end 243 to 256, top 2 to 275 | `make check-scan-map`, `doc/scan_map.csv` (second rebuild) |
| SLVT share | at most 28% of cells | bank 17.1%, top 10.2% at placement (place-13) | `make LEVEL-check` |
| Routing layers | partitions M6, top M7 | set in the flow, checked by `make LEVEL-check` | |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | bank 0.72% and 0.73%, front end 0.73% and 0.74% (VDD, VSS; bank-eco-8, front-eco-14); top 5.76% (VDD) and 5.90% (VSS) by sign-off's solver on eco-1 (9.28% and 6.06% on route-2); the own check read 2.1 to 2.6% on route-2 (estimates, typical SRAM power) | partitions' whole runs, elvas_rc eco-1, `make elvas_rc-grid-drop` on route-2 |
| Coverage | 90% lines and branches | 100% of lines, 99.6% of branches | `signoff run --only coverage` at the top |
| Mutants | 85% of 30, 70% of 20 in control | top 90% and 100%; bank 93.3% and 100%; front end 96.7% and 90% | `signoff run --only mutants` |
| Scan shift through every chain, final netlists | passes | passes on all 216 chains (top eco-1, bank-eco-8, front-eco-14 netlists) | `make checks` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the netlists | `make check-reset`, `make check-reset-netlist` |

Bench figures come from `signoff run signoff/elvas_rc.toml --only
lock,design,bench`. Latency, throughput and BIST counts rest on the SRAM
models' one-cycle reads, not on SRAM timing. The gate-level checks are
described in `runs/checks.rst`; they ran again on the second rebuild's
netlists (top eco-1, bank-eco-8, front-eco-14) and passed: the scan map
traced anew (`doc/scan_map.csv`), the shift through all 216 chains, the
reset check and the BIST with and without faults.

## What is open

* The bank is 5.4 ps short of SIGNOFF PASS. Its second ECO round
  (bank-eco-8, `signoff run signoff/rc_bank.toml -D variant=eco
  --record`) misses only setup at SS, -5.4 ps on 5 endpoints from the
  `lk_set` inputs into `u_fill_table.tag_hit` against the 650 ps input
  budget. Hold, slew, port skew, clock-pin slew, the scan outputs, DRC,
  LVS, equivalence, the gate-level bench and the drop pass. A third ECO
  round (bank-eco-9) read -7.8 ps on 3 endpoints and 15 slew misses on
  the scan-enable net, which its detailed route's retry routed again; it
  is the bank's database in the build folder of this pass, and `make
  signoff` stops at the second round (`runs/rebuild-2.rst`).
* The top (`elvas_rc eco-1`): setup -73.9 ps at SS on 42 endpoints, hold
  -13.5 to -17.6 ps on up to 7 scan endpoints into `g_bist[3].u_copy`,
  port skew 63.9 ps at SS and clock-pin slew 78.3 ps on registers that
  its ECO moved against the wrong mean (fixed in the step since), the drop
  (below), one scan chain ending on a synchroniser's first stage, and the
  bank's abstract differing from the one the layout was made with. The
  last two have fixes that take effect only when the top is placed and
  floorplanned again. Its slew misses 71 pins at SS (worst 0.809 ns).
  Its DRC, LVS, equivalence, bench and gate-level simulation pass. The
  `levels` check needs both partitions signed off on the GDS that the top
  merges.
* A locked limit misstates the requirement: the top's `die_area_um2` goal
  is 255,413 um2, while the outline frozen at RTL freeze is 664.308 x
  384.48 um, 255,413.14 um2, so the frozen outline fails it by 0.14 um2.
  It is a row of `signoff/pending`; the outline is not changed.
* The drop. Sign-off's solver reads 5.76% on VDD and 5.90% on VSS on the
  ECO variant of the second rebuild against the top's 2.0% share (9.28%
  and 6.06% on route-2). It draws each partition's current at the middle
  of each M6 supply pin (`runs/grid_drop.rst`). The project's own check
  (`make elvas_rc-grid-drop`) last read 2.1 to 2.6% on route-2 and was not
  run on the second rebuild. The grid misses its share (estimates,
  typical SRAM power).
* Flat timing (`make elvas_rc-flat` on eco-1, bank-eco-8 and
  front-eco-14) fails at every corner: setup -73.9 ps at SS, hold -78.3,
  -65.3 and -60.7 ps at SS, TT and FF (the gather's registers about 60 ps
  after the top's mean, facing the banks' response registers), three banks'
  boundary offsets 8.6 to 17.9 ps over 30 ps, and +19.9 ps into
  `u_front/u_mtag0`'s address against 30 ps (`runs/rebuild-2.rst`).
* The gate-level checks passed on the netlists of eco-1, bank-eco-8 and
  front-eco-14 (`make checks`: shift through all 216 chains, the reset
  check, the BIST with and without faults), and `doc/scan_map.csv` and
  `doc/bist_map.csv` were traced from them. The bank's third ECO round
  changes its netlist only by buffers; the checks have not run on it. The
  top's hand-off views were not written on the second rebuild.
* `make signoff` from a clean checkout: this pass ran its stages by hand
  from a fresh clone, with the ECO script changed between rounds
  (`runs/rebuild-2.rst`). The partitions were routed in 59 and 34 minutes
  and the top in 1 h 44 min from its views; `flow/signoff.sh` now runs
  that schedule and the ECO rounds. It has not run from start to end as
  one command.
* Size: the top has 53,978 placed cells besides fill and taps (eco-1),
  the bank 26,418 (routed, before its ECO) and the front end 16,618 (its
  final variant), about 176,000 in the whole design with four banks,
  against the statement's 112,000 and the locked top size of 30,000. Most
  of the top's cells are the gather's response buffers and hold and delay
  buffers (runs record Cell counts at first synthesis).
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
| `make elvas_rc-grid-drop` | The top grid's static drop with each partition's current drawn along its supply pins, standing in for sign-off's drop at the partitions (`make elvas_rc-grid-drop-fault` shows it failing) |
| `make LEVEL-eco`, `make LEVEL-eco-again`, `make elvas_rc-eco` | Timing ECO on a routed level on sign-off's own extraction of it (repair, incremental routing, final report and GDS of the `eco` variant), and a further round on the `eco` variant |
| `make handoff` | Hand-off views of every level from its final database under `build/handoff/LEVEL/` with a manifest (`make handoff-fault` shows it failing) |
| `make bist-map` | `doc/bist_map.csv`, the BIST map by SRAM instance, traced from the final netlists (`make bist-map-fault` shows it failing) |
| `make model` | The Murphi models of the bank's ordering rules (needs Debian's `rumur`; outside CI) |
| `make signoff` | Every level to GDS (the two partitions side by side, at 8 and 6 threads, the top at 10, `flow/signoff.sh`), each level's timing ECO rounds, the whole `signoff` of each level, flat timing, the grid's own drop check and the gate-level checks; the stages that need most memory (the top's detailed route and ECO, a bank ECO round) take turns |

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
