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

Every signal between two partitions, or between a partition and the top's
own logic, leaves a flip-flop on one side and enters a flip-flop or an
SRAM's input register on the other. A port budget is the time that a
signal may spend outside the partition in one cycle. It counts from the
mean clock arrival at the partition's registers, which each SDC takes from
the sign-off's ``at_mean_arrival``, so the budget holds the same meaning
before and after the clock tree. With 1000 ps of period and 30 ps of setup
uncertainty, a partition keeps ``970 - B`` ps inside for a budget of ``B``.
Every minimum delay is zero, so each partition holds its hold checks alone
and the clock offset between the levels decides hold across a boundary.

Derivation from the top
~~~~~~~~~~~~~~~~~~~~~~~

The far side of every partition port is one of two things at the top:

* A register of the top: a spine stage, a gather response buffer, the
  gather's credit register, the fill broadcast register, a BIST broadcast
  copy, the register block or the partition's reset register. The top then
  owns the whole outside time, which must hold the register's
  clock-to-output or setup, the wire between the register and the pin, and
  the clock offset between the two levels (at most 30 ps at SS, section
  Clock tree of the top floorplan). A bus longer than a bank's width gets a
  spine stage (section Spine stages of the top level), so no such wire
  spans more than a bank and a channel, and 650 ps covers it with one
  flip-flop and its pin wire left inside the partition (320 ps). The
  exception is ``rsp_credit``, one wire per bank, which reaches banks 1 to 3
  from the gather without a stage and has the same 650 ps for the longer
  wire.
* A port register of another partition, where no spine stage lies between
  them. These are the buses between ``u_front`` and ``u_bank0``: lookups,
  fill requests and both credits. The sender keeps ``970 - B_out`` inside
  and the receiver ``970 - B_in``, so the top's wire and buffers get
  ``B_out + B_in - 970`` ps.

Lookups are the one exception to 650 ps. A bank's ``lk_set`` goes straight
to the address of its tag SRAMs, whose input register is the receiving
register, and to the fill table's match in the cycle it arrives (section
Pipeline of the cache bank). The bank keeps 470 ps inside for that path,
which leaves 500 ps outside. Between ``u_front`` and ``u_bank0`` the lookup wire
then gets ``650 + 500 - 970 = 180`` ps, and the fill requests and credits
``650 + 650 - 970 = 330`` ps. Banks 1 to 3 see their lookups from a spine
stage, whose register has the whole 500 ps.

The front end's requests and AXI read address pass the top through one
gate and a port buffer to the chip's pins, whose budgets are 400 ps
(``req_``) and 550 ps (``axi_``) in the top's constraints. Inside the front
end's 650 ps, the top's own share is then 250 ps for ``req_valid``,
``req_data`` and ``req_ready``, and 100 ps for ``axi_ar*``. The
``axi_ar*`` pins sit on the top edge directly above ``u_front`` (section
Pins of the top floorplan), so that short span is enough.

In the shift mode every port, of every level, is held to 20% of the
10 ns period (2000 ps), and 7970 ps remain inside. A chain end passes both
a chip pin and a partition pin, so the top's wire along the spine comes on
top of both 2000 ps budgets. The 7970 ps inside a partition carry it,
since a scan pin reaches its first or last flip-flop through a buffer. In
the functional and BIST modes the top holds its scan and BIST status pins
to 200 ps (20% of the core period), so a partition's ``scan_out`` leaves
the top ``970 - 320 - 200 = 450`` ps for the wire to the left edge. The
far bank's chains are the longest such wires.

Budgets by interface
~~~~~~~~~~~~~~~~~~~~

The functional and BIST modes have the same budgets, since they differ only
in how they treat the collar select. All figures are the maximum delay
outside the partition, in ps.

