Top floorplan
=============

The top level ``elvas_rc`` is an L. Its bounding box loses the lower right
quarter, the notch, which the motion-compensation interpolator fills. The
upper arm holds the four partitions of the upper row over a horizontal bus
spine. The lower left quarter holds ``u_bank1``, the test region under it
and the hub next to the notch's inner corner. The requests enter on the
notch's horizontal edge and the output leaves on its vertical edge, so both
face the interpolator.

.. figure:: ../images/elvas_rc_placed.png

   The top after placement: partitions in red, the top's own cells in
   green, the notch in grey, M9 straps in yellow.

Over a partition the top owns only M7, which runs vertically. Every
horizontal connection between partitions, and between a partition and the
top's own logic, therefore runs in the spine, and every partition meets the
spine with its interface edge.

Outline
-------

The outline follows from the partitions' sizes, the channels and the spine.
The partition sizes are those of the partitions' own floorplans, which
replaced the plan's first estimates (170 x 105 um and 95 x 105 um), grown
by 0.54 um (bank) and 1.62 um (front end) in height for their final
utilization targets. When a
partition's outline changes, the outline below is derived again and set in
the level's configuration, and the floorplan script stops with an error if
the partitions no longer fit it.

===============================  ====================  ===================================
Figure                           Value                 Source
===============================  ====================  ===================================
Bank partition                   180.36 x 114.75 um    bank floorplan
Front-end partition              88.56 x 95.58 um      front-end floorplan
Core margin at every edge        1.08 um               four rows
Channel between partitions       10.8 um               at most 12 um
Top strip above the upper row    5.4 um                port buffers of the AXI pins
Spine height                     71.01 um              widest cut (below)
Bounding box                     664.308 x 384.48 um   upper row and upper arm
Notch                            332.154 x 192.24 um   lower right quarter
Inner corner                     (332.154, 192.24)     half the box
Die area of the L                191,560 um2           box less notch
===============================  ====================  ===================================

The width is the upper row, ``3 x 180.36 + 88.56 + 3 x 10.8 = 662.04 um``,
and the two margins, 664.2 um, rounded up to 664.308 um so that the notch's
vertical edge falls on the site grid and the copies keep a little room to
move onto their tracks. The upper arm is the margin, the top strip, the bank
height and the spine, ``1.08 + 5.4 + 114.75 + 71.01 = 192.24 um``, which is
half the height because the notch is a quarter of the box. The front end
then starts at x = 383.4 um, beyond the inner corner, so it lies wholly over
the notch's horizontal edge.

The die is the bounding box and the core is the L, so rows, taps and the
power grid stop at the notch, and routing obstructions on M1 to M9 cover
it. A true L die was tried on a small block first. OpenROAD accepts a
polygon die and cuts the rows to it, but it marks the notch with a system-reserved obstruction, and the final report of the flow,
which deletes every routing obstruction before writing the DEF, then stops
with ODB-1111. A rectangular die with an L core ran to the end, so it is
used here. Note that the pins on the notch's edges lie inside the die box.

Partitions
----------

=============  ============================  ===========  ====================
Instance       Lower left corner (um)        Orientation  Interface edge
=============  ============================  ===========  ====================
``u_bank2``    (1.104, 263.25)               R0           down
``u_bank0``    (192.24, 263.25)              R0           down
``u_front``    (383.424, 263.25)             R0           down, AXI up
``u_bank3``    (482.784, 263.25)             MY           down
``u_bank1``    (1.104, 77.49)                MX           up
=============  ============================  ===========  ====================

The upper row stands on the spine with its interface edges down, from the
left: ``u_bank2``, ``u_bank0``, ``u_front``, ``u_bank3``. ``u_bank1`` is
mirrored about the horizontal axis so that its interface edge faces up into
the spine. Only mirroring is used, so every copy keeps its layers' preferred
directions. A bank is also mirrored about its vertical axis when that brings
its lookup pins nearer the front end, which is why ``u_bank3`` is MY. Its
lookup, fill request and control pins sit under its tag SRAMs, which then
face ``u_front``. The floorplan script takes this choice from the pins of the
bank's abstract, so it follows the bank's pin plan. ``place_macro`` puts
each copy on the routing tracks, which moves a copy by less than a track
pitch from its nominal place.

Spine
-----

