Top grid drop
=============

The top reaches each partition through V6 via arrays from its M7 straps
onto the partition's M6 supply pins (21 pins of 0.288 x 178 um for each
net in a bank). Sign-off's static drop check reads 11.21% of VDD on the
first routed top (``base_r1``), and almost all of it sits at the partitions'
own nodes. The solver draws a partition's whole current at one point in the
middle of each pin shape. Over ``u_bank2`` the current then runs along
the 0.288 um pin to the two nearest via arrays, which carry 3.8 mA each,
while the other vias over the bank carry almost nothing. In the partition
the current enters its pins at every crossing of its own M5 grid, and the
drop along the pins is part of the partition's own figure (0.73% in the
bank's sign-off run). The sign-off figure therefore overstates the top's
share at the partitions. The project's own check below draws each
partition's current along its pins instead. It fails as well, so the
pending row lists the drop as a miss of the grid, with both figures.

How the check works
-------------------

``elvas_rc-grid-drop`` (``flow/elvas_rc/grid_drop.mk``) runs
``flow/elvas_rc/grid_drop.tcl`` in one single-threaded OpenROAD session:

* It writes copies of the partitions' abstracts into its build folder, with
  every M6 VDD and VSS rectangle cut into pieces of 4.32 um, half the M7
  strap pitch of the committed grid. The solver then gets one node for each
  piece in place of one for each pin. The views themselves are never changed.
* It reads the technology LEF, the platform's cell and SRAM LEFs, the cut
  copies and the top's ``6_final.def``. If the DEF is missing or older than
  ``6_final.odb``, it is written from the database first.
* Layer resistances are those of the extraction rules: 1.268, 0.832, 0.654,
  0.487, 0.463 and 0.38 ohm per square on M1 to M6, 0.401 on M7 to M9, and
  17.2 (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8) ohm per cut.
  VDD is 0.7 V.
* Each partition draws the ``power_mw`` of its own sign-off run. The top's
  cells draw what OpenSTA gives at TT with the sign-off run's TT parasitics,
  the variant's ``6_final.sdc`` and the default activity (inputs toggle at
  0.1 per clock period), which is also what the flow's final report uses.
* Each net is fed only at the bumps of the sign-off power configuration, as
  1.6 x 1.6 um boxes on M9 of one source terminal. The net's own pins become
  plain wires, so that they feed nothing.
* It prints the worst drop at the top's own cells and at each partition's
  node for each net, the spread of the V6 currents over each partition, and
  ends with ``GRID DROP PASS`` or ``GRID DROP FAIL``. The limit is the top's
  share of 2.0% (the design plan, section Power grid) at every node.

The make rule passes only when OpenROAD exits with 0 and the last line is
``GRID DROP PASS``. A missing DEF, LEF, SPEF, Liberty or report, a TOML
without sources, an unparsed line, a missing partition or a solver error
ends the run with ``GRID DROP FAIL``.

Running it
----------

From the repository's root::

  make elvas_rc-grid-drop GRID_DROP_VARIANT=base_r1
  make elvas_rc-grid-drop-fault GRID_DROP_VARIANT=base_r1

The outputs go to ``build/grid_drop/<variant>/`` (``grid_drop.log``,
``summary.txt``, and the solver's ``NET.voltage.csv`` and
``NET.current.csv``).

======================  =================================  ======================================
Variable                Default                            Use
======================  =================================  ======================================
GRID_DROP_VARIANT       base                               flow variant of the routed top
GRID_DROP_SIGNOFF       build/elvas_rc/signoff-full        sign-off run that gives ``TT.spef``
GRID_DROP_POWER         signoff/elvas_rc.power.toml        bumps (``power.sources``)
GRID_DROP_PIECE_UM      4.32                               piece length, 0 keeps the pins whole
GRID_DROP_NETS          VDD VSS                            nets to solve
GRID_DROP_DIR           build/grid_drop/<variant>          outputs
======================  =================================  ======================================

A run of both nets on ``base_r1`` took 530 s with a peak of 4.6 GB.

Results on route-1
------------------

