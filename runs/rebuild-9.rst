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

What did not run
----------------

The top's detailed route started at 20:16, after the bank's ECO rounds; its
clock-tree stage ran again first, since the partitions' views had changed.
The route, the top's ECO rounds, its whole run, flat timing (with its new
collar select section), the grid's own drop check and the gate-level
checks did not run before the session's end, so the scan and BIST maps
were not traced again from the new netlists.
