Bank power grid
===============

The bank's floorplan scripts were first run while the bank RTL was still
being written, on a placeholder body with the real ports and the twelve SRAM
wrappers. Macro placement and pins worked at once. The power grid failed
twice before it built.

The first grid had a 1.0 um halo on the SRAM macro grid, wider than the
0.54 um row halo. Rows inside the grid halo below the tag stack had rails but
no strap, and pdngen could not repair them::

  [WARNING PDN-0178] Remaining channel (161.8920, 86.1210) - (177.1200, 87.4890) on M2 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

With a 0.5 um halo the step ran for 30 minutes and reached 23 GB at
``Inserting grid: core`` before it was stopped. The cause was not the halo.
ORFS calls ``pdngen`` after sourcing ``PDN_TCL``, and the script called it
as well, so the second call built the grid over the first. In a session of
its own the same grid took 0.65 s with no halo and failed at once with 1.08 um.

The fix has two parts. ``pdn.tcl`` now only defines the grids and leaves
``pdngen`` to the flow. The SRAM macro grid has no halo, so the core grid's
straps run up to every macro and over it (the fakeram views block M1 to M4
only), and no row lies in a region without straps.

======================  =====================  =================
Run                     SRAM grid halo         Result
======================  =====================  =================
bank-floorplan-1        1.0 um                 PDN-0179
bank-floorplan-2        0.5 um, pdngen twice   stopped at 30 min
bank-floorplan-3        none, pdngen once      built in 20 s
======================  =====================  =================

The grid still prints 109 PDN-0110 warnings (no M4 to M5 via) where an M5
strap only grazes the edge of a data SRAM's supply stripe. Every SRAM has
three other straps of each net across it, and sign-off's ``grid`` check
passes on the placed bank. The static drop has not been checked yet.
