Top, second routed pass
=======================

The first routed top (route-1) left four causes behind its sign-off
misses. This pass rebuilt the top from its floorplan with a fix for each,
on the same synthesized netlist (``1_2_yosys.v`` unchanged, SHA-1
0d1d2020) and the same partition views.

Changes before the rerun
------------------------

The drop on VSS (25.1%) sat on one row. The rail at y 192.78 um, between
``u_bank1``'s top edge and the spine, had no via to the grid, since pdngen
stops the M5 straps 0.79 um above a partition's top edge and 1.06 um below
a bottom edge, and the row halo was 0.54 um. The rows now keep 1.35 um
from the partitions' top and bottom edges (``MACRO_ROWS_HALO_Y``)::

  FILLER_710_68 VSS M1 4.7790 192.7800 0.175941
  ROW_713 1.08 193.59 663.228   (first row above u_bank1 now)

The drop on VDD (11.2%) was read at the partitions' own nodes. A grid study
with the partitions' currents (OpenROAD's solver on the floorplan, each
bank 92.8 mW) showed that neither wider M8 and M9 straps (2.0 um, the
layers' maximum) nor a bump pad 16 um long moved the bank's node (45.6 mV),
and a feed along the whole length of every bumped M9 strap did not either.
Halving the M7 pitch to 8.64 um took it to 31.7 mV, and 1.0 um M7 straps to
27.6 mV. The solver's current dump then showed the cause: it draws each
partition's current at the middle of each M6 supply pin, and over
``u_bank2`` two via arrays carried 3.8 mA each while the rest carried
almost nothing::

  M6-M7 vias at y 324.63:  x 65.56 0.09 mA, 82.84 3.80 mA, 100.12 3.64 mA, 117.40 0.09 mA

The M7 straps now stand every 8.64 um (12.6% of the layer), and the
project's own drop check (``runs/grid_drop.rst``) draws each partition's
current along its pins.

Port skew (120.5 ps) and most hold misses came from the register tree's
spread. The tree builder balanced the gated branches coarsely, and leaves
near the clock root (the far response stages, the gather's skid registers)
arrived up to 220 ps ahead of the latest. ``clock_post.tcl`` now trims every
leaf that arrives early, with delay buffers in front of its registers, up
to the 75th percentile of the registers' arrivals, before it balances the
partitions' branches. Gate cloning is off in every repair, since its clones
of clock gates drove their registers without a tree and gave the 1.93 ns
slew on the fill stage's scan enable.

Setup (-149.9 ps) and slew misses came from skipping repair after global
routing. The top now has its own repair there (``route_post.tcl``).

Clock tree
----------

A trial on route-1's placement (``ctstest``) added 2,005 delay buffers and
brought the register leaves to 648 to 689 ps, against 529 to 752 before.
In cts-8 on the new placement the trim added 1,169 buffers in two rounds::

  Clock post: trim round 1, 1268 leaves, registers from 428.4 to 568.5 ps, target 495.6 ps
  Clock post: trim round 1, 912 delay buffers
  Clock post: trim round 2, 1268 leaves, registers from 478.2 to 568.5 ps, target 502.4 ps
  Clock post: 1169 delay buffers in the register tree's leaves

With ten delay buffers at the root, the register leaves came to 644 to
724 ps at SS on the placement estimate, 649 to 673 ps between the 2nd and
98th percentiles. Each bank's branch settled within 10.4 ps of its target
and the front end's within 9.2 ps. The tree stage's repair inserted 4,297
hold buffers (6,551 in cts-7) and left setup at -73.6 ps on ``scan_out[96]``
in the functional mode.

Repair after global routing
---------------------------

Global routing had no overflow. ``repair_design`` mended 206 slew
violations with 193 buffers, and setup repair left six endpoints, all test
ports in the functional mode (-123.4 ps at ``u_bank3/scan_in[2]``).

Hold took three tries:

* grt-2: hold repair on the live global-route parasitics. Every buffer
  routed its nets again and scanned the whole grid
  (``FastRouteCore::check2DEdgesUsage`` under ``RepairHold::makeHoldDelay``),
  and the first round had not ended after 15 minutes. Stopped.
* grt-3: hold repair on the placement estimate. It found 2,867 endpoints
  (1,324 on the global routes) and its 5,260 buffers took setup to
  -272.2 ps on the global routes (TNS -48.7 ns). Its database was dropped.
* grt-4: the global routes' parasitics are written to SPEF and read back,
  so that they stay fixed, and only the new nets are estimated from
  placement. A trial on route-1's global routes repaired 2,592 endpoints to
  +10.0 ps with 1,761 buffers in 81 s, with setup unchanged. On the new
  placement it repaired 1,361 endpoints with 2,371 buffers, and setup fell
  from -123.4 ps (six test ports) to -184.5 ps over 255 endpoints::

    u_fill_bcast.fill_data[136]$_DFF_P_/D 1650.23 1834.76 -184.54 (VIOLATED)

The path from ``axi_rdata[136]`` now has 17 hold buffers (613 ps at SS).
Its register sits in the strip above ``u_front``, next to the AXI pins,
and its clock leaf hangs on a 120 um wire from a buffer in the spine. At
SS the leaf is on time (695.8 ps against the input's reference register at
691.0 ps), but a wire's delay hardly changes between corners while a
buffer's does, so at FF it comes 174 ps after the reference (543.5 against
369.6 ps), and the wire alone takes 160.9 ps::

  15.71  381.73 ^ wire30178/Y (BUFx16f_ASAP7_75t_SL)
 160.87  542.59 ^ clkbuf_leaf_9_clk_regs/Y (BUFx12f_ASAP7_75t_L)

Hold at FF and setup at SS then cannot both be met on that path. A trial
of ``repair_clock_nets -max_wire_length 40`` on this database found 153
clock wires over 40 um, inserted 451 buffers and took the leaf to 502.0 ps
at FF on the placement estimate, and hold from -106.1 to -44.9 ps there.
The register tree's long wires are now buffered at 60 um in
``clock_post.tcl`` before the leaf trim, and the tree stage was run again
(cts-9) with the same placement.

Second tree and global routes
-----------------------------

In cts-9 ``repair_clock_nets`` buffered 81 clock wires with 198 buffers,
and the trim added 1,806 delay buffers. The register leaves came to 655 to
691 ps between the 2nd and 98th percentiles at SS on the placement
estimate; seven leaves of the ungated tree arrive at 732 to 780 ps. The
branches settled within 4.7 ps of their targets, and the stage's repair
inserted 4,099 hold buffers.

After global routing (grt-5), setup repair left seven endpoints, the worst
-64.2 ps at the register port's reset synchronizer, and hold repair found
731 endpoints (1,361 in grt-4) and inserted 991 buffers. Setup then stood at
-87.3 ps (TNS -10.4 ns), again on the AXI inputs into the fill broadcast::

  u_gather.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1243.02 1330.28  -87.27 (VIOLATED)
  u_fill_bcast.fill_data[141]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1628.45 1706.06  -77.60 (VIOLATED)

The input's reference register and the fill broadcast's register are
clocked within 4 ps of each other at SS (681.3 and 677.2 ps) but 136 ps
apart at FF (355.5 and 491.8 ps). The reference's branch is all buffers
(0.52 of its SS delay at FF), and the strip's branch still crosses
``u_front`` on one unbuffered span (``wire30368``, 73.1 ps at SS and
66.3 ps at FF), since no row lies over the partition or in its channels.
Hold at FF takes 13 buffers (197 ps at FF and 470 ps at SS) where the
input's setup budget leaves about 400 ps. The fix that this calls for is
in placement: keep the AXI input registers out of the strip above
``u_front``, in the spine, so that the long span is on the data side, where
it helps hold and costs setup only its SS delay. It was not made in this
pass.

Detailed routing
----------------

Global routing of route-2 had no overflow (16.08% of the tracks in use).
Detailed routing took 1 h 35 min on six threads at a peak of 32.6 GB, and
its violations fell from 28,002 after the first pass to none::

  Number of violations = 28002.
  Number of violations = 5113.
  Number of violations = 3913.
  Number of violations = 155.
  Number of violations = 0.

Sign-off
--------

The whole run (``signoff run signoff/elvas_rc.toml --record``, 74 minutes,
DRC 4,417 s of it) passed 23 checks, LVS, routing and DRC among them::

  fail setup/func/SS: -0.10773 ns (at least 0), scan_in[126] to u_reg_port.access_addr[7]$_DFF_P_/SI; 349 of 28812 endpoints miss, by 15.49 ns in all
  fail output_setup/func/SS: -0.05383 ns (at least 0), u_bank3/scan_out[12] to scan_out[96]; 1 of 828 endpoints miss
  fail hold/func/FF: -0.020239 ns (at least 0), u_bank3/fr_tag[14] to g_link[3].g_far.u_fr_stage.out_data[17]$_DFF_P_/D; 47 of 28738 endpoints miss
  fail port_skew/func/SS/clk: 0.10875 ns (at most 0.05), u_fill_bcast.fill_data[229]$_DFF_P_/CLK at 0.7443, mean 0.6355; 252 of 943 port registers over
  fail slew/func/SS: 420 pins over; worst _43018_/B2 0.5858 ns (at most 0.32)
  fail drop/VDD: 9.28 % (at most 2), 65 mV at u_bank2 (91.284, 319.227)
  fail drop/VSS: 6.0624 % (at most 2), 42.4 mV at u_bank3 (572.964, 318.843)
  PASS  drc          3 of 3 items passed, 4417 s
  SIGNOFF FAIL elvas_rc (not signed off): 23 passed; failed: clocks, record; open: ir, slack, electrical, constrained, levels

It failed only on two pending rows with nothing left under them (the
clock-pin slew and the record), which are now removed.

==========================  ===============  ===============
Figure                      route-1          route-2
==========================  ===============  ===============
Setup at SS (ps)            -149.9 (165)     -107.7 (349)
Scan output setup (ps)      -45.2 (5)        -53.8 (1)
Hold at FF (ps)             -57.8 (2,188)    -20.2 (47)
Port skew at SS (ps)        120.5            108.8
Clock pins over 60 ps (TT)  15               0
Slew misses at SS           1,753            420
Drop VDD / VSS (%)          11.2 / 25.1      9.28 / 6.06
DRC, LVS                    pass             pass
==========================  ===============  ===============

Not run on route-2: the timing ECO (``make elvas_rc-eco``). Its repair was
tried on route-1 only (setup -149.9 to -50.2 ps, hold -57.8 to +5.0 ps,
4,214 hold buffers, 150 s), without routing.
