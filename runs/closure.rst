Closure from a clean checkout
=============================

Every level was rebuilt from an empty ``build/`` in a fresh clone, with the
fixes below folded in ahead of the run, and each stage was then read before
the next one started. The run began as ``make signoff`` at commit 5706ae5
and went on under the recipe of the later commits named here. Where a
stage failed or a sign-off run showed a new cause, the fix was committed,
pulled into the clone and that stage run again, so each figure below names
the database it comes from.

Fixes made before the run
-------------------------

==========================================  ==============================================================
Class (sign-off line on route-2)            Change
==========================================  ==============================================================
Fill broadcast in the strip above           Its registers move into the spine under ``u_front`` before
``u_front`` (254 setup endpoints,           legalization (``regions.tcl``). A placement region for them,
port skew 108.8 ps)                         the first try, made global placement diverge (GPL-0307).
Boundary clock offsets (-59.6 to            Each partition's views carry its port registers' mean clock
-84.1 ps flat)                              arrival at SS (``views.tcl``), and the top balances its branch
                                            to that figure instead of the all-register mean.
Partition port skew and scan outputs        Each chain starts at the flop nearest its ``scan_in`` pin and
(bank 110.8 ps and -80.7 ps, front end      ends at the flop nearest its ``scan_out`` pin, preferring flops
73.0 ps and -36.7 ps)                       on the port's own clock net (``scan_stitch.tcl``).
``scan_in[126]`` into the ``reg_clk``       Chains 125 and 126 are budgeted against ``reg_clk`` at 20% of
chain (-107.7 ps)                           its period in every mode, as in the shift mode. The flow's false
                                            path from that port is gone.
Bank head select (-37.5 ps)                 The head and next-entry select comes from a register of its own
                                            (``rc_bank_wait_queue.sv``), one OR gate earlier.
Constant AXI outputs (13 unconstrained)     ``axi_arlen``, ``axi_arsize`` and ``axi_arburst`` are driven
                                            at the top.
Bank clock slew (13 pins)                   The partitions' clock post step buffers tree wires over 60 um.
Bank hold at FF (-15.6 ps)                  Hold margin 25 ps in the bank's flow.
Top drop (9.28% / 6.06%)                    Each bump feeds its M9 strap at five points under a 16 um pad.
==========================================  ==============================================================

The RTL changes passed the bench at both levels, the mutants at both
levels and coverage at the top before the run (``signoff run --only
lock,design,bench,mutants`` on ``rc_bank``, the same with ``coverage`` on
``elvas_rc``).

The run
-------

The clone's ``make signoff`` built both partitions side by side (bank at 8
threads, front end at 6). Its first attempt stopped in the floorplan of
both: with the partitions under one make job server, ORFS asked for
``2_1_floorplan.sdc`` before the rule that writes it had run. The recipe
now starts the two partition builds as two background makes, and the
second attempt started again from an empty ``build/``.

==========================  ===============  ===============
Stage (wall time)           ``rc_bank``      ``rc_front``
==========================  ===============  ===============
Synthesis                   1 min 17 s       51 s
Global placement            4 min 47 s       3 min 28 s
Clock tree and repair       6 min 30 s       1 min 52 s
Global route and repair     21 min 34 s      5 min 9 s
Detailed route              1 h 31 min       42 min
Routed, from the start      2 h 26 min       1 h 9 min
==========================  ===============  ===============

The bank's detailed route ran beside the front end's ECO and sign-off
runs, which share the 15 cores. The partitions' part of the run was
therefore about 2 h 30 min, and the top's stages follow it, so the whole
target takes longer than the five hours aimed at. The recipe was changed
while the run went on, so that the front end's ECO runs while the bank
still routes and the views come from the final reports' extraction. The
partitions' sign-off runs then go on beside the top's stages.

Front end
---------

The first sign-off run of the front end's ECO variant (``eco``, repair to
0 ps setup and 5 ps hold on the final report's extraction) read::

  fail setup/func/SS: -0.001291 ns (at least 0), fr_valid[1] to g_queue[1].u_queue.write_ptr[1]$_SDFFE_PN0P_/D
  fail port_skew/func/SS/clk: 0.070923 ns (at most 0.05), u_read.axi_arvalid$_SDFFE_PN0P_/CLK at 0.3222, mean 0.2513
  fail pending/output_setup/*/SS: nothing fails under the pending row rc_front:slack:output_setup/*/SS: remove the row