The run used route-1 (``base_r1``, M7 straps every 17.28 um) with the parasitics of
``build/elvas_rc/signoff-full``: 155 VDD and 170 VSS bumps, 92.76 mW in
each bank, 35.77 mW in the front end and 45.33 mW in the top's cells, so
452.13 mW in all. The partitions' figures rest on the SRAMs' typical-only
views and are estimates. With the pins kept whole (VDD only, and the
solver's own cell power of 436 mW) the check gives sign-off's figure
exactly, 78.49 mV at ``u_bank2``, the bank's centre.

===========================  ==============  ==============  ==============
Worst drop (mV, % of 0.7 V)  VDD, whole pin  VDD, 4.32 um    VSS, 4.32 um
===========================  ==============  ==============  ==============
Top cells                    24.16, 3.45     60.39, 8.63     127.49, 18.21
``u_bank0``                  77.67, 11.10    18.12, 2.59     4.28, 0.61
``u_bank1``                  74.05, 10.58    15.23, 2.18     4.96, 0.71
``u_bank2``                  78.49, 11.21    18.74, 2.68     4.37, 0.62
``u_bank3``                  75.87, 10.84    18.87, 2.70     3.80, 0.54
``u_front``                  24.13, 3.45     15.30, 2.19     4.59, 0.66
Verdict                      FAIL            FAIL            FAIL
===========================  ==============  ==============  ==============

The V6 currents over each partition, as the largest current over the mean:

===========  ===============  ============  ============
Partition    VDD, whole pin   VDD, 4.32 um  VSS, 4.32 um
===========  ===============  ============  ============
``u_bank0``  6.3              7.9           14.2
``u_bank1``  6.9              5.3           8.6
``u_bank2``  6.0              4.8           7.5
``u_bank3``  7.3              8.1           12.8
``u_front``  9.1              3.7           4.4
===========  ===============  ============  ============

Over ``u_bank2`` the cut moved the current off the two straps next to the
bank's centre, which had carried 98 of the bank's 132 mA, onto all ten VDD
straps (8 to 20 mA each). The largest via fell from 3.79 to 3.03 mA. It
did not spread the current evenly between the 21 pin rows, which carry 2 to
17 mA each. The solver reports one node for each partition terminal, and
the current of the pieces favours the rows with the lowest resistance to a
bump, so the ratio stays near 5. Read the partitions' figures as the drop
at that shared node.

The top fails on its own cells by more than on the partitions. The worst
VSS drop covers a whole row at y = 192.78 um from the left edge (fillers
included, so the row's rail is fed from far away), and the worst VDD drop
a row at y = 359.37 um near x = 420 um. Both rows lie between a
partition's edge and the spine, where the ``base_r1`` grid has few straps.
An earlier run of the same check, in which the solver took the cells'
power from STA itself, drew 436 mW in all and read 4.12% (VDD) and 5.37%
(VSS) at the cells, with the partitions within 0.1 mV of the table. The
check now sets every cell's power from STA explicitly, so the solver draws
exactly the printed total. The committed grid has M7 straps every 8.64 um
and keeps the rows clear of the M5 straps' gap.

Results on route-2
------------------

Route-2 (``base``, the committed grid) was run with the parasitics of its
own final report (``6_final.spef``, linked as ``TT.spef`` under
``build/grid_drop/r2spef``), in 756 s at a peak of 4.6 GB, and fails::

  make elvas_rc-grid-drop GRID_DROP_SIGNOFF=build/grid_drop/r2spef

===========================  ==============  ==============
Worst drop (mV, % of 0.7 V)  VDD, 4.32 um    VSS, 4.32 um
===========================  ==============  ==============
Top cells                    24.52, 3.50     17.88, 2.55
``u_bank0``                  17.48, 2.50     3.48, 0.50
``u_bank1``                  14.45, 2.06     3.96, 0.57
``u_bank2``                  18.04, 2.58     3.57, 0.51
``u_bank3``                  17.99, 2.57     3.14, 0.45
``u_front``                  15.25, 2.18     3.50, 0.50
Verdict                      FAIL            FAIL
===========================  ==============  ==============

The rows that failed on route-1 are gone. The worst cells now sit in the
hub against the notch's vertical edge (``place28316`` at 327.6, 135.8 um on
VDD and ``place23604`` at 328.1, 146.3 um on VSS), where the gather's
registers are densest, with the top's cells at the default activity
(45.41 mW in all). The partitions' nodes read 2.1 to 2.6% on VDD with the
denser M7 straps, against 2.2 to 2.7% on route-1.

Fault run
---------

``elvas_rc-grid-drop-fault`` feeds VDD from only four bumps
(``tests/cases/grid_drop_sparse_feed.toml``, the corners of the long arm).
It passes only when the check ends with ``GRID DROP FAIL`` and a drop over
2.0%, without an error, so a crash does not count. On ``base_r1`` it read
83 to 96% at the partitions and passed as a fault run::

  VDD  u_bank2 (rc_bank)       581.45 mV  83.06 %  at u_bank2 (91.2840, 319.2270)
  GRID DROP FAIL
  Grid drop fault: four bumps fail the check as they must

What it leaves out
------------------

* The drop inside the partitions. Their own figures (0.73% in the bank,
  0.74% in the front end) come on top.
* How each partition's current is shared between its pieces. It is not
  read back from the solver, and the uneven rows above show that it is not
  one share for each piece.
* Workload activity for the top's cells. The default activity gives
  45.33 mW, where sign-off's power check gives 14.61 mW from the bench, so
  the top's share is taken high.
* Current-density limits, which the ASAP7 technology LEF does not give.

Results on the second rebuild (eco-1)
-------------------------------------

The check ran on the top's ECO variant of the second rebuild with
sign-off's TT extraction and the partitions' powers from their whole runs
(bank 92.88 mW, front end 35.87 mW, top cells 48.03 mW at the default
activity, 455.42 mW in all), in 529 s at a peak of 4.6 GB::

  make elvas_rc-grid-drop GRID_DROP_VARIANT=eco

The ECO variant keeps its constraints as ``6_1_fill.sdc``; the recipe now
takes that file when ``6_final.sdc`` is absent (the first attempt stopped
with ``cannot read .../eco/6_final.sdc``).

===========================  ==============  ==============
Worst drop (mV, % of 0.7 V)  VDD, 4.32 um    VSS, 4.32 um
===========================  ==============  ==============
Top cells                    16.35, 2.34     20.89, 2.98
``u_bank0``                  4.04, 0.58      3.17, 0.45
``u_bank1``                  3.69, 0.53      3.54, 0.51
``u_bank2``                  4.22, 0.60      3.22, 0.46
``u_bank3``                  4.02, 0.57      2.89, 0.41
``u_front``                  3.30, 0.47      3.17, 0.45
Verdict                      FAIL            FAIL
===========================  ==============  ==============

Every partition's node is within the top's 2.0% share; the top's own cells
are not. Both worst cells (``place23990`` at 327.24, 136.89 um on VDD and
``place23992`` at 327.35, 136.62 um on VSS) lie in the hub against the
notch's vertical edge, the same place as on route-2, three micrometres
from a VDD bump, so the drop there is in the lower layers under the
gather's dense cells (M1 and M2 rails, M5 straps every 5.4 um and the
top's M6 straps every 10.8 um, twice the partitions' pitch). The grid was
not changed in this pass: the change needs the top floorplanned again.

