Ninth rebuild: the fill beat, response credit and collar select repairs
=======================================================================

The RTL and constraints changed at every level: the bank's fill table drops
a beat for a sector that has already arrived, the response credits cover
each bank's credit loop, and the BIST collar select is timed as a two-cycle
path instead of being held by case analysis. Every level is therefore laid
out again. The machine was replaced since the eighth rebuild, so ``make
signoff`` ran in a fresh clone with an empty ``build/`` (a link to an empty
folder under ``/var/cache``).

First start: the floorplan's SDC could not be read back
-------------------------------------------------------

The first start (commit 5299ae5, 16:11 UTC on 2026-12-24) stopped both
partitions at macro placement, 3 minutes in::

  [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
  Error: 2_1_floorplan.sdc, 3164 STA-0562

The flow's constraints named the collar select's two-cycle path from the
register that captures ``bist_mode``. The scan swap after the floorplan
replaces every flip-flop by a new instance of the same name, so the
exception was left with no startpoint, and the SDC that the floorplan
writes held ``set_multicycle_path -setup -from`` with nothing after
``-from``. Commit f5c9f30 names the path by the register's output net,
which the swap keeps (``-through [get_nets {_00126_}]`` in the bank's
written SDC). A floorplan of the bank alone then passed macro placement and
the grid.

Response credits: five, then six
--------------------------------

The second start (f5c9f30, 16:26) ran with five response credits per bank.
A review of the changed plan then found a stream that five credits do not
carry: when an odd sector of another bank lies ahead, each two-sector beat
of a far bank leaves over two output beats, its slot is held a cycle longer
and the credit loop is six cycles. The bench's new straddled far-bank
stream read 84.5% two-sector cycles on five credits (BENCH FAIL) and 100.0%
on six. The run was stopped at 16:34, and the third start took commit
7fb7863 (six credits, the top's ``clk`` scan chains 54 to 60).

==========================  =====================  =====================
Top's synthesis             Five credits           Six credits
==========================  =====================  =====================
Flip-flops                  15,505                 17,589
``synth_cells``             42,920                 48,970
Size check (limit 45,000)   PASS                   FAIL, 45,208
==========================  =====================  =====================

The size check counts cells besides buffers and ties, against 1.5 times the
planned 30,000. The miss is a row of ``signoff/pending``.

Third start
-----------

``make signoff`` at 16:35:43 UTC in a fresh clone of 7fb7863.
Commits pulled into the clone while it ran, each before any stage that
reads what it changes:

=========  ========  ===============================================  ==========================================
Commit     Pulled    Change                                           First stage that read it
=========  ========  ===============================================  ==========================================
a519542    18:30:58  Bench cases (second beats in every fill table    The front end's sign-off run (18:38)
                     row, wait-queue drains), documents, an RTL
                     comment
f01d2a7    19:06:42  The collar select assertion armed at the first   The front end's second sign-off run
                     reset (simulation only)                          (19:06, by hand); the bank's sign-off run
=========  ========  ===============================================  ==========================================

Front end
---------

Routed at 17:05 (30 min). Sign-off's timing of the routed database read
setup -16.0 ps and hold +7.1 ps. Four ECO rounds; the timing run before a
fifth met timing (18:31). Its whole run (``--record``, 4 threads, 18:38 to
19:03)::

  SIGNOFF FAIL rc_front (not signed off): 26 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every gate-level run failed at the first edge, from every start::

  [1000] %Error: rc_bank.sv:253: Assertion failed in elvas_rc_tb.dut.u_bank1: SRAM enabled in the cycle after the collar select changed

The front end's gate-level runs simulate the banks from their RTL, with the
collar select assertion, and start from arbitrary register contents (three
random starts and all ones), so the select and the enables took arbitrary
values before the first reset had acted. The RTL runs start from one fixed
draw, in which the check held. Commit f01d2a7 arms the assertion at the
first reset; it is outside synthesis, so no netlist changes.

Every other check passed: setup +1.05 ps at SS, hold +8.04 ps at FF, port
skew 48.6 ps, clock-pin slew 50.0 ps at TT, drop 0.74%, cell area
2,489.7 um2, 14,627 synthesized cells, 36.02 mW (run front-r9-eco-4).

The whole run again on the same database with f01d2a7, by hand (19:06 to
19:32, 4 threads, ``--record``)::

  SIGNOFF PASS rc_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the same figures; gatesim passed 24 of 24. The setup margin is about
1 ps and the port skew margin 1.4 ps.

Bank
----

Routed at 17:38 (63 min). The first ECO round's route stopped on DRT-1231
again, this time at a scan input of the wait queue's response register::

  [ERROR DRT-1231] Pin u_wait_queue.rsp_data\[431\]$_DFF_P_/SI does not have access point

and every net was routed again in the reroute stage. Sign-off's timing of
that round read setup -113.2 ps at SS (``u_wait_queue.pair_select[6]`` to
``u_wait_queue.rsp_data[381]``, 29 endpoints), hold -6.2 ps at FF and 13
slew pins at SS; the eighth rebuild's first round read -94.6 ps after the
same kind of reroute. The second round (18:38 to 19:30) left setup at
-20.3 ps on one endpoint (``lk_set[2]`` to ``u_tag3.u_ram/addr_in[2]``),
hold met and 3 slew pins at SS (worst 0.328 ns against 0.32). The third
round routed incrementally, clean (no DRT-1231), and left setup -11.6 ps on
three endpoints (``lk_set[4]`` to ``u_tag0.u_ram/addr_in[4]``). The fourth
routed 23 nets and its timing run (the clock-gate flavour stage's, 20:25)
reads setup +5.4 ps, hold +8.6 ps, no slew pin over, and port skew 69.0 ps
at SS against 50::

  fail port_skew/func/SS/clk: 0.068971 ns (at most 0.05), u_wait_queue.rsp_data[44]$_DFF_P_/CLK at 0.4604, mean 0.3914; 59 of 1107 port registers over

The routed bank read 67.6 ps before its first round, so the skew comes from
the clock tree as built for this RTL, not from the ECO rounds; the eighth
rebuild's bank read 49.0 ps. The registers over are the wait queue's
response register, behind its clock gate, whose enable now takes the
arriving response credit. The cause in the tree was not read. It is a row
of ``signoff/pending``.

Top
---

The top's stages to global routing started at 17:39 on the partitions'
routed views. After the clock tree its repair left setup at -261.5 ps on
the flow's own timing, at ``u_front/mfill_data[111]``: the fill broadcast's
AXI inputs, the class of path that the eighth rebuild's ECO rounds could
not close either. Global routing ended with no overflow on any layer
(2,052,680 um of wire, 69,465 nets) and the repair after it at setup
-113.5 ps on the same endpoint (TNS -7.9 ns on the flow's own timing) and
hold +10.0 ps. The top's detailed route waits for the bank's ECO rounds.

The armed assertion still fails on a bad input: with the controller of
551f2ef, which sets ``bist_mode`` and ``bist_ce`` at one edge, it stops the
``bist``, ``bist_fault`` and ``reset_core`` runs (``rc_front.sv:197``).

The bank's whole run (``--record``, 4 threads, 20:32 to 21:13), with the
pending list of the clone's commit, which did not yet hold the skew row::

  SIGNOFF FAIL rc_bank (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

setup +5.4 ps at SS, hold +8.6 ps at FF, port skew 69.0 ps at SS (the only
miss), clock-pin slew 48.9 ps at TT, drop 0.73%, cell area 4,676.5 um2,
21,580 synthesized cells, 92.88 mW; gatesim (24 of 24), equivalence, DRC,
LVS and mutants passed (run bank-r9-eco-4). The bank's chain took 4 h 37
min.

Continued: the bank's port skew and the top's route
----------------------------------------------------

The session that began at 21:44 UTC found the machine and ``build/`` as the
last one left them, with every run stopped. The top's global route had
stopped in its repair: its route target at 20:16 had run the top's
synthesis and every stage after it again, since commit f01d2a7, pulled at
19:06, changed RTL files that the top's synthesis reads, and the session
ended before the route. The clone took commits bca742a and 3422702 (the
bank's port skew step, below), which change no file that the top's stages
read.

Top: global and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make elvas_rc-route`` in the clone from 21:57 (10 threads): global route
again from the clock-tree database, then the detailed route from 22:18.
The detailed route was stopped (SIGSTOP) from 22:28 to 23:08 while the
bank's reroute stage ran beside it, since the two together (the top's route
at 28 GB then, 37 GB at its peak; the bank's up to 14 GB) would not fit in
the machine's 47 GB.

The detailed route ended at 00:05 with no violation (1 h 47 min with the
stop, 39.5 GB at its peak; 1,895,786 um of wire), and the fill, final report
and GDS followed by 00:18 (``flow/elvas_rc`` finish stage on the
partitions' base GDS). The routed top is drawn in
``doc/images/elvas_rc_routed.png``. No ECO round of the top ran in this
session: its first round alone took about 1 h 15 min in the eighth rebuild,
and a round, its timing run and the whole run after it could not all end
within the session; the top's whole run below is on its routed database
(variant base).

Bank: the cause of the port skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off measures each register's clock arrival midway between its early
and late latency, and holds each of the 1,107 registers on port paths
within 50 ps of the mean arrival of all 6,628 registers (391.4 ps at SS).
Its timing run of the fourth round's database (the tables of
``timing/func/SS/sta.tsv``) reads:

* late: ``u_wait_queue.rsp_data[44]`` at 460.4 ps (+69.0 ps) and
  ``rsp_data[59]`` at 433.6 ps (+42.2 ps). Both belong to the wait queue's
  gated response register, whose leaves lie along the lower edge; the two
  were placed 82 and 95 um left of their leaf (``clkbuf_leaf_3`` of
  ``u_wait_queue.rsp_clk``), and the repair after the tree reached them
  through a BUFx6f and a BUFx2 wire buffer (``max_length6833``,
  ``wire6832``), and ``rsp_data[44]`` through the clock split's
  ``clkbuf_split_0`` as well.
* early: 58 port registers at 332.6 to 341.4 ps (50.0 to 58.8 ps before
  the mean), the request FIFO, the lookup stage and the fill table's
  inputs on the leaves of the lower right corner (``clkbuf_leaf_19`` to
  ``_23``, ``_26``, ``_27`` of ``clk_regs``), close to the tree's root; every
  leaf within 40 um of them arrives at 345 to 351 ps.

The flow's own port-clock step (``flow/lib/eco_port_clocks.tcl``, off for
the bank) leaves gated registers alone and moves ungated ones only onto a
later leaf nearby, which the lower right corner does not have; it also
takes the late latency alone, 24 to 34 ps after sign-off's figure for these
registers.

Bank: port skew step, first run (round 5a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit bca742a adds ``flow/lib/eco_port_skew.tcl`` to the bank's ECO
(``ECO_PORT_SKEW = 1``): each register's arrival as sign-off's SDC helper
measures it; a port register more than 35 ps late moves to the leaf behind
the same clock gate within 60 um that brings it nearest the mean; the port
registers more than 40 ps early on each clock net take one clock buffer in
front of them where their own paths keep their setup. On the fourth round's
database with its whole run's parasitics, read by hand in OpenROAD with the
functional SDC, the step moved ``rsp_data[44]`` and ``rsp_data[59]`` to
``clknet_leaf_1_u_wait_queue.rsp_clk`` and buffered the early registers of
28 leaves; their paths keep at least 66.5 ps of setup at SS before the
buffer's delay.

A fifth ECO round ran from 22:04 on the fourth round's database after its
clock-gate flavours, with the parasitics of its whole run (bank-r9-eco-4s)
in place of a new timing-only run of the same database. Under the ECO's
constraints (the flow's, with ``scan_en`` and ``test_mode`` free) every
register counted as a port register, and the step moved 305 of the wait
queue's entry registers and buffered 74 groups; 1,784 nets were to be
routed again. The route stopped on DRT-1231 at
``u_wait_queue.rsp_data[431]/SI`` again, and the reroute stage routed every
net (22:25 to 23:08). The clock-gate flavour stage's timing run of that
database::

  fail hold/func/FF: -0.027414 ns, u_wait_queue.g_entry[1].data_q[93]$_DFF_P_/QN to
    u_wait_queue.g_entry[1].data_q[82]$_DFF_P_/SI; 15 of 14537 endpoints miss
  fail slew/func/TT: 187.22 ps (at most 60), u_wait_queue.g_entry[8].data_q[222]$_DFF_P_/CLK; 219 of 6628 pins over
  fail pending/port_skew/*/SS/clk: nothing fails under the pending row rc_bank:clocks:port_skew/*/SS/clk: remove the row

Port skew passed and setup read +4.1 ps, but the moved entry registers hung
on leaves up to 60 um away read clock slews to 187.2 ps at TT and missed
hold in their scan chains. The run was stopped before its sign-off run and
the database was set back to the fourth round's.

Bank: port skew step, second run (round 5b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 3422702 holds ``scan_en`` and ``test_mode`` low while the step
counts the port registers, as sign-off's modes do: with ``test_mode`` free
the SRAM bypass reaches the entry registers from the bank's inputs, and
with ``scan_en`` free every register is on a path from ``scan_in``. Counted
so the step takes sign-off's 1,107 (checked by hand in OpenROAD on the
fourth round's database with the flow's SDC: 6,628 without the hold, 1,107
with it). The round ran again from 23:25 on the fourth round's database:
the two late registers moved, 28 groups buffered, 72 new or changed nets,
setup +4.4 ps and hold +8.1 ps on the ECO's own timing, 261 nets to route
again. Its route waited (SIGSTOP at 23:27) until the top's detailed route
had ended.

The route resumed at 00:05 and ended at 00:22 with no violation and no
DRT-1231. The clock-gate flavour stage's timing run of that database
(00:23)::

  fail pending/port_skew/*/SS/clk: nothing fails under the pending row rc_bank:clocks:port_skew/*/SS/clk: remove the row
  figures: setup_slack_ns=0.002931 hold_slack_ns=0.002624 port_skew_ns=0.04256 clock_slew_ps=48.879

every slack, slew and clock item passed (run bank-r9-eco-5): setup +2.9 ps
at SS, hold +2.6 ps at FF, port skew 42.6 ps. Commit 3c1c7c4 took the
pending row out. The stage then gave ``u_fill_gate.u_icg`` the L flavour
(its enable at +3.0 ps), and the views of the ECO variant followed.

The bank's whole run (``--record``, 4 threads, 00:35 to 01:03)::

  SIGNOFF PASS rc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

setup +12.2 ps at SS, hold +2.6 ps at FF, port skew 42.2 ps, clock-pin slew
48.9 ps at TT, drop 0.73%, cell area 4,684.5 um2, 21,580 synthesized cells,
93.09 mW; gatesim (24 of 24), equivalence, DRC, LVS, coverage, bench and
mutants passed (run bank-r9-eco-5s). The run's mutants note one survivor
(4, the fill table row gate's clock inverted), which the bank's bench does
not catch.

Gate-level checks
~~~~~~~~~~~~~~~~~

On the final netlists (bank after round 5b, the front end of
front-r9-eco-4b, the routed top, variant base), in the clone from 00:39:
``make check-scan-map`` traced 28 bank chains (209 to 239 flops), 12 front
end chains (232 to 256) and 187 chains at the top (2 to 294 flops, 17,593
of its own flops), SCAN MAP PASS, written to ``doc/scan_map.csv``; ``make
bist-map`` mapped all 52 SRAMs, BIST MAP PASS, ``doc/bist_map.csv``; the
shift through all 187 chains passed (CHECK SCAN PASS), as did the
placement and target checks of each level (``make rc_bank-check
rc_front-check elvas_rc-check``: the top's 61 chains hold all 17,589 of
its scan flops, longest 294 against 300).

The four-state reset check on the RTL stopped at compile: Icarus does not
parse the collar select assertions that item 3 of this rebuild's repairs
added to ``rc_bank.sv`` and ``rc_front.sv``. Commit 4fff555 compiles it with
``SYNTHESIS`` defined, which leaves those simulation-only blocks out; the
RTL check then read 3,363 samples with no failure (RESET PASS) and its
fault case (an unknown forced on ``bist_fail``) failed as it must. On the
netlists: RESET netlist PASS; the BIST on the netlists at 1.0 GHz passed
(2,588 cycles) and found all four injected faults (BIST PASS).


Top: whole run on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make elvas_rc-views`` (00:39) took the partitions' final ECO views; the
top's whole run (``signoff run signoff/elvas_rc.toml -D top_variant=base
-j 12 --record``) ran from 01:03, once the bank's run had ended. Its items:

* slack: setup -81.0 ps at SS (``u_gather.sel0[2][3]`` to
  ``u_gather.out_lane0[163]``, 394 of 37,168 endpoints, -7.99 ns in all);
  hold -8.3 ps at FF (``axi_rdata[233]`` to ``u_fill_bcast.fill_data[233]``,
  47 endpoints) and -6.3 ps at SS (``u_bank2/rsp_data[508]`` into its far
  response stage, 8 endpoints); the pending row for setup names release
  1.0's path.
* electrical (open under its pending row): 692 slew pins at SS, 219 at TT,
  192 at FF, worst 0.597 ns at ``place25111/A``.
* clocks: port skew passes at every corner, so the pending row for it
  matched nothing and failed; commit 780de0c takes it out.
* ir (open, ``tool:`` row): 5.78% on VDD at ``u_bank2``, 5.91% on VSS at
  ``u_bank3``.
* size (open under its pending row): 45,208 cells against 45,000.
* lvs: ``2 cells differ between the GDS and the database: rc_front is not
  drawn as in its library, rc_bank is not drawn as in its library``. The top
  was placed and routed on the partitions' routed (base) abstracts, and the
  run draws the partitions from their ECO variants' GDS; in ``make
  signoff`` the top's ECO round, on the ECO views, stands between. Not run
  again.
* gatesim: 12 of 24 runs failed, every one from its seed3 start, at the
  third edge of the power-on reset: ``rc_bank.sv:263: Assertion failed in
  elvas_rc_tb.dut.u_u_bank0: SRAM enabled in the cycle after the collar
  select changed``. From that start the bank's reset pulsed for one edge
  before the real reset arrived, which armed the collar select assertion
  (armed at the first reset since f01d2a7). Commit 780de0c arms it once the
  reset has been high on three edges in a row (simulation only; no netlist
  changes). On the same netlists, in a scratch copy of that commit with
  ``build/`` of this rebuild: ``signoff run --only gatesim -D
  top_variant=base``: PASS 24 of 24; ``--only design,bench``: 16 of 16;
  and with the controller of 551f2ef the bench's ``bist``, ``bist_fault``
  and ``reset_core`` runs still stop on the assertion. The partitions'
  whole runs above ran with the assertion armed at the first reset.
* bench (16 of 16), coverage, mutants, equivalence, design, structure,
  crossings, placement, grid, macros, power, parasitics, corners,
  constrained, exceptions, SDC, RTL and routing passed.

The run ended at 02:06 (``--record``)::

  SIGNOFF FAIL elvas_rc (not signed off): 19 passed; failed: gatesim, drc, lvs, slack, clocks, levels; open: size, ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

* drc: the same two cells differ between the GDS and the database (the
  deck itself ran on 523 of 2,613 windows).
* levels: ``rc_front: build/rc_front/signoff-full/report.json says FAIL,
  but changed since: rtl/rc_bank.sv, rtl/rc_front.sv``. The front end's
  passing run (front-r9-eco-4b) had been written to ``signoff-full2``, and
  ``signoff-full`` still held its first run from before f01d2a7, whose
  gate-level runs failed. With the folders renamed (``signoff-full`` to
  ``signoff-full-first``, ``signoff-full2`` to ``signoff-full``),
  ``signoff run --only levels -D top_variant=base`` reads ``PASS levels 2
  of 2 items passed``. Flat timing below read the front end's parasitics
  and netlist from the first run's folder, which come from the same
  database.

Figures of the run (elvas_rc r9-base): setup -81.0 ps, hold -8.3 ps, 48,970
synthesized cells, die 255,413 um2, standard cell area 12,916 um2,
1,895,786 um of wire, 425.57 mW.

Flat timing and the grid's own drop check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make elvas_rc-flat`` on the whole runs' netlists and parasitics (from
01:59, beside the top run's DRC) and ``make elvas_rc-grid-drop
GRID_DROP_VARIANT=base``:

=====================================  ==============  ==============  ==============
Flat timing                            SS              TT              FF
=====================================  ==============  ==============  ==============
Worst setup                            -256.7 ps       -149.3 ps       -80.0 ps
Worst hold                             -6.2 ps         -1.2 ps         -8.3 ps
Into SRAM pins (at least 30 ps)        +34.9 ps        +281.5 ps       +371.5 ps
Out of SRAM pins (at least 30 ps)      +55.0 ps        +157.5 ps       +173.6 ps
Boundary clock offset (within 30 ps)   -31.4 ps        -18.4 ps        -11.3 ps
                                       (``u_bank3``)
Collar select, two cycles, setup       +938.4 ps       +1,223.0 ps     +1,358.7 ps
Collar select, two cycles, hold        +128.4 ps       +70.3 ps        +38.5 ps
Verdict                                FAIL, 3         FAIL, 2         FAIL, 2
=====================================  ==============  ==============  ==============

The worst setup paths at SS end at ``u_bank3``'s first scan flop from
``scan_in[97]`` (-256.7 ps), ``u_bank0/fill_data_q[98]`` (-238.9 ps) and
the BIST write enable into ``u_front`` and ``u_bank3`` (-188.4, -152.7
ps): long top nets that the top's ECO, which did not run, splits and
buffers. The worst hold at SS is ``u_bank2/rsp_data[508]`` into its far
response stage (-6.2 ps), as in the top's own run. The SRAM-pin figures
are estimates (typical SRAM views). The collar select's two-cycle path
holds at every corner.

The grid's own drop check (sign-off's workload power per instance, each
partition's current drawn along its supply pins): 1.35% on VDD and 1.31% on
VSS at the top's cells, 0.41 to 0.60% at the partitions, ``GRID DROP PASS``
(estimates, typical SRAM power).

``doc/images/rc_bank_routed.png`` now draws the bank of bank-r9-eco-5s
(``flow/lib/image.tcl`` on its ECO variant's ``6_final.odb``).


Function runs on the final RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On commit 780de0c in the working tree (02:11 to 02:20), the function runs
that CI makes: ``signoff run signoff/elvas_rc.toml --only
lock,design,bench,mutants,coverage``: lock, design, bench (16 of 16),
coverage (1,280 of 1,280 lines, 470 of 472 branches) and mutants (28 of
30, 20 of 20 in control; survivors 16 and 29 as before) pass;
``rc_bank`` and ``rc_front`` with ``--only lock,design,bench`` pass.