The scan outputs passed, with the chain ends next to their pins. Two
changes followed in ``flow/lib/eco.tcl``: setup is repaired to 10 ps, and a
step (``flow/lib/eco_port_clocks.tcl``) moves each port register more than
35 ps from the port registers' mean clock arrival onto a nearby leaf that
drives registers only and brings it nearer the mean, at most four a leaf.
On the front end it moved 19 registers, the AXI request registers among
them (``u_read.axi_arvalid`` from 344.5 ps to about the mean of 273.0 ps
in the ECO's own timing). Sign-off of that variant then read setup and
port skew as passing, and hold at FF 1.6 ps short on three SRAM write data
inputs::

  fail hold/func/FF: -0.001649 ns (at least 0), u_meta.issue_y[9]$_DFF_P_/QN to u_mtag1.u_ram/wd_in[11]; 3 of 6766 endpoints miss

A third ECO with a hold margin of 10 ps left those three endpoints as they
were and took ``req_valid`` to ``u_split.req_ready`` to -111.3 ps at SS
(52 endpoints), since hold repair may break setup. The margin went back
to 5 ps, and a fourth ECO at 5 ps reproduced the second exactly (same
figures at sign-off). Its whole run read setup +11.9 ps at SS, port skew
40.2 ps, drop 0.74%, DRC, LVS, equivalence and the gate-level bench all
passing, and failed only on hold and on the record (this pass's runs had
no ``--record``).

The three SRAM inputs that miss hold sit behind the tag SRAM's clock net
(``clknet_sram_1``), onto which the port-clock step had moved eight
registers. Their load delays the SRAM's clock, and the ECO's parasitics,
read before the move, do not show it, so its hold repair saw those
inputs as passing. The step now leaves every net that clocks an SRAM
alone, and searches leaves within 80 um where none within 40 um serves.
Without the SRAM nets, ``u_read.axi_arvalid`` moved to ``clknet_split_72``
(52 registers moved in all). That fifth ECO is the front end's final
database; its sign-off run is recorded below.

======================  ======================  ======================
Front end at sign-off   front-eco-5 (route-2)   this run, ECO
======================  ======================  ======================
Setup at SS             +6.7 ps                 passes
``scan_out`` at SS      -36.7 ps                passes
Hold at FF              +0.8 ps                 -1.6 ps (3 endpoints)
Port skew at SS         73.0 ps                 passes (at most 50 ps)
======================  ======================  ======================

Bank
----

Sign-off of the routed bank (base) read the scan outputs and the head
select as passing, and these misses::

  fail setup/func/SS: -0.022445 ns (at least 0), lk_set[1] to u_fill_table.pending_ways[3]$_DFF_P_/D; 142 of 14537 endpoints miss, by 0.9309 ns in all
  fail hold/func/SS: -0.018336 ns (at least 0), u_data4.u_ram/rd_out[113] to u_wait_queue.g_entry[13].data_q[113]$_DFF_P_/D; 1 of 14537 endpoints miss
  fail hold/func/FF: -0.014192 ns (at least 0), scan_in[17] to u_wait_queue.g_entry[8].data_q[1]$_DFF_P_/SI; 5 of 14537 endpoints miss
  fail slew/func/SS: 21 pins over; worst _24096_/B2 0.3547 ns (at most 0.32)

The chain heads now sit next to their ``scan_in`` pins, so the scan inputs
have almost no wire ahead of the first flop, and the port's zero minimum
delay meets a clock later than the mean. The bank therefore gets the same
ECO stage as the front end, with a hold margin of 10 ps
(``ECO_HOLD_MARGIN``). Its detailed route stopped once on DRT-1231
(``u_fill_table.row_arrived[1][22]/D``), and the stage's retry routed that
net again; the stage took 2 h 15 min beside the other runs. The ECO moved 123 port registers to other
leaves and added 73 hold buffers. Its sign-off run read hold as passing,
and setup much worse::

  fail setup/func/SS: -0.17966 ns (at least 0), scan_in[17] to u_wait_queue.g_entry[8].data_q[1]$_DFF_P_/SI; 330 of 14537 endpoints miss, by 11.64 ns in all
  fail slew/func/SS: 12 pins over; worst u_wait_queue.g_entry[6].data_q[155]$_DFF_P_/SI 0.3737 ns (at most 0.32)

The worst path is a scan input into its chain's head, which is a wait
queue entry behind its clock gate, through five HB4 delay cells (about
110 ps each): three from the flow's hold repair at its 25 ps margin and two
from the ECO's at 10 ps, which may break setup. The scan inputs get the
bank's 650 ps input budget in the functional mode, so the delay cells
leave no room. The head was chosen as the flop nearest the pin with a
40 um penalty on gated flops, which a gated flop 40 um nearer still wins.
Both margins and the choice of heads are the bank's next fixes; the run
ended too late in this pass for another ECO and sign-off.

Top
---

Three stages stopped on their first try and were run again after a fix:

* Floorplan: the fill broadcast's patterns were first passed as
  ``FILL_CELLS``, which is the platform's filler list (``can't read
  "::env(FILL_CELLS)"``). They are ``SPINE_CELLS`` now.