Top cells at the workload's power (fifth rebuild, further stages)
-----------------------------------------------------------------

The check took the top's own cells at STA's default activity, which read
three times the power that sign-off's power check reads from the
workload, and the statement of work asks for the workload's activity for
power. It now reads sign-off's per-instance power of the same run
(``power/instances.tsv`` of the top's whole run; ``GRID_DROP_INSTANCE_POWER``
names another file, and an empty value goes back to the default activity).
A cell missing from the file stops the check: ``make
elvas_rc-grid-drop-power-fault`` cuts the file to its first 100 instances
and sees ``Grid drop: cannot run: no power for FILLER_0_1014 ...`` and
``GRID DROP FAIL``.

On the top's ECO variant of the fifth rebuild's further stages, with the
parasitics and instance powers of its whole run r5-eco-2 (top cells
15.35 mW over 369,420 instances, 423.20 mW in all, the total that sign-off's
own drop check draws), in 388 s at a peak of 4.7 GB::

  make elvas_rc-grid-drop GRID_DROP_VARIANT=eco GRID_DROP_SIGNOFF=build/elvas_rc/signoff-full2

===========================  ==============  ==============
Worst drop (mV, % of 0.7 V)  VDD, 4.32 um    VSS, 4.32 um
===========================  ==============  ==============
Top cells                    8.51, 1.22      8.87, 1.27
``u_bank0``                  4.03, 0.58      3.16, 0.45
``u_bank1``                  3.67, 0.52      3.51, 0.50
``u_bank2``                  4.21, 0.60      3.21, 0.46
``u_bank3``                  4.02, 0.57      2.89, 0.41
``u_front``                  3.28, 0.47      3.17, 0.45
Verdict                      PASS            PASS
===========================  ==============  ==============

The same database at the default activity read 1.90% and 2.46% at the
top's cells. The worst cells now lie at a leaf clock buffer
(``clkbuf_leaf_37_clk_regs``, 295.7, 81.3 um), no longer in the gather's
dense corner by the notch. Sign-off's drop check on the same database
reads 5.77% (VDD) and 5.90% (VSS) at ``u_bank2`` and ``u_bank3``, with the
same total power: the difference is the partitions' current, which its
solver draws at the middle of each M6 supply pin. The row in
``signoff/pending`` is therefore a ``tool:`` row.
