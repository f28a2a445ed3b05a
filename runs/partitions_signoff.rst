Partitions, closure and sign-off
================================

Both partitions were taken again from the floorplan to GDS with a denser
grid over the tag SRAMs, a changed clock tree, hold repair with the
kit's delay cells and new outlines, then signed off whole with ``signoff
run``. The bank's final database is the base variant (bank-route-2), the
front end's is a scripted ECO round on it (front-eco-5, ``make
rc_front-eco``, variant ``eco``). Every figure that touches an SRAM rests
on its typical-only view and is an estimate.

Partition benches
-----------------

The partitions' design files ran the workload alone, so the mutants that
only other runs kill survived. They now carry the twelve runs of the top's
bench with the same plusargs. The instance stays ``dut.u_bank0`` and
``dut.u_front``, and the power run is still the one named after the
workload (``test=workload,seed=1``).

==========================  ==================  ==================
Mutants caught              Bank                Front end
==========================  ==================  ==================
Workload run only           11 of 30 (36.7%)    17 of 30 (56.7%)
Twelve runs, all            28 of 30 (93.3%)    29 of 30 (96.7%)
Twelve runs, control        20 of 20            18 of 20
==========================  ==================  ==================

The whole runs then showed that the ``bist`` and ``bist_fault`` runs fail
in the gate simulation of each partition, on the synthesized and on the
final netlist. The flattened netlist of the gate simulation names the SRAM
``\u_mtag0.u_ram`` as ``u_u_mtag0.u_ram``, so a fault path such as
``u_front.u_mtag0`` reaches no model and the expected fail bit stays
clear::

  fault path elvas_rc_tb.dut.u_front.u_u_mtag0.u_ram from elvas_rc_tb.dut.u_front.u_u_mtag0.u_ram
  BENCH FAIL BIST_FAIL_HI/LO read 0x02000_00000000, expected 0x12000_00000000

The same runs pass at the top, where the partitions are RTL. The fix
belongs to the SRAM models' path matching and is left open.

Power grid over the tag SRAMs
-----------------------------

Sign-off feeds a partition at its M6 supply pins, so the drop is what the
grid below them adds. On the routed bank it was 2.13% at ``u_tag0``. The
current of a tag SRAM entered its M4 stripes at the middle of the macro,
and the stripes (0.096 um wide, about 5 ohm/um) ran 2.4 to 3 um to the two
core straps of each net that cross the 14.6 um macro::

  M4,171.9650,109.6800,M4,174.3720,109.6800,5.983e-04
  M5,174.3720,109.9770,M6,174.2000,109.9770,3.063e-03

``pdn.tcl`` of both partitions now gives the 64x28 SRAMs a macro grid of
their own, with M5 straps at a pitch of 1.08 um joined to M4 below and M6
above. Each tag SRAM has 14 straps of each net over it, in place of 2. The
drop fell to 0.73% in the bank and 0.74% in the front end. The data SRAMs
keep the core straps.

Clock tree
----------

In the bank, each wait queue entry's 256 flip-flops spread over the whole
band and up the four sector channels, so each entry's gated tree spans the
block. In entry 3, one node of the tree drove seven leaf buffers over
70 x 60 um, one of them up the channel of pair 2. The routed net was
271 um long with 6.8 kOhm, and the far leaf buffer saw a 0.51 ns edge. The
tree builder also added 542 dummy loads (64 um2) to balance the trees.

Sink clustering settings changed nothing on the gated trees (judged after
the tree with estimated wires), and splitting the entries' clock gates by
region cut the slew but added 185 um2 of gates and buffers. The flow now:

* builds the tree without dummy loads (``CTS_ARGS``);
* moves the far half of the loads of each clock net that gives a register
  an edge over 65 ps, or any other load one over 130 ps, behind a new
  buffer halfway to them (``flow/lib/clock_split.tcl``, one round after
  the tree);
* routes clock nets on M4 to M6, the layers that the tree was estimated
  on (``flow/lib/route_pre.tcl``).

The split first ran in three rounds and cascaded to 238 buffers (35, 69
and 134 nets), because the timer reports the slews of the old nets until
the next session. One round is kept.

In the front end, the frame table's word gates drive 13 to 17 flip-flops
on both sides of the tag SRAMs. A leaf whose loads straddle them read
20 ps with estimated wires and 122 ps at TT once routed, with the wire
going round the SRAMs. With ``CLOCK_SPLIT_ACROSS_MACROS`` the loads on the
far side of an SRAM get a buffer of their own at their centre (81 nets).
The routed front end then had 7 clock pins over 60 ps (69.4 ps), and the
ECO round's upsizing of their six leaf buffers brought the worst to
46.6 ps.

Hold repair and outlines
------------------------

