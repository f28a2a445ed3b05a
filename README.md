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

The routed top level (its ECO variant after the fifth rebuild's further
ECO stages, `runs/rebuild-5-eco.rst`): the four banks and the front end in
the upper row with their interface edges on the bus spine, `u_bank1`
mirrored in the lower-left quarter, the hub at the inner corner and the
notch at the lower right. The picture shows the top's own cells; the
partitions are drawn as their outlines. The partitions' own placements are
in `doc/images/rc_bank_placed.png` and `doc/images/rc_front_placed.png`;
the bank signed off in the eighth rebuild is in
`doc/images/rc_bank_routed.png`.

## Status

Release 1.0 and the figures below come from the fifth rebuild's databases
with further ECO stages run again on them by hand (`runs/rebuild-5-eco.rst`;
scripts of commit 5bcfc04). The fifth rebuild itself was one `make
signoff` from a fresh clone with an empty `build/` at commit 8926e91
(`runs/rebuild-5.rst`); the stages after it were not a `make signoff`
from a clean checkout.

* `rc_front`: **SIGNOFF PASS**, and PASS under the release bars (`signoff
  run --release`, 28 passed): setup +7.0 ps, hold +3.8 ps, 2,465.3 um2,
  36.08 mW (run front-r5-eco-5). `make handoff-rc_front` wrote its 13
  views.
* `rc_bank`: **SIGNOFF PASS** (27 passed), and PASS under the release bars
  (28 passed), after two more ECO rounds and one clock gate swapped to its
  LVT flavour (run bank-r5-eco-4v): setup +0.9 ps at SS, hold +8.0 ps at
  FF, port skew 49.1 ps (limit 50), clock-pin slew 51.2 ps, no slew miss,
  drop 0.72% / 0.73%, 4,711.2 um2, 92.94 mW. The setup and port-skew
  margins are under 1 ps. `make handoff-rc_bank` wrote its 13 views.
