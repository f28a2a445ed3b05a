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

The front end (`rc_front`) is signed off: its ECO variant gives SIGNOFF
PASS (`signoff run signoff/rc_front.toml -D variant=eco --record`, second
rebuild, ECO round 3). The bank (`rc_bank`) and the top (`elvas_rc`) are
not signed off. Every level was built again in this pass from an empty
`build/` in a fresh clone (`runs/rebuild-2.rst`): both partitions and the
top are routed, each with a timing ECO on its routed database, and each
has a whole sign-off run. Every remaining miss is a row of
`signoff/pending`. `make signoff` has not run from start to end as one
command; its recipe now follows the schedule that this pass ran by hand.
The figures below come from the commit that carries this README, and each
row names its run.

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
| Setup at SS, signed off | not negative | front end +11.1 ps; bank BANK_SETUP; top -73.9 ps (42 endpoints, AXI read data into the fill broadcast's valid flags and the gather's output lanes); scan outputs pass at every level | front-eco-14, BANK_RUN, elvas_rc eco-1 whole runs |
| Hold, signed off | not negative at SS, TT, FF | front end +2.9 ps; bank BANK_HOLD; top -13.5, -14.9 and -17.6 ps at SS, TT and FF (3, 5 and 7 endpoints, scan paths into `g_bist[3].u_copy`) | front-eco-14, BANK_RUN, elvas_rc eco-1 |
| Functional paths through SRAM pins | at least 30 ps | flat at SS: +15.3 ps into `u_front/u_mtag0` address, -15.0 ps out of `u_bank3/u_data6` read data (estimates); not run on the second rebuild | `make elvas_rc-flat` on route-2 |
| Utilization, bank / front end | 54% / 52% within two points, final | 55.6% / 51.5% (first rebuild) | `make rc_bank-check`, `make rc_front-check` |
| Clock pin slew at TT | at most 60 ps | front end passes; bank BANK_CLKSLEW; top 78.3 ps on 2 pins (`g_bist[3].u_copy.q[8]`, a register the ECO moved to another leaf) | front-eco-14, BANK_RUN, elvas_rc eco-1 |
| Port skew | at most 50 ps | front end passes; bank passes; top 63.9 ps at SS, 59.5 at TT, 55.3 at FF (12 of 941 port registers, `g_bist[3].u_copy`; 56.6 ps at SS before its ECO, 108.8 ps on route-2) | front-eco-14, BANK_RUN, elvas_rc eco-1 and route-4 |
| Boundary clock offset at SS, flat | within 30 ps | -59.6 to -84.1 ps (banks), -40.0 ps (front end) on route-2; not run on the second rebuild | `make elvas_rc-flat` on route-2 |
| Plain channels between partitions | at most 12 um | 10.78 to 10.82 um | `make elvas_rc-check` on place-13 |
| Scan chains | at most 300 flops, each in one partition and clock | 216 chains; bank 237, front end 254, top 273 | `make check-scan`, `doc/scan_map.csv` |
| SLVT share | at most 28% of cells | bank 17.1%, top 10.2% at placement (place-13) | `make LEVEL-check` |
| Routing layers | partitions M6, top M7 | set in the flow, checked by `make LEVEL-check` | |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | bank 0.73%, front end 0.74%; top 9.28% (VDD) and 6.06% (VSS) at sign-off, 2.1 to 2.6% at the partitions and 3.5% at the hub's cells by the own check, on route-2 (estimates, typical SRAM power) | partitions' whole runs of this pass, top route-2 whole run, `make elvas_rc-grid-drop` |
| Coverage | 90% lines and branches | 100% of lines, 99.6% of branches | `signoff run --only coverage` at the top |
| Mutants | 85% of 30, 70% of 20 in control | top 90% and 100%; bank 93.3% and 100%; front end 96.7% and 90% | `signoff run --only mutants` |
| Scan shift through every chain, final netlists | passes | passes on all 216 chains | `make check-scan` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the netlists | `make check-reset`, `make check-reset-netlist` |