From the tree on, the partitions' stages drop the HB delay cells from the
dont-use list (``PARTITION_DONT_USE`` in the Makefile), since an HB4xp67
gives about 1.7 times the hold delay of a BUFx2 for its area. Hold repair
then needed 1,996 cells (204 um2) in the bank and 899 (91 um2) in the
front end, against 3,766 (275 um2) and 2,497 (182 um2). The tree shrank to
823 cells (216 um2) and 534 (141 um2).

The outlines were set before the first routed result. The bank grew by two
rows (0.54 um) to 180.36 x 114.75 um, the front end by six rows (1.62 um)
to 88.56 x 95.58 um, which stays below the bank's height. Widths and pin
edges are unchanged.

Timing
------

The bank keeps a setup margin of 15 ps in repair. The head select into
the response register improved from -59.1 to -37.5 ps at SS, on 13
endpoints in place of 51. The worst bank paths now come from the clock:
the last flip-flop of scan chain 12 sits in a sector channel behind a split
buffer, 110.8 ps after the registers' mean, which fails both its port skew
and the functional budget of ``scan_out[12]``::

  output_setup/func/SS fail -0.080745 ns, u_wait_queue.g_entry[5].data_q[235]$_DFF_P_/QN to scan_out[12]
  port_skew/func/SS/clk fail 0.11082 ns, u_wait_queue.g_entry[5].data_q[235]$_DFF_P_/CLK at 0.4985, mean 0.3877

An ECO round on the bank (``make rc_bank-eco``) was meant to take the
hold, slew and head select misses with sign-off's parasitics. Its first
run (bank-eco-3) stopped on a pin that it had not touched::

  [ERROR DRT-1231] Pin u_wait_queue.g_entry\[14\].data_q\[152\]$_DFF_P_/SE does not have access point

``flow/lib/eco.tcl`` now drops the wires of the cells within 0.5 um of
every changed cell in its row, and on DRT-1231 reads the pin from the log,
drops that net's wires too and routes again. The front end's round
(front-eco-5, 94 nets) routed clean and finished in 9 minutes. A second
bank run (bank-eco-4) with a wider reach (1 um, three rows) passed the pin
on its second attempt, but 1,353 dropped nets and the scan enable net made
it nearly a whole route: 27,562 violations after the first pass and 3,601
after the fourth, against 160 after the fifth in the original route. It
was stopped after 59 minutes, so that the views and sign-off could be made
from the routed base, and the reach went back to 0.5 um in the row.

Results
-------

Sign-off figures (``signoff run``, all three modes, SS/TT/FF with
extracted parasitics). Utilization is the project's (cells and taps over
the core less the SRAMs, ``flow/lib/check_targets.tcl`` on the final
database).

==============================  ==============  ==============  ==============  ==============
Figure                          bank-route-1    bank-route-2    front-eco-3     front-eco-5
==============================  ==============  ==============  ==============  ==============
Setup WNS, SS (ps)              -59.1           -37.5           +4.6            +6.7 (1)
Functional scan output, SS      -9.0            -80.7           met             -36.7
Hold WNS, TT / FF (ps)          -4.8 / -25.5    met / -15.6     met / +3.3      met / +0.8
Clock pin slew, TT (ps)         191.3           59.4            76.5            46.6
Port skew, SS (ps)              59.2            110.8           under 50        73.0
Pins over 0.32 ns, SS           49              13              45              0
Static drop (VDD)               2.13%           0.73%           1.31%           0.74%
Router violations, DRC          0, pass         0, pass         0, pass         0, pass
Hold cells                      3,766           1,996           2,497           899
Cell area, sign-off (um2)       4,718           4,608           2,525           2,434
Utilization                     57.6%           55.6%           55.0%           51.5%
Die (um)                        180.36x114.21   180.36x114.75   88.56x93.96     88.56x95.58
==============================  ==============  ==============  ==============  ==============

(1) Worst register-to-register setup; the functional scan output row gives
the worst port path.

Views for the top
-----------------

``make rc_bank-views`` and ``make rc_front-views VARIANT=eco`` wrote the
abstracts and one Liberty view per corner into ``build/LEVEL/views``, each
corner in a session of its own, from the SDC without ``set_driving_cell``
and sign-off's parasitics of that corner. The views script now reads each
library once (the platform links one FF library under a second name) and
reads the parasitics again after the constraints. The fast views carry the
fast corner's clock-to-output, for instance 204.3 ps against 346.9 ps at
SS on the front end's first output arc, and 276.9 against 465.5 ps on the
bank's ``rsp_valid[0]``.

Not settled
-----------

The bank's head select path, its hold and slew misses, its late scan chain
end and the front end's late frame table registers remain. The bank ECO
with the 0.5 um reach and the retry on DRT-1231 has not been run. Port skew and the functional scan
outputs need the chain ends and the port registers clocked near the mean,
which the split does not guarantee. The gate simulation's fault runs wait
on the SRAM models. The front end's outline came out 0.5 points under its
target, because the delay cells saved more than the outline allowed for.
Flat timing across the levels was not run here.