.. list-table:: Bank (``u_bank0`` to ``u_bank3``)
   :header-rows: 1
   :widths: 18 30 8 8 8 28

   * - Interface
     - Ports
     - func
     - bist
     - shift
     - Far side at the top
   * - Lookups in
     - ``lk_valid``, ``lk_set``, ``lk_tag``, ``lk_count``
     - 500
     - 500
     - 2000
     - ``u_front`` (bank 0), lookup stage (banks 1 to 3)
   * - Lookup credit out
     - ``lk_credit``
     - 650
     - 650
     - 2000
     - ``u_front`` (bank 0), credit stage
   * - Responses out
     - ``rsp_valid``, ``rsp_err``, ``rsp_data``
     - 650
     - 650
     - 2000
     - Gather response buffer (bank 0), response stage
   * - Response credit in
     - ``rsp_credit``
     - 650
     - 650
     - 2000
     - Gather's credit register, with no stage
   * - Fill requests out
     - ``fr_valid``, ``fr_set``, ``fr_way``, ``fr_tag``, ``fr_count``
     - 650
     - 650
     - 2000
     - ``u_front`` (bank 0), fill request stage
   * - Fill request credit in
     - ``fr_credit``
     - 650
     - 650
     - 2000
     - ``u_front`` (bank 0), credit stage
   * - Fill beats in
     - ``fill_*``
     - 650
     - 650
     - 2000
     - Fill broadcast register (bank 0), stage shared by banks 1 and 2,
       stage of bank 3
   * - Reset and register bus in
     - ``rst_n``, ``cfg_inval``, ``cfg_inval_all``, ``cfg_inval_ref``
     - 650
     - 650
     - 2000
     - Partition reset register, register block
   * - Status out
     - ``cfg_busy``, ``cfg_idle``
     - 650
     - 650
     - 2000
     - Register block
   * - BIST broadcast in
     - ``bist_mode``, ``bist_ce``, ``bist_we``, ``bist_addr``,
       ``bist_wdata``, ``bist_expect``, ``bist_clear``
     - 650
     - 650
     - 2000
     - Broadcast copy next to the partition
   * - BIST fail bits out
     - ``bist_fail``
     - 650
     - 650
     - 2000
     - BIST controller's result register, test region
   * - Scan in
     - ``scan_en``, ``test_mode``, ``scan_in``
     - 650
     - 650
     - 2000
     - Chip pins on the left edge
   * - Scan out
     - ``scan_out``
     - 650
     - 650
     - 2000
     - Chip pins on the left edge

.. list-table:: Front end (``u_front``)
   :header-rows: 1
   :widths: 18 30 8 8 8 28

   * - Interface
     - Ports
     - func
     - bist
     - shift
     - Far side at the top
   * - Requests in
     - ``req_valid``, ``req_data``
     - 650
     - 650
     - 2000
     - Chip pins, 400 ps of it outside the top
   * - Request ready out
     - ``req_ready``
     - 650
     - 650
     - 2000
     - Chip pin, 400 ps of it outside the top
   * - Lookups out
     - ``lk_valid``, ``lk_set``, ``lk_tag``, ``lk_count`` (four slices)
     - 650
     - 650
     - 2000
     - ``u_bank0``, lookup stages of banks 1 to 3
   * - Lookup credits in
     - ``lk_credit``
     - 650
     - 650
     - 2000
     - ``u_bank0``, credit stages
   * - Group descriptors out
     - ``grp_*``
     - 650
     - 650
     - 2000
     - Gather group FIFO in the hub
   * - Group credit in
     - ``grp_credit``
     - 650
     - 650
     - 2000
     - Gather
   * - Fill requests in
     - ``fr_valid``, ``fr_set``, ``fr_way``, ``fr_tag``, ``fr_count``
     - 650
     - 650
     - 2000
     - ``u_bank0``, fill request stages
   * - Fill request credits out
     - ``fr_credit``
     - 650
     - 650
     - 2000
     - ``u_bank0``, credit stages
   * - Metadata fill beats in
     - ``mfill_*``
     - 650
     - 650
     - 2000
     - Fill broadcast register
   * - AXI read address
     - ``axi_arready`` in, ``axi_ar*`` out
     - 650
     - 650
     - 2000
     - Chip pins on the top edge, 550 ps of it outside the top
   * - Reset and register bus in
     - ``rst_n``, ``cfg_valid``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_inval``, ``cfg_inval_all``, ``cfg_inval_ref``
     - 650
     - 650
     - 2000
     - Partition reset register, register block
   * - Register bus out
     - ``cfg_rdata``, ``cfg_busy``, ``cfg_idle``
     - 650
     - 650
     - 2000
     - Register block
   * - BIST broadcast in
     - ``bist_*`` inputs
     - 650
     - 650
     - 2000
     - Broadcast copy next to the partition
   * - BIST fail bits out
     - ``bist_fail``
     - 650
     - 650
     - 2000
     - BIST controller's result register
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - 650
     - 650
     - 2000
     - Chip pins on the left edge