The spine spans the full width between the upper row and the lower quarter,
from y = 192.24 um to 263.25 um. It holds the register stages of the far
banks' lookup, fill request and response buses, and the fill broadcast with
its two stages. Its height is set by the number of nets that cross its
widest vertical cut, at about 70% of the M4 and M6 tracks.
M4 has a pitch of 0.048 um and M6 of 0.064 um, so one micron of spine height
carries ``0.7 x (1/0.048 + 1/0.064) = 25.5`` nets. The rest of the tracks is
left to the top's own M6 straps, to detours and to the cells' pin access.

The cuts are counted from the plan's partition port tables and the top's
connections. The fill beats to
``u_bank1`` and ``u_bank2`` share one staged bus, and the BIST broadcast is
one bus with a copy register next to each partition.

================================================  =====  =====  =====  =====
Nets through the cut                              A      B      C      D
================================================  =====  =====  =====  =====
Responses to the gather (517 a bank)              1034   583    517    517
Group descriptors to the gather                          63     63
Lookups and fill requests (68 a bank)             136    136    204    68
Fill beats (267 shared, one valid a bank)         269    270    270    268
BIST broadcast and fail bits                      42     30     30     26
Register bus, invalidation and status             84     82     82     8
Scan chains of the partitions and scan controls   138    82     82     58
Top's own scan chains                             122
Partition resets and clock                        3      3      3      2
**Total**                                         1828   1249   1251   947
================================================  =====  =====  =====  =====

Cut A lies in the channel left of ``u_bank0`` and of the hub, cut B at the
inner corner, cut C between ``u_bank0`` and ``u_front``, and cut D between
``u_front`` and ``u_bank3``. At cut B, about 66 of ``u_bank0``'s response
nets come from its pins beyond the corner. The scan chains of the few spine
registers right of the corner add a handful of nets to cuts B to D.

Cut A is the widest. Both ``u_bank2``'s and ``u_bank1``'s response buses
must pass it to reach the hub, and they alone are 1,034 nets. The ends of
the top's own 61 stitched chains, most of whose registers sit in the hub,
also pass it to reach the left edge. The spine needs
``1828 / 25.5 = 71.7 um``. It is 263 rows (71.01 um), where the widest cut
takes 70.7% of the tracks. This is more than the first estimate of about
1,000 nets and 40 um. A spine of 40 um carries about 1,020 nets, fewer
than the two response buses at cut A alone.

Lower quarter
-------------

``u_bank1`` stands under the spine at the left, from y = 77.49 um to the
spine. The test region under it (5.4 to 181.5 um in x, 1.08 to 76.95 um in
y) holds the register port, the register block and the BIST controller,
next to their pins on the left edge. The hub fills the rest of the quarter,
from the channel right of ``u_bank1`` to the notch's vertical edge (192.3
to 326.8 um in x, 1.08 to 192.24 um in y). It holds the gather with its
response buffers. The data output leaves the hub on the notch's vertical
edge, and the core clock enters at the inner corner.

The hub and the test region are regions of the global placement. Each
takes the registers of its units by instance name (``u_gather`` in the hub,
``u_reg_port``, ``u_reg_core`` and ``u_bist_ctrl`` in the test region), and
then the logic in their fan-in that no other region's registers reach,
because synthesis renames the gates. Both stop 4.32 um short of their pin
edges, which leaves room for the port buffers. The legalizer keeps every
cell that is not a member out of a region, which would strand the port and
repair buffers that the placer puts among the members, so the regions are
released once global placement and repair are done, and every cell is
legalized where it stands. Every other cell of the top is placed in the
spine. The rows of the plain channels and of the top strip beside the
banks are removed, so the spine, the two regions and the strip above
``u_front`` are the only places with rows. The strip above
``u_front`` takes the AXI port buffers.

Pins
----

===============================================  ===========================  =====  ======================
Ports                                            Edge                         Layer  Span (um)
===============================================  ===========================  =====  ======================
``axi_*`` (342)                                  top, above ``u_front``       M5     x 384.4 to 471.0
``req_*`` (66)                                   notch, horizontal edge,      M5     x 384.4 to 471.0
                                                 under ``u_front``
``out_*`` (562)                                  notch, vertical edge,        M4     y 2.1 to 187.7
                                                 by the hub
``clk``, ``rst_n``                               notch, vertical edge,        M4     y 188.2 to 190.7
                                                 at the inner corner
