Partition floorplans
====================

Both partitions are built by the same flow (ORFS with the hooks in
``flow/lib`` and each partition's own scripts in ``flow/rc_bank`` and
``flow/rc_front``). Their outlines follow from the measured cell area and
the utilization targets of the statement of work, section Targets. Here,
utilization is standard-cell area (logic, buffers, clock tree and taps, no
fill) over the core area less the SRAM footprints. Every partition has a
1.08 um margin between die and core, routes signals on M2 to M6, and faces
the top's bus spine with its lower edge, which holds all its pins except
the front end's AXI channel.

Outline
-------

The outline is sized from the synthesized cell area. Three additions are
counted before the target is applied: the scan flop swap, the buffers and
taps that placement adds, and about 6% more for the clock tree and hold
repair. The SRAM footprints come from their LEF views.

==========================================  ===============  ===============
Quantity                                    ``rc_bank``      ``rc_front``
==========================================  ===============  ===============
Cells after synthesis                       21,609           14,627
Flip-flops                                  6,612            3,045
Cell area after synthesis                   3,564 um2        1,933 um2
Scan swap (DFFHQNx1 to SDFHx1, +0.073 um2)  +482 um2         +222 um2
Cell area at placement, taps included       4,257 um2        2,225 um2
Expected final cell area (+6%)              4,512 um2        2,359 um2
Utilization target                          54%              52%
Core area needed, cells                     8,356 um2        4,536 um2
SRAM footprints                             11,587 um2       3,288 um2
Core (width x height)                       178.20 x 112.05  86.40 x 91.80
Die (width x height), first                 180.36 x 114.21  88.56 x 93.96
Utilization at placement                    50.8%            47.9%
Expected final utilization                  53.8%            50.8%
Die (width x height), final                 180.36 x 114.75  88.56 x 95.58
Final utilization, routed                   55.6%            51.5%
==========================================  ===============  ===============

The width of each core is set by its SRAM row and channels (below), and
the height then by the area. Heights are whole rows (0.27 um) and widths
whole sites (0.054 um). The 6% allowance proved too small: the first
routed databases grew 13% (bank) and 15% (front end) from placement, most
of it hold buffers, and ended at 57.6% and 55.0%. With the HB delay cells
allowed for hold repair and the outlines two rows (bank) and six rows
(front end) taller, the routed partitions end at 55.6% and 51.5% (run
record Partitions, closure and sign-off), inside the bank's band and half a point under the
front end's.

Bank
----

The bank is one row of four sector pairs along its upper edge, with the
tag SRAMs at the right end of the row and a band of logic below the row.

Sector pair ``s`` is ``u_data{2s}`` mirrored about the vertical axis (MY)
next to ``u_data{2s+1}`` (R0). The fakeram pins are all on the left edge
of the macro (M4), so in a pair both pin edges face one 5.40 um channel.
The channel holds the pair's two BIST collars, the write data and the read
capture. After 1.08 um of row halo on each side, 3.24 um (60 sites) of
each channel takes cells. Neighbouring pairs stand back to back, where no
pins are. Each data SRAM's read data leaves the lower part of its pin edge,
which is the part nearest the band.

The four tag SRAMs (``u_tag0`` to ``u_tag3``, R0) are stacked against the
upper right corner, at the height of the data SRAMs' address pins, which
sit at the top of every pin edge. The tag read, the 22-bit compare and the
way select feed the address of all eight data SRAMs in the next cycle, so
the compare logic sits in the 8.21 um channel between ``u_data7`` and the
tags and in the column below them. The address then runs along the top of
the row to each channel. The lookup pins are directly below this column.

The band below the row (28.0 um high) holds the wait queue, the fill table,
the response register and the control. The wait queue is wide (256 bits
per entry) and receives every pair's read data and the fill beat, so it
spreads over the whole width of the band.

=====================  ===========  ===========================================
Macro                  Orientation  Place
=====================  ===========  ===========================================
``u_data0``, 2, 4, 6   MY           Left SRAM of pairs 0 to 3, from the left
                                    core edge, top edge flush with the core
``u_data1``, 3, 5, 7   R0           Right SRAM of each pair, 5.40 um channel
``u_tag0`` to 3        R0           Stacked down from the upper right corner
=====================  ===========  ===========================================

All 947 signal pins sit on the lower edge, on M5, which is the interface
edge facing the spine. The top mirrors ``u_bank1`` about the horizontal
axis, so its interface edge faces up and its pin order is kept. Scan and
test pins take the left end of the same edge, nearest the chip's left edge
where the top's chain ends leave.

=====  ==================  ======================================================
Count  Lower edge (um)     Pins, left to right
=====  ==================  ======================================================
58     1.0 to 10.0         ``scan_en``, ``test_mode``, then ``scan_in`` and
                           ``scan_out`` bit by bit
769    11.0 to 157.4       ``fill_data[i]``, ``rsp_data[i]`` and
                           ``rsp_data[256+i]`` for i = 0 to 255, with ``clk``
                           in the middle
120    158.4 to 179.4      Lookups, fill requests, fill beat control, the
                           responses' valid, error and credit, reset, register
                           bus and BIST, under the tag SRAMs
=====  ==================  ======================================================

Bit ``i`` of the fill beat and of both response lanes meet in one slice
of the wait queue, so their three pins are neighbours, 0.19 um apart.

Front end
---------

The two metadata data SRAMs (``u_mdata0`` MY at the left core edge,
``u_mdata1`` R0 at the right) face each other across a 19.90 um channel,
29 um above the lower core edge. The two tag SRAMs are stacked at the top
of the channel, at the height of the data SRAMs' address pins, since tags
and data take the same set address in the same cycle. The channel holds
the way compare and the extraction of the four blocks' entries.

