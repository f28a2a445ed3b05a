Top floorplan, first runs
=========================

The top was synthesized with the partitions as black boxes and taken
through the floorplan four times while the partitions' own floorplans and
the top RTL settled. Each run decided part of the floorplan.

L outline
---------

A true L die was tried first on a small test block. OpenROAD accepted the
polygon and cut the rows to it, and the block routed, but the flow's final
report stopped::

  [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
  Error: final_report.tcl, 16 ODB-1111

OpenROAD marks the notch of a polygon die with a system-reserved
obstruction, and the final report deletes every routing obstruction before
it writes the DEF. The same block with a rectangular die and an L-shaped
core ran to the end, with no rows in the notch. The top uses that: the die
is the bounding box, the core is the L, and routing obstructions on M1 to M9
cover the notch.

Outline against the partitions
------------------------------

The first outline came from the plan's sizes (170 x 105 um banks). The
floorplan script found the bank at its measured size and stopped::

  [ERROR MPL-0034] Cannot place u_bank3 at (484.88, 239.76) (663.08, 353.16), outside of the core (1.08, 1.08) (638.496, 358.56).

The outline was derived again from the partitions' floorplans (banks 180.36
x 114.21 um, front end 88.56 x 93.96 um). The cut count then rose from 1,738
to 1,806 nets when the top's own scan chains grew from 16 to 52, so the
spine went from 68.31 to 71.01 um.

========================  ==================  ==================  ==================
Figure                    Plan sizes          Bank 178.2 x 113.4  Current
========================  ==================  ==================  ==================
Bounding box (um)         639.576 x 359.64    664.2 x 376.38      664.308 x 383.4
Spine (um)                68.31               68.31               71.01
Die area of the L (um2)   172,513             187,494             191,022
========================  ==================  ==================  ==================

Power grid
----------

The first grid ran for 26 minutes, reached 25 GB at ``Inserting grid:
core`` and was ended by the flow. ``pdn.tcl`` called ``pdngen``, and ORFS
calls it again after the script, so the second call built the grid over the
first. In a session of its own the grid took 4 s. The script now only
defines the grids. ``check_power_grid`` found every shape of VDD and VSS connected, and no
strap or via in the notch.

Regions
-------

The first placement had hard placement blockages over the notch, the
channels and the top strip beside the banks, and inclusive regions for the
spine, the hub and the test region. Global placement stopped::

  [INFO GPL-0019] Utilization:                   156.127 %
  [ERROR GPL-0301] Utilization 156.127 % exceeds 100%.

The global placer keeps cells that belong to no region out of every region,
and with the spine a region, almost nothing was left for them. Without the
spine region, it diverged::

  [INFO GPL-0023] Placement target density:      -0.0600
  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each region counted every placement blockage of the die (69,826 um2) as its
own fixed area. The blockages are gone: the rows of the channels and of the
top strip beside the banks are removed instead (``tapcell.tcl``), and the
notch has no rows. Synthesis renames the gates, so only registers carried
their units' names and the hub held 10,532 registers and no logic. Each
region now also takes the fan-in logic of its registers that no other
region reaches (20,797 gates in the hub).

Legalization then failed on 1,126 cells, the port and repair buffers that
global placement had put inside the hub, which the legalizer keeps out of
it::

  [INFO DPL-0034] Detailed placement failed on the following 1126 instances:
  [ERROR DPL-0036] Detailed placement failed.

Adding them to the hub's group left 109 failures, and snapping the regions
to the site grid left one (DPL-0017). The regions are now released before
legalization (``regions.tcl``), which then took 18 s with no failure.

Not checked
-----------

The first runs swapped the flops to SDFH (13,418) without stitching them,
since the stitching script then numbered the chains from ``scan_in[0]``.
It now takes a first chain, and the last run stitched ``scan_in[126]`` to
``scan_in[175]`` (see the placement record). The grid's via spacing above M6 is not
checked against the kit's rules, and no IR-drop analysis was run.