``scan_en``, ``test_mode``, ``scan_in``,         left, beside the spine       M4     y 192.7 to 261.7
``scan_out`` (376)
``reg_*``, ``reg_clk``, ``reg_rst_n``,           left, beside the test        M4     y 2.1 to 76.0
``bist_done``, ``bist_fail`` (87)                region
===============================================  ===========================  =====  ======================

Pins are spread evenly over their span, on tracks, with each scan input next
to its output. All chain ends reach the left edge through the spine.

Clock tree
----------

Each partition has its own tree, with its SRAM clock pins on the register
tree. At the top, the tree builder clocks only the top's own registers and
clock gates. The partitions' ``clk`` pins are taken off the net before the
tree is built, and each then gets a branch of its own from the clock port:
up to the middle of the spine, along it and to the pin, with a
``BUFx12f`` every 60 um at most.

A partition's registers must see the clock within 30 ps of the top's
registers at SS, so its pin must lead the top's registers' mean arrival
by the partition's insertion delay, which is the mean clock arrival at its
registers in its own sign-off run (``clock_arrival_clk_func_SS_ns``). The
latest branch sets a chain of delay buffers at the root of the register
tree, and every earlier branch gets delay buffers next to its pin, each
buffer's delay being measured. The branches settle within 8 ps of their
targets, and the flat timing run checks the result on the extracted
netlists of both levels.

Power grid
----------

=======  ===========  ==================  ==========================================
Layer    Width (um)   Pitch a net (um)    Where
=======  ===========  ==================  ==========================================
M1, M2   0.018        0.54                rails of the top's rows
M5       0.12         5.4                 top's own area
M6       0.288        10.8                top's own area, half the partitions' density
M7       0.544        17.28               whole L, under every M9 strap
M8       1.6          17.28               whole L
M9       1.6          17.28               whole L, the supply pins
=======  ===========  ==================  ==========================================

M8 and M9 cover the whole L. M6 and M8 both run horizontally, so an M7 strap
under every M9 strap carries the via stack: the partitions' M6 supply pins
join the M7 straps over them, and the M7, M8 and M9 straps join at every
crossing. The top's own M5 and M6 straps join the same stack. Signals route
on M2 to M7, and M8 and M9 carry only power.

The static IR-drop limit of 3% per rail gives 2.0% to the top grid. The
kit's data point is a drop of 1.3% at 1.6 W/mm2 with each rail fed every
50 um on M9, with the feed points on the straps under a 16 um pad. A mesh's
drop grows with the power density and with the square of the feed pitch, so
the pitch for 2.0% is ``p = 50 x sqrt((2.0 / 1.3) x (1.6 / J))`` um. The
banks are the densest part of the L. Their 54 mW of SRAM power over
180.36 x 114.21 um is 2.6 W/mm2, and with the bank's logic the plan expects
3 to 5 W/mm2. At 5 W/mm2, p = 35 um. The first estimate of the feed-point pitch is therefore
34.56 um for each rail, every second M9 strap of the rail:

* VDD at x = 13.192 + 34.56 i, y = 4.272 + 34.56 j
* VSS at x = 4.552 + 34.56 i, y = 21.552 + 34.56 j

for every bump inside the L, about 160 of each. Each bump is a 16 um pad
over one M9 strap of its rail, as in the kit's data point, so it feeds the
strap at five points 3.6 um apart along it (``flow/elvas_rc/feed_points.py``
writes them as sign-off's power sources). This figure rests on the
SRAMs' typical-only power and the plan's density, so it is an estimate. It
is replaced by the pitch that the measured power and the top's IR-drop
analysis give.

Status
------

The floorplan has been built and the top's own cells placed and their
scan chains stitched, with the partitions' abstracts from their placed
databases and ideal clocks. The slack is read at the slow corner with the
functional constraints and estimated wires, so it is an estimate.

================================  ==================================
Figure                            Placed top (run place-8c)
================================  ==================================
Top cells, taps aside             46,198
Top cell area                     8,774 um2
SLVT share                        8.9%
Scan chains                       1 on ``reg_clk``, 49 on ``clk``,
                                  13,418 scan flops, at most 273
Setup WNS                         -0.3 ps (``scan_out[108]``)
Setup TNS                         -0.3 ps, 1 endpoint
AXI read ready                    +17.0 ps
Bank responses to the hub         +226.7 ps
================================  ==================================

The read ready leaves from a register of its own, which placement takes
next to the AXI pins. The worst path is a scan output of ``u_bank3``, which
crosses the whole spine to the left edge within 200 ps.