The band below the SRAMs captures requests and metadata fill beats and
dispatches lookups and group descriptors, so the SRAMs stand between the
request pins and the dispatch logic on one side and the AXI read logic on
the other. The band above them holds the frame table and the AXI read
address generation, next to the AXI pins. Read data leaves the lower part
of each SRAM's pin edge, towards the dispatch band.

=====  ==========================  ===================================================
Count  Place                       Pins
=====  ==========================  ===================================================
26     Lower edge, 1.0 to 4.0 um   Scan and test
766    Lower edge, 5.0 to 87.6 um  Requests, metadata fill, lookups, group
                                   descriptors, fill requests, register bus, reset
                                   and BIST in this order, with ``clk`` in the middle
68     Upper edge, centred, 20 um  AXI read address channel
=====  ==========================  ===================================================

Power grid
----------

Both partitions have the same grid. Rails on M1 and M2 follow the rows
(0.018 um wide). Straps run on M5 (vertical, 0.12 um wide) and M6
(horizontal, 0.288 um wide), one VDD and VSS pair every 5.4 um, which is
20 rows and puts three straps of each net across every 256x128 SRAM
(16.72 um wide) and six across every 64x256. The M6 straps are the
partition's supply pins, which the top reaches from M7. Each SRAM's
horizontal M4 supply stripes are joined by vias to every M5 strap that
crosses the macro.

The bank draws about 54 mW in its SRAMs (6 mW per 256x128, 1.5 mW per
64x28), or 77 mA at 0.7 V. The partition's share of the drop is 1.0%. No
point of a rail is more than 2.7 um from an M5 strap, and no point of a
strap more than 2.7 um from an M6 pin, so the drop inside the partition is
expected far below that share. The figure comes from sign-off's ``ir``
check on the routed database, which has not been run yet.

Scan chains
-----------

The flow swaps every flip-flop for the kit's SDFH scan flop after the
floorplan and stitches the chains after global placement. The partitions
have one clock, so every chain is in the ``clk`` domain. The flip-flops are
grouped by clock branch (the free clock and each clock gate's output),
the branches are taken from left to right, and inside a branch the
flip-flops follow 12 um wide columns, up one column and down the next. The
order is then cut into chains of equal length. Neighbours in a chain thus
share a clock gate, so the skew between gated and free branches does not
turn into hold repair on the SI pins. Each chain starts and ends at its
own ``scan_in`` and ``scan_out`` pin through a buffer. SDFH has only an
inverted output, so the data inverts at every stage of a chain.

============  ===========  ======  ===========================
Partition     Flip-flops   Chains  Length
============  ===========  ======  ===========================
``rc_bank``   6,612        28      236 or 237 (limit 300)
``rc_front``  3,045        12      253 or 254 (limit 300)
============  ===========  ======  ===========================

Port budgets
------------

Every signal between partitions leaves a flip-flop on one side and enters a
flip-flop or an SRAM input register on the other. A port budget is the time
that a signal may spend outside the partition, counted from the mean clock
arrival at the partition's registers. With 30 ps of uncertainty, whatever
the budget leaves of the 1000 ps cycle is the time inside. The top's own
paths between two partitions must then fit the sum of the two outside
times, less the other partition's inside time. Minimum delays are zero on
every port, so the partitions alone hold their hold checks.

=======  =======  ===============================  ==================================
Outside  Inside   Ports (functional and BIST)      Reason
=======  =======  ===============================  ==================================
500 ps   470 ps   Bank ``lk_valid``, ``lk_set``,   The set drives the tag SRAMs'
                  ``lk_tag``, ``lk_count``         address and the fill table's match
                                                   in the cycle it arrives
650 ps   320 ps   Every other port of the bank     One flip-flop and the wire to its
                                                   pin inside
650 ps   320 ps   Every port of the front end      As above. ``req_`` and ``axi_``
                                                   pass the top through one gate to
                                                   the chip's pins, whose budgets are
                                                   400 and 550 ps
2000 ps  7970 ps  Every port in the shift mode     20% of the 10 ns shift period
=======  =======  ===============================  ==================================

The budgets are stated in ``signoff/rc_bank.toml`` and
``signoff/rc_front.toml``, where the sign-off's ``sdc`` check holds the
SDCs to them.

Constraints
-----------

Each level has one SDC per sign-off mode in ``flow/LEVEL``: ``func.sdc``,
``bist.sdc`` and ``shift.sdc``. The functional and BIST modes differ only
in the case analysis on the collar select. In a partition this is the
output of the register that captures ``bist_mode`` (``bist_mode_q``). At
the top it is the driver of every partition's ``bist_mode`` pin, found by
connectivity, since synthesis merges the BIST controller's equal mode and
enable registers. The flow itself reads
``flow.sdc``, which is the functional mode with the test controls and the
collar select left free, so that placement and repair also see the shift
and BIST paths at 1 GHz. The paths of those selects themselves are false
there, because sign-off holds them constant in every mode at 1 GHz.

Running the flow
----------------

You run a partition's stages from the repository root with ``make
rc_bank-synth``, ``-floorplan``, ``-place``, ``-cts``, ``-route`` and
``-finish`` (and the same for ``rc_front``). Each stage saves its
database under ``build/LEVEL/results/asap7/LEVEL/base`` and starts from
the last one that is up to date. ``make rc_bank-report`` writes the timing
report at placement (slow corner, ``func.sdc``, estimated wires) to
``build/rc_bank/reports/asap7/rc_bank/base/place_timing.rpt``, and ``make
rc_bank-image`` draws the placed partition. ``make ci`` runs the bench,
the bank through placement and the early sign-off checks of every level.
