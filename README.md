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

The placed top level (run elvas_rc place-12, final outlines): the four banks and the front
end in the upper row with their interface edges on the bus spine,
`u_bank1` mirrored in the lower-left quarter, the hub at the inner corner
and the notch at the lower right. The partitions' own placements are in
`doc/images/rc_bank_placed.png` and `doc/images/rc_front_placed.png`.

## Status

Not signed off. No level has given SIGNOFF PASS. Both partitions are
routed to GDS and their whole `signoff` runs end OPEN: every miss is a row
of `signoff/pending`. The top is placed, its clock tree built and balanced
against the partitions, and routed to GDS, and its sign-off runs are
described under What is open, with their misses in `signoff/pending`. The
figures below come from the commit that carries this README, unless a row
names another run.

The RTL is frozen at commit 0bfaf38: later changes need a reason from a
report, a review or a failing test. The measured outlines are in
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
| Setup at SS, signed off | not negative | bank -37.5 ps between registers and -80.7 ps to `scan_out[12]`; front end +6.7 ps between registers and -36.7 ps to `scan_out[10]`; top -149.9 ps (165 endpoints) and -45.2 ps to `scan_out[96]` | partitions' whole sign-off runs, top `signoff-timing2` |
| Hold at FF, signed off | not negative | bank -15.6 ps (2 endpoints), front end +0.8 ps, top -57.8 ps (2,188 endpoints) | partitions' whole sign-off runs, top `signoff-timing2` |
| Functional paths through SRAM pins | at least 30 ps | tag-to-address +155.5 ps at placement (estimate) | bank-place-3 |
| Utilization, bank / front end | 54% / 52% within two points, final | 55.6% / 51.5% | `make rc_bank-check`, `make rc_front-check` on the final databases |
| Clock pin slew at TT | at most 60 ps | bank 59.4 ps, front end 46.6 ps, top 127.7 ps (15 pins) | partitions' whole sign-off runs, top `signoff-timing2` |
| Port skew | at most 50 ps | bank 110.8 ps, front end 73.0 ps, top 120.5 ps | partitions' whole sign-off runs, top `signoff-timing2` |
| Plain channels between partitions | at most 12 um | 10.78 to 10.82 um | `make elvas_rc-check` on place-12 |
| Scan chains | at most 300 flops, each in one partition and clock | 216 chains; bank 237, front end 254, top 273 | `make check-scan`, `doc/scan_map.csv` |
| SLVT share | at most 28% of cells | bank 17.1%, top 10.1% at placement | `make LEVEL-check` |
| Routing layers | partitions M6, top M7 | set in the flow, checked by `make LEVEL-check` | |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | bank 0.73%, front end 0.74%, top 11.2% (VDD) and 25.1% (VSS) (estimates, typical SRAM power) | partitions' whole sign-off runs, top `signoff-ir` |
| Coverage | 90% lines and branches | 100% of lines, 99.6% of branches | `signoff run --only coverage` at the top |
| Mutants | 85% of 30, 70% of 20 in control | top 90% and 100%; bank 93.3% and 100%; front end 96.7% and 90% | `signoff run --only mutants` |
| Scan shift through every chain, final netlists | passes | passes on all 216 chains | `make check-scan` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the netlists | `make check-reset`, `make check-reset-netlist` |