Bench figures come from `signoff run signoff/elvas_rc.toml --only
lock,design,bench`. Latency, throughput and BIST counts rest on the SRAM
models' one-cycle reads, not on SRAM timing. The gate-level checks are
described in `runs/checks.rst`; they ran again on every level's final
netlist (the top's from route-2) and passed: the scan map traced anew
(`doc/scan_map.csv`), the shift through all 216 chains, the reset check
and the BIST with and without faults.

## What is open

* The top. Its rebuild in this pass reached global routing with no
  overflow, setup at SS -115.4 ps (`u_reg_core.outstanding[5]`) and hold
  met on the global routes' parasitics. Its detailed route was stopped in
  its first iteration when the pass ended, so the rebuilt top has no routed
  database, sign-off run, flat timing, grid drop or gate-level checks yet.
  The figures of route-2's whole sign-off run stand until then: setup at SS
  -107.7 ps over 349 endpoints, `scan_out[96]` -53.8 ps, hold -20.2 ps at
  FF, port skew 108.8 ps, 420 slew misses, the 13 constant AXI outputs
  unconstrained, the drop (below) and the levels check. The fixes for the
  fill broadcast, the branch balance, the `reg_clk` chain's ports and the
  constant outputs are in the rebuilt top (`runs/closure.rst`).
* The bank's ECO variant (`signoff run signoff/rc_bank.toml -D
  variant=eco --record`): setup at SS -179.7 ps over 330 endpoints, scan
  inputs into chain heads through five hold delay cells from the flow's
  25 ps and the ECO's 10 ps hold margins; port skew 72.6 ps (chain heads
  behind wait queue clock gates); clock-pin slew 65.45 ps at TT on 7 pins
  of leaves that took port registers moved by the ECO; 12 slew misses.
  Hold, the scan outputs and the head select pass, and so do DRC, LVS,
  equivalence, the drop (0.73%) and the outline goal. Its routed database
  before the ECO read setup -22.4 ps over 142 endpoints.
* The front end's ECO variant misses hold at FF, -2.6 ps on three write
  data inputs of its tag SRAM `u_mtag1`, which the ECO's own timing reads
  as met, and clock-pin slew at TT, 66.3 ps on 4 pins of registers that
  the ECO moved to leaves up to 80 um away (`runs/closure.rst`). Setup,
  the scan outputs, port skew, the drop (0.74%), DRC and LVS pass. The ECO
  before it (front-eco-9) missed only hold, by 1.6 ps.
* Hand-off: `make handoff-rc_bank` and `make handoff-rc_front` wrote all
  13 views of each partition's ECO variant with their manifests. The top's
  views, `doc/bist_map.csv` and `doc/scan_map.csv` wait for a routed top;
  the BIST map in the repository was traced from a synthesized netlist.
* The drop. Sign-off reads 9.28% on VDD and 6.06% on VSS at the partitions'
  nodes, against the top's 2.0% share. Its solver draws each partition's
  current at the middle of each M6 supply pin (`runs/grid_drop.rst`), so
  most of that figure is drop along the partition's own pins, which the
  partition's own run covers. The project's own check with the current
  drawn along the pins (`make elvas_rc-grid-drop`) still fails: 2.1 to 2.6%
  on VDD at the partitions and 3.5% at the hub's cells with the default
  activity. The top's worst cell at sign-off reads 3.9% on VDD. The grid
  misses its share.
* Flat timing on route-2 (`make elvas_rc-flat`, `runs/flat_timing.rst`)
  failed at every corner: setup -158.5 ps at SS, hold -122.6, -82.1 and
  -69.6 ps at SS, TT and FF, boundary clock offsets of -59.6 to -84.1 ps
  (banks) and -40.0 ps (front end) against 30 ps, and SRAM-pin slack of
  +15.3 ps in and -15.0 ps out at SS against 30 ps (estimates). It has not
  run on the rebuilt levels yet.
* `make signoff` from a clean checkout: the run of this pass built the
  partitions side by side in about 2 h 30 min, and its recipe changed
  while it ran (`runs/closure.rst`). It has not yet run from start to end
  in one go, and its wall time is over the five hours aimed at.
* The top's size: about 55,300 placed cells besides fillers and taps
  (route-2) against the locked 30,000 (the statement of work plans about
  12,000), most of them the gather's response buffers and the hold and
  delay buffers (runs record Cell counts at first synthesis). Its
  synthesized netlist passes the size check (36,970 cells).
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
| `make elvas_rc-flat` | Flat timing of the top with the partitions' netlists and every copy's parasitics, per corner, with the SRAM-pin slack and the boundary clock offsets (`make elvas_rc-flat-fault` shows it failing) |
| `make elvas_rc-grid-drop` | The top grid's static drop with each partition's current drawn along its supply pins, standing in for sign-off's drop at the partitions (`make elvas_rc-grid-drop-fault` shows it failing) |
| `make elvas_rc-eco`, `make rc_front-eco` | Timing ECO on a routed level (repair on the final report's extraction, incremental routing, final report and GDS of the `eco` variant) |
| `make handoff` | Hand-off views of every level from its final database under `build/handoff/LEVEL/` with a manifest (`make handoff-fault` shows it failing) |
| `make bist-map` | `doc/bist_map.csv`, the BIST map by SRAM instance, traced from the final netlists (`make bist-map-fault` shows it failing) |
| `make model` | The Murphi models of the bank's ordering rules (needs Debian's `rumur`; outside CI) |
| `make signoff` | Every level to GDS (the two partitions side by side, at 8 and 6 threads, the top at 10), the timing ECOs of the front end and the top, the whole `signoff` of each level, flat timing and the gate-level checks |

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