The budgets are set in each partition's ``func.sdc``, ``bist.sdc`` and
``shift.sdc``, and stated again in ``signoff/rc_bank.toml`` and
``signoff/rc_front.toml``, where the sign-off's ``sdc`` check holds the
SDCs to them. The fixed AXI fields (``axi_arlen``, ``axi_arsize``,
``axi_arburst``) are driven by tie cells at the top, so the front end's
outputs of the same name are left open there.

Budget views
~~~~~~~~~~~~

Until a partition had a routed database, the top was built against budget
views written from its floorplan (``flow/elvas_rc/plan_views.tcl``), with
``ELVAS_RC_PORT_BUDGET_PS`` at 650 in ``flow/elvas_rc/level.mk``. Every
input of such a view has a setup of ``1000 - 650 - 30 = 320`` ps and every
output a clock-to-output of 320 ps at the slow corner, three quarters of
that at the typical corner and half at the fast corner, with a hold of 0.
They treat a lookup as any other port, so they understate the bank's
lookup setup by 150 ps. The routed partitions' views
(``flow/lib/views.tcl``, one corner a session, sign-off's parasitics)
replace them and carry each port's own arc.

Checking that the budgets meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's sign-off holds that level to its own budgets and does not
judge whether the budgets of the two levels add up. ``make elvas_rc-flat``
does: it times the top's final netlist with the final netlists and
parasitics of the four bank copies and the front end linked in, at SS, TT
and FF, so a path that crosses a boundary is timed whole and against one
clock tree. It also reports the clock offset of each partition's port
registers against the top's registers that face them (at most 30 ps at SS)
and the slack on the paths through SRAM pins. It times the functional
mode, and then each partition's collar select to its SRAM pins as the
two-cycle path of the BIST mode. The BIST budgets are the functional ones,
and the shift budgets rest on the slack inside the partitions given above.

On route-2 it failed at every corner: setup -158.5 ps at SS, hold -122.6,
-82.1 and -69.6 ps at SS, TT and FF, and port registers 40.0 to 84.1 ps
ahead of the top's at SS (run record Flat timing across the levels,
section Route-2). That record traces the misses to the clock offset
between the levels: the top balanced each partition's branch to the mean
over all its registers, which its port registers lead. The views now carry
the port registers' own mean arrival (``LEVEL_port_insertion.txt``), and
the same target checks the levels built with them.

Constraints
-----------

Each level has one SDC per sign-off mode in ``flow/LEVEL``: ``func.sdc``,
``bist.sdc`` and ``shift.sdc``. The functional and BIST modes differ only
in the collar select. In a partition the select is the output of the
register that captures ``bist_mode`` (``bist_mode_q``). The functional mode
holds it functional by case analysis, since functional operation runs with
it clear. At the top that case is set on the driver of every partition's
``bist_mode`` pin, found by connectivity. The BIST mode of each partition
times the path from ``bist_mode_q`` through the collars to the SRAM pins as
a multicycle path of two cycles (setup 2, hold 1). This is safe because no
SRAM samples an enable in the cycle after the select changes (section BIST
broadcast of the design plan). The top's BIST mode sets no case on the
select and times the broadcast into the ``bist_mode`` pins as any other
path.

The flow itself reads ``flow.sdc``, which is the functional mode with the
test controls and the collar select left free, so that placement and
repair also see the shift and BIST paths at 1 GHz. The paths of
``scan_en`` and ``test_mode`` themselves are false there, because sign-off
holds them constant in every mode. The collar select keeps the same
two-cycle path as in the BIST mode.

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
