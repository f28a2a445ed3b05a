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

![Placed top level](doc/images/elvas_rc_placed.png)

The placed top level (run elvas_rc place-8c): the four banks and the front
end in the upper row with their interface edges on the bus spine,
`u_bank1` mirrored in the lower-left quarter, the hub at the inner corner
and the notch at the lower right. The partitions' own placements are in
`doc/images/rc_bank_placed.png` and `doc/images/rc_front_placed.png`.

## Status

Not signed off. No level has given SIGNOFF PASS yet. The RTL, the
testbench, the bank's Murphi models, the constraints of every level and
mode, and the flow through placement of every level are in place. The
partitions have gone on through the clock tree and routing, and the front
end through a whole `signoff` run; the top stops at placement with setup
misses. The figures below come from the commit that carries this README,
unless a row names another run.

## Targets and results

Figures at placement use estimated wires and ideal clocks. Every figure that
rests on SRAM timing or power is an estimate, since the SRAMs have only a
typical view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 12 cycles | 11 | bench `+test=latency` |
| Sustained hits | at least 1,980 sectors per 1,000 cycles | 1,995 | bench `+test=workload` |
| BIST, 52 SRAMs at 1.0 GHz, per instance | at most 20,000 cycles | 2,587 | bench `+test=bist`, `+test=bist_fault` |
| Miss-heavy rate | (recorded) | 384 sectors per 1,000 cycles | bench `+test=miss_rate` |
| Setup at SS, 5% OCV, 30 ps, placed | worst slack no worse than -50 ps (this stage) | bank +4.7 ps, front end +6.4 ps, top -0.3 ps | bank-place-4, front-place-3, elvas_rc place-8c |
| Functional paths through SRAM pins | at least 30 ps | tag-to-address +155.5 ps at placement (estimate) | bank-place-3 |
| Utilization, bank / front end | 54% / 52% within two points, final | 50.8% / 47.9% at placement | bank-place-3, front-place-3 |
| Plain channels between partitions | at most 12 um | 10.78 to 10.82 um | `make elvas_rc-check` on place-2 |
| Scan chains | at most 300 flops | bank 237, front end 254; top 273 in a stitch trial | `make rc_bank-check`, `make rc_front-check` |
| SLVT share | at most 28% of cells | bank 17.2%, front end 1.7% at placement | bank-place-4, front-place-3 |
| Routing layers | partitions M6, top M7 | set in the flow, checked by `make LEVEL-check` | |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | not run at the top | |
| Coverage | 90% lines and branches | 1,266 of 1,266 lines, 467 of 469 branches | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (seeds 2 and 3: 29 and 28 of 30) | `signoff run --only mutants`, seed 1 |

Bench figures come from `signoff run signoff/elvas_rc.toml --only
lock,design,bench`. Latency, throughput and BIST counts rest on the SRAM
models' one-cycle reads, not on SRAM timing.

## What is open

* Top timing at placement is met within the trial target (-0.3 ps at a
  ``u_bank3`` scan output, run elvas_rc place-8c); the read ready now leaves
  from a register of its own next to the AXI pins. The same run lists slew
  misses on repair buffers (worst 447.9 ps against 320 ps), left to the
  repair after the clock tree.
* The spine is 71 um, from a widest cut of 1,806 nets, where the plan
  estimated 1,000 nets and 40 um (Elvas-RC design plan, section Top
  floorplan).
* The top's own logic is about 45,000 placed cells against the planned
  12,000, most of it the gather's response buffers (runs record Cell
  counts at first synthesis). The front end is 14,981 cells against
  20,000. Nothing was added or cut to change either.
* No GDS of any level yet. The front end has been through a whole
  `signoff` run with these misses (`signoff/pending`): static drop 1.31%
  against its 1.0% share (an estimate on the SRAMs' typical power), clock
  pin slew 76.5 ps against 60 ps at 43 gated leaves, 45 slew misses at SS,
  and 17 of 30 mutants caught at the partition level. The bank's whole run
  missed setup by 59.1 ps at SS (51 endpoints, the wait queue's head select
  into the response register), hold by 25.5 ps at FF (9 scan endpoints),
  port skew (59.2 against 50 ps), clock slew (191.3 against 60 ps at 13
  pins), 49 slew limits, a static drop of 2.13% against its 1.0% share (an
  estimate) and 11 of 30 mutants at the partition level. The final
  utilization is 57.6% in the bank and 55.0% in the front end against 54%
  and 52%: the trees and hold buffers added 13 to 15% of cell area where the
  outlines allowed 6%.
* Not run yet: the top's clock tree, routing and drop; flat timing across
  the levels; the scan shift simulation through every chain; the
  four-state reset check; the at-speed BIST run on the netlist; `make
  signoff` from a clean checkout.
* The partitions' `[[macro]]` entries at the top carry no views yet, so the
  top's early check cannot judge paths through them.
* `sdc` of the top is checked only by `signoff run --early`, which judges
  no slack.

## Using the repository

The test command, which `.ci/run` calls after installing what it needs:

    make ci

It runs `signoff run --only lock,design,bench` on every level with mutants
at the top, places the bank and holds it to its floorplan and scan targets
(`make rc_bank-check`), and runs `signoff run --early` on every level.

Other targets:

| Command | What it does |
|---|---|
| `make LEVEL-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish` | One stage of a level (`rc_bank`, `rc_front`, `elvas_rc`), each saving its database under `build/LEVEL/` |
| `make LEVEL-report`, `make LEVEL-image` | Timing at placement with the functional constraints, and a layout picture |
| `make LEVEL-check` | Floorplan and scan targets of a placed partition |
| `make model` | The Murphi models of the bank's ordering rules (needs Debian's `rumur`; outside CI) |
| `make signoff` | Every level to GDS, then the whole `signoff` of each level |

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