* `elvas_rc` (the top): **not signed off**. Its whole run (run elvas_rc
  r5-eco-2), run again with the pending rows of commit 5669244, ends
  `SIGNOFF OPEN elvas_rc: 24 passed; open: ir, slack, clocks, electrical,
  goals`. Hold, `levels`, DRC, LVS and routing pass. Open: setup -100.3 ps
  at SS on 14 endpoints, all from `axi_rid[12]` through one ECO hold cell
  (HB4xp67) that drives 11.8 fF over a long wire (199.5 ps); 102 slew pins
  at SS (worst 0.884 ns, single-load nets across `u_bank1` whose split
  point lies on the partition); port skew 50.5 ps at SS against 50 (6 of
  940 port registers; TT and FF pass); the drop 5.77% (VDD) and 5.90%
  (VSS) by sign-off's solver against the top's 2.0% share, now a `tool:`
  row: the project's own check, with each partition's current drawn along
  its pins and sign-off's per-instance power from the workload, reads
  1.22% (VDD) and 1.27% (VSS) at the top's cells and 0.41 to 0.60% at the
  partitions, `GRID DROP PASS` (`runs/grid_drop.rst`). Flat timing fails:
  setup -100.3 ps at SS, hold -7.1, -4.1 and -8.1 ps at SS, TT and FF
  (registers of the top that take the banks' response data, which the
  top's own run reads as met), SRAM-pin slack 22.1 ps in and 17.1 ps out
  against 30, and `u_bank3`'s boundary offset -33.6 ps against 30.
* Gate-level checks on the final netlists pass: scan map, scan shift on
  every chain, reset checks on the RTL and the netlists, BIST with and
  without injected faults. `make handoff` wrote the 13 views of every
  level.

The sixth rebuild (`runs/rebuild-6.rst`) was a `make signoff` from a fresh
clone at 5669244, with 0999af6 and da6eed2 pulled in before any stage that
reads them. It did not finish:

* `rc_front` ended `SIGNOFF FAIL` (26 passed; failed: clocks): clock-pin
  slew 65.9 ps at TT on eight pins of one BUFx24 leaf, after its fifth
  ECO round had routed that leaf again as a neighbour of changed cells
  (run front-r6-eco-5). Two more rounds by hand with the ECO of e280b0c,
  which keeps the neighbours' clock wires, gave **SIGNOFF PASS rc_front:
  28 passed** (run front-r6-eco-7: setup +12.5 ps, hold +8.1 ps, port
  skew 35.5 ps, clock-pin slew 52.9 ps); those two rounds are not a `make
  signoff`.
* `rc_bank` read the fifth rebuild's routed timing to the tenth of a
  picosecond, then spent 1 h 35 min in its first ECO round, whose router
  held 2,687 violations that two reroutes did not clear; the command was
  stopped in the second round, at 293 violations, at 07:04 UTC.
* `elvas_rc` was stopped before its detailed route: under the memory lock,
  the bank's four rounds at about an hour each left no time for the top's
  ECO and whole run in the session.

The seventh rebuild (`runs/rebuild-7.rst`, from 65b7600) gave SIGNOFF
PASS for the front end (run front-r7-eco-4) and was lost with its machine
before the bank's third ECO round ended; it found that the ECO's own net
loads, written into the constraints, overrode the extraction in every
later round (fixed in 91c71d8), and gave the ECO a pi-model wire for the
nets it makes (f1e6d59).

The eighth rebuild (`runs/rebuild-8.rst`) is a `make signoff` from a
fresh clone of d947a24 on a new machine with an empty `build/`, started at
21:41:48 UTC on 2026-12-23, with c7ebbee, e15909a, ad13cc5 and 097b2f7
pulled in before the stages that read them (the record lists when). At the
time of writing (commit of this README):

* `rc_front`: **SIGNOFF PASS rc_front: 27 passed** after three ECO rounds
  (run front-r8-eco-3): setup +1.7 ps, hold +0.09 ps at FF, port skew
  35.8 ps, clock-pin slew 52.9 ps, drop 0.73% / 0.74%, 2,461.7 um2,
  36.02 mW. The setup and hold margins are under 2 ps.
* `rc_bank`: **SIGNOFF PASS rc_bank: 27 passed** after four ECO rounds
  (run bank-r8-eco-4): setup +2.5 ps, hold +4.2 ps at FF, port skew
  49.0 ps (limit 50), clock-pin slew 51.8 ps, no slew pin over, drop
  0.72% / 0.73%, 4,702.8 um2, 92.95 mW. Two ECO changes made it: a far
  load split off at the point off the SRAMs nearest halfway
  (`clkbuf_sram_1`, 169 um up an SRAM channel from its driver, over its
  slew limit in every run since the second rebuild) and a split for
  drivers that are not buffers (`hold8646`, driven by a flop 42 um away).
  The first two rounds' routes stopped on DRT-1231 and routed every net
  again; the third and fourth routed incrementally, clean.
* `elvas_rc`: routed with no violation (01:39 to 02:33; its route waits
  for the partitions' ECO rounds). On the partitions' ECO views, before
  its ECO, sign-off's timing reads setup -44.9 ps at SS on 73 endpoints
  (the fill broadcast's AXI read data), hold -16.4 ps at FF (83
  endpoints, far response stages into the gather's slots), 420 slew pins
  (worst 0.576 ns), and port skew within 50 ps (run elvas_rc r8-base).
  Its first ECO round, as placed on its own model, reads hold +8.0 ps and
  setup -79.4 ps (`u_fill_bcast.fill_valid[1]`): the 510 hold buffers on
  the fill broadcast's AXI inputs took the setup that its setup repair had
  won, the class that the plan's fill broadcast placement and clock must
  close, not an ECO. Routed (every net again, after DRT-1231), sign-off's
  timing reads setup -135.0 ps at SS on 32 endpoints (`axi_rid[12]` to
  `u_fill_bcast.fill_valid[1]`), hold -5.1 ps at FF, 60 slew pins (worst
  0.866 ns) and port skew within 50 ps (run elvas_rc r8-eco-1). Its second
  round, whole run, flat timing and gate-level checks did not end within
  the session. The top's figures of record stay release 1.0's.

Release 1.0 (`VERSION`, `doc/release_notes.rst`) went out from the fifth
rebuild's databases (first list above), with the top not signed off: its
setup, slew, port skew and drop miss (below), so Elvas-RC as a whole is not
signed off.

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
| Setup at SS, signed off | not negative | front end +7.0 ps; bank +0.9 ps; top -100.3 ps (14 endpoints, `axi_rid[12]` through an ECO hold cell on a long wire); eighth rebuild: front end +1.7 ps, bank +2.5 ps | front-r5-eco-5, bank-r5-eco-4v, elvas_rc r5-eco-2; front-r8-eco-3, bank-r8-eco-4 |
| Hold, signed off | not negative at SS, TT, FF | front end +3.8 ps; bank +8.0 ps; top +2.7 ps at FF (+12.3 at TT, +15.9 at SS); eighth rebuild: front end +0.09 ps, bank +4.2 ps at FF | front-r5-eco-5, bank-r5-eco-4v, elvas_rc r5-eco-2; front-r8-eco-3, bank-r8-eco-4 |
| Functional paths through SRAM pins | at least 30 ps | flat at SS: +22.1 ps into `u_front/u_mtag0` address, +17.1 ps out of `u_bank0/u_tag3` read data (estimates) | `make elvas_rc-flat` on elvas_rc r5-eco-2, bank-r5-eco-4v, front-r5-eco-5 |
| Utilization, bank / front end | 54% / 52% within two points, final | 55.6% / 51.5% (first rebuild) | `make rc_bank-check`, `make rc_front-check` |
| Clock pin slew at TT | at most 60 ps | front end and bank pass (bank 51.2 ps); top 48.0 ps | front-r5-eco-5, bank-r5-eco-4v, elvas_rc r5-eco-2 |
| Port skew | at most 50 ps | front end passes; bank 49.1 ps; top 50.5 ps at SS (6 of 940 port registers), 42.4 at TT, 37.8 at FF; eighth rebuild: front end 35.8 ps, bank 49.0 ps | front-r5-eco-5, bank-r5-eco-4v, elvas_rc r5-eco-2; front-r8-eco-3, bank-r8-eco-4 |
| Boundary clock offset at SS, flat | within 30 ps | banks -20.5 to -33.6 ps (`u_bank3` over), front end +10.7 ps; flat hold -7.1, -4.1 and -8.1 ps at SS, TT and FF; flat setup -100.3 ps at SS | `make elvas_rc-flat` on elvas_rc r5-eco-2, bank-r5-eco-4v, front-r5-eco-5 |
| Plain channels between partitions | at most 12 um | 10.78 to 10.82 um | `make elvas_rc-check` on place-13 |
| Scan chains | at most 300 flops, each in one partition and clock | 216 chains; bank 208 to 239, front end 243 to 256, top 2 to 275 | `make check-scan-map`, `doc/scan_map.csv` (fifth rebuild) |
| Placed cells, final | statement about 112,000 in all; plan bank 20,000, front end 20,000, top 30,000 (locked sizes) | bank 26,656, front end 16,765, top 52,916 own; 176,305 with four banks (standard cells besides fill, decap and taps) | `make cells` on bank-r5-eco-4v, front-r5-eco-5, elvas_rc r5-eco-2 |
| SLVT share | at most 28% of cells | bank 17.1%, top 10.2% at placement (place-13) | `make LEVEL-check` |
| Routing layers | partitions M6, top M7 | set in the flow, checked by `make LEVEL-check` | |
| Static IR drop | 3% per rail (2.0% top, 1.0% partition) | bank 0.72% / 0.73%, front end passes; top 5.77% (VDD) and 5.90% (VSS) by sign-off's solver (a `tool:` row); the own check with sign-off's workload power 1.22% (VDD) and 1.27% (VSS) at the top's cells, 0.41 to 0.60% at the partitions, PASS (estimates, typical SRAM power) | bank-r5-eco-4v, front-r5-eco-5, elvas_rc r5-eco-2, `make elvas_rc-grid-drop` on it |
| Coverage | 90% lines and branches | 100% of lines, 99.6% of branches | `signoff run --only coverage` at the top |
| Mutants | 85% of 30, 70% of 20 in control | top 90% and 100%; bank 93.3% and 100%; front end 96.7% and 90% | `signoff run --only mutants` |
| Scan shift through every chain, final netlists | passes | passes on all 216 chains, with the scan map matching the final netlists | `make checks` on bank-r5-eco-4v, front-r5-eco-5, elvas_rc r5-eco-2 |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the netlists | `make check-reset`, `make check-reset-netlist` |

Bench figures come from `signoff run signoff/elvas_rc.toml --only
lock,design,bench`. Latency, throughput and BIST counts rest on the SRAM
models' one-cycle reads, not on SRAM timing. The gate-level checks are
described in `runs/checks.rst`; they ran again on the final netlists
(bank-r5-eco-4v, front-r5-eco-5, top r5-eco-2) and passed: the scan map
matching them, the shift through all 216 chains, the reset checks and the
BIST with and without faults (`runs/rebuild-5-eco.rst`).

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
* The bank passes with small margins: +0.9 ps of setup and 49.1 ps of
  port skew in release 1.0, +2.5 ps and 49.0 ps in the eighth rebuild
  (bank-r8-eco-4); the front end's eighth-rebuild run has +1.7 ps of setup
  and +0.09 ps of hold. The bank's SRAM clock buffers still hang on
  distant tree nets (`flow/lib/clock_post.tcl`): the ECO now splits the
  long one (e15909a), but the tree is not fixed. The ECO does not read a
  port register's clock arrival as sign-off does (`fifo_tail[1]` at
  375.0 ps in the ECO's timer, 348.9 ps in sign-off's port-skew check), so
  port skew is not repaired by ECO.
* A locked limit misstates the requirement: the top's `die_area_um2` goal
  is 255,413 um2, while the outline frozen at RTL freeze is 664.308 x
  384.48 um, 255,413.14 um2, so the frozen outline fails it by 0.14 um2.
  It is a row of `signoff/pending`; the outline is not changed.
* `make signoff` has not completed from a clean checkout. In the eighth
  rebuild (`runs/rebuild-8.rst`) both partitions reached SIGNOFF PASS from
  a fresh clone (front end in 2 h 16 min, bank in 4 h 38 min, with
  commits pulled in on the way), and the top's ECO rounds, whole run and
  flat timing were still to come when the session's work was written up.
  The statement asks for about five hours; the bank's chain alone is
  4 h 38 min, of which its four ECO rounds take 2 h 51 min.
* DRT-1231. The bank's first two ECO routes stopped on it, at the scan
  enable pin of an unchanged wait-queue flop, in every rebuild. Run again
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