* Global placement diverged with a placement region over the spine for the
  fill broadcast (GPL-0307, HPWL up 98% in ten iterations after the
  routability snapshot). The region is gone, and ``regions.tcl`` moves the
  266 fill broadcast cells from the strip into the spine under ``u_front``
  before legalization.
* The clock tree's post step sources the constraints inside a procedure,
  where the list of ``reg_clk`` chains in ``func.sdc`` was a local
  variable (``can't read "::register_chains"``). It is global now.

After the tree, the branches met their targets from the partitions' port
registers within 10.5 ps (``u_bank0`` at 267.2 ps for 259.6 ps, ``u_front``
at 419.0 ps for 408.5 ps). Setup at SS after the tree's repair was
-127.3 ps at ``u_bank3/scan_in[1]``, with 32 endpoints failing, on
estimated wires.

The fifth front end ECO (``front-eco-10``) moved 52 port registers and
none onto an SRAM's clock net, and its sign-off run still read hold at FF
on the same three inputs, 2.6 ps short::

  fail hold/func/FF: -0.002601 ns (at least 0), u_meta.issue_y[9]$_DFF_P_/QN to u_mtag1.u_ram/wd_in[11]; 3 of 6766 endpoints miss

Its clock-pin slew at TT also failed, 66.3 ps on four pins of registers
moved to leaves up to 80 um away (``u_meta.recent_way[24]``), while port
skew passed. So the SRAM clock net was not the cause of the hold miss. The ECO's own timing, with the
final report's extraction and both corners loaded, reads these inputs
above its 5 ps margin, and sign-off, one corner at a time with its own
extraction, reads them below zero. The difference has not been traced.
A delay cell on each of the three nets, inserted by name in the ECO, is
the next try.

Top, after global routing
-------------------------

Global routing ended with no overflow, and its repairs left setup at
-115.4 ps at SS (``u_reg_core.outstanding[5]``, TNS -922.7 ps at the
endpoints) and hold met with 2,297 hold buffers. The detailed route
started at 17:45 beside the partitions' ECOs and sign-off runs and was
still in its first iteration at 18:35, when it was stopped so that the
partitions' sign-off runs could end within the session. The rebuilt top
therefore has no routed database yet, and its sign-off run, flat timing,
grid drop and gate-level checks were not run in this pass. The layout
picture of its placement (place-15) is ``doc/images/elvas_rc_placed.png``.

Summary
-------

=========================  ==============================  ==============================
Sign-off item              Last routed run                 This pass (ECO variants)
=========================  ==============================  ==============================
Bank setup at SS           -37.5 ps (13 endpoints)         -179.7 ps (330), routed -22.4 ps
Bank ``scan_out``          -80.7 ps                        passes
Bank hold                  -15.6 ps at FF                  passes (routed: -18.3 ps at SS)
Bank port skew             110.8 ps                        72.6 ps
Bank clock-pin slew, TT    59.4 ps                         65.45 ps (7 pins)
Bank slew                  13 pins                         12 pins
Front end setup at SS      +6.7 ps                         passes
Front end ``scan_out``     -36.7 ps                        passes
Front end hold at FF       +0.8 ps                         -2.6 ps (3 SRAM inputs)
Front end clock-pin slew   46.6 ps                         66.3 ps (4 pins)
Front end port skew        73.0 ps                         40.2 ps (front-eco-9)
=========================  ==============================  ==============================

Not done in this pass: the top's detailed route and everything after it,
``make signoff`` from start to end in one run, the top's hand-off views,
and the scan and BIST maps traced from final netlists.

Hand-off
--------

``make handoff-rc_bank`` and ``make handoff-rc_front`` ran on the
partitions' ECO variants and their sign-off runs and ended with ``HANDOFF
PASS rc_bank: 13 views in build/handoff/rc_bank`` and ``HANDOFF PASS
rc_front: 13 views in build/handoff/rc_front`` (GDS, abstract, three timing views, netlist, three
SPEF files, three mode SDCs, the port registers' insertion delay, and the
manifest).