Bench figures come from `signoff run signoff/elvas_rc.toml --only
lock,design,bench`. Latency, throughput and BIST counts rest on the SRAM
models' one-cycle reads, not on SRAM timing. The gate-level checks are
described in `runs/checks.rst`; they ran again on every level's final
netlist (the top's from run elvas_rc route-1) and passed: the scan map
traced anew, the shift through all 216 chains, the reset check and the
BIST with and without faults.

## What is open

* The top is routed with no router violation and has a GDS with the
  partitions merged (run elvas_rc route-1). Its sign-off timing on the
  extracted layout, by the partitions' views (run `signoff-timing2`), misses
  setup by 149.9 ps at SS (165 endpoints, the fill broadcast into the
  banks), scan outputs by 45.2 ps, hold by 37.6, 47.7 and 57.8 ps at SS, TT
  and FF (2,188 endpoints at FF, the bank responses into the gather), and
  has 1,753 slew misses at SS (worst 1.93 ns on the scan enable of the fill
  stage's cloned clock gates), port skew of 120.5 ps and 15 clock pins over
  60 ps. Repair after global routing was skipped because its hold pass did
  not converge, and no ECO has been run on the routed top. Thirteen AXI
  outputs (`axi_arburst`, `axi_arlen`, `axi_arsize`) are unconstrained: they
  are constants inside the front end, whose view has no arc for them.
  The whole top run on the final layout (`build/elvas_rc/signoff-full`)
  passed lock, size, design, structure, placement, crossings, equiv, grid,
  bench, coverage, macros, gatesim, power, rtl, mutants, lvs, routing,
  drc and goals.
  Its timing checks stopped on a shift constraints file that was being
  edited, so they were run again apart (`signoff-timing2`, the figures
  above); its drop was run apart (`signoff-ir`) once the feed points sat on
  the real M9 straps, and reads 11.2% on VDD and 25.1% on VSS against the
  top's 2.0% share. The worst VSS nodes lie in the rows between `u_bank1` and
  the spine, which no strap seems to reach; the grid has not been changed.
  The whole run's DRC passed (55 minutes in all for the run) and its
  levels check is open, since both partitions' runs end OPEN. Its record
  check could not run: `runs/signoff.csv` has no top row yet, since the
  run's timing figures are incomplete. Its verdict is FAIL.
* Flat timing (`make elvas_rc-flat`) runs but is not yet usable: `sta`
  stops with a segmentation fault after the SRAM query at every corner, and
  the port budgets it reads do not carry the registers' mean clock arrival,
  so its port paths read up to -684 ps where sign-off reads -150 ps. Its
  SRAM-pin slack and the 30 ps boundary check therefore have no figure.
* The partitions' remaining misses, each a row of `signoff/pending`: the
  bank's head select into its response register (-37.5 ps, 13 endpoints)
  and two scan outputs (-80.7 ps at SS), two hold endpoints at FF
  (-15.6 ps), port skew in both partitions (110.8 and 73.0 ps) where the
  clock-net split delays scan chain ends and frame-table registers, and 13
  slew misses in the bank's gated trees. The front end's utilization is
  half a point under its target band's middle (51.5% against 52%).
* The top's size: about 45,500 placed cells against the locked 24,000 (the
  statement of work plans about 12,000), most of them the gather's
  response buffers (runs record Cell counts at first synthesis). Its
  synthesized netlist passes the size check (36,970 cells). Nothing was
  added or cut to change it.
* The spine is 71 um, from a widest cut of 1,806 nets, where the plan
  estimated 1,000 nets and 40 um (Elvas-RC design plan, section Top
  floorplan).
* Functional slack through SRAM pins has a figure only at placement
  (+155.5 ps into the bank's data SRAMs' address); inside the partitions it
  is part of their sign-off slack, which misses only on the paths named
  above.
* The gate-level checks are zero-delay. Scan capture is not simulated.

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
| `make checks` | The gate-level checks: scan shift through every chain, four-state reset check, at-speed BIST on the netlists (`make check-scan-fault`, `check-reset-fault`, `check-bist-fault` show each failing on a planted fault) |
| `make elvas_rc-flat` | Flat timing of the top with the partitions' netlists and every copy's parasitics, per corner, with the SRAM-pin slack and the boundary clock offsets (`make elvas_rc-flat-fault` shows it failing) |
| `make elvas_rc-grid-drop` | The top grid's static drop with each partition's current drawn along its supply pins, standing in for sign-off's drop at the partitions (`make elvas_rc-grid-drop-fault` shows it failing) |
| `make elvas_rc-eco` | Timing ECO on the routed top (repair on the final report's extraction, incremental routing, final report and GDS of the `eco` variant) |
| `make model` | The Murphi models of the bank's ordering rules (needs Debian's `rumur`; outside CI) |
| `make signoff` | Every level to GDS, the whole `signoff` of each level, flat timing and the gate-level checks |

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
