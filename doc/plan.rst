Elvas-RC design plan
====================

Elvas-RC is the compressed reference-frame cache of one 8K decoder pipe. It
takes footprint requests from the motion-compensation interpolator, learns
from a metadata cache how many 32-byte sectors each 128-byte block
occupies, reads the blocks from four set-associative banks, fetches missing
sectors over AXI and returns them in footprint order, two sectors per
cycle. The ports and registers are specified in the interface document
(Elvas-RC interface). This plan is the rest of the specification: the
units, their ports and pipelines, the floorplan, the clocking and the
sizes and margins that follow from them.

It is built on ASAP7 at 1.0 GHz as a top level and five hardened
partitions:

===============  ===============  ==============  =========================================
Level            Module           Instances       SRAMs
===============  ===============  ==============  =========================================
Bank partition   ``rc_bank``      ``u_bank0..3``  4 x 64x28 ``u_tag0..3``, 8 x 256x128
                                                  ``u_data0..7``
Front end        ``rc_front``     ``u_front``     2 x 64x28 ``u_mtag0..1``, 2 x 64x256
                                                  ``u_mdata0..1``
Top              ``elvas_rc``                     none
===============  ===============  ==============  =========================================

The SRAMs are the platform's ``fakeram7_64x28``, ``fakeram_256x128`` and
``fakeram7_64x256``. Their Liberty is typical-only, so every figure here
that rests on SRAM timing or power is an estimate. Each SRAM sits behind a
wrapper (``rc_sram_64x28``, ``rc_sram_256x128``, ``rc_sram_64x256``) that
holds its BIST collar (``rc_bist_collar``).

Sizes
-----

===============  ====================  ==================================================
Level            Statement of work     This plan
===============  ====================  ==================================================
Bank partition   About 20,000 cells    Within it when mapped (section Size and timing
                                       of the cache bank)
Front end        About 20,000 cells    Within it when mapped (section Size and timing
                                       of the front end)
Top, own logic   About 12,000 cells    44,708 synthesized cells, 41,237 besides buffers
                                       and ties (commit 9a338bd)
===============  ====================  ==================================================

The top is far larger than the statement of work's figure. Most of the
difference lies in the gather's response buffers, which hold 23 beats of
514 bits in all (11,822 flip-flops), six for bank 0 and five for each far
bank, because the response credit loop needs them (section Spine stages of
the top level), and in the register stages of the bus spine. Sign-off's
size bar is 1.5 times the locked 30,000 cells (45,000).

Clocks, resets and modes
------------------------

==============  ===========  ==============  =========================================
Clock           Port         Period          Domain
==============  ===========  ==============  =========================================
``clk``         ``clk``      1.0 ns          Every partition and most of the top
``reg_clk``     ``reg_clk``  5.0 ns          Register port, asynchronous to ``clk``
==============  ===========  ==============  =========================================

In the shift mode both clocks run at 10 ns. ``rst_n`` and ``reg_rst_n``
are each synchronized at the top by ``rc_reset_sync`` (asynchronous
assertion, release on the second edge). Each partition receives a
registered synchronous reset. Every other flip-flop has a synchronous reset
or none, because the kit's scan flop has no reset pin. The two reset
synchronizers take scan through a multiplexer ahead of D, and
``test_mode`` holds their reset off.

The sign-off modes are ``func`` (``scan_en`` and ``test_mode`` low, collar
select held functional), ``bist`` (the same clocks and controls, with the
path from the collar select to the SRAM pins timed over two cycles) and
``shift`` (``scan_en`` and ``test_mode`` high, both clocks at 10 ns).
Section Constraints of the partition floorplans gives each mode's SDC.
Clock gates (``rc_clock_gate``, the kit's ICG with its test enable on
``scan_en``) sit on every wide register with an enable.

The register port crosses into ``clk`` by a request and acknowledge
handshake through ``rc_sync``. All configuration and status registers live
in the ``clk`` domain.

Partition ports
---------------

Every signal between two partitions, or between a partition and the top's
own logic, leaves a flip-flop on the sending side and enters a flip-flop
(or an SRAM's input register) on the receiving side. The top may add
register stages on long buses in the spine. Because a stage can sit on any
of these paths, no interface uses a combinational ready. Streams use
credits: the sender starts with the number of credits in ``rc_pkg``, spends
one for each transfer and regains one for each single-cycle credit pulse.
The receiver has room for that many transfers and pulses its credit output
when it frees one. A sender never transfers without a credit, whatever the
number of stages between the two.

``rst_n`` of a partition is a synchronous active-low reset driven by a
flip-flop at the top. A partition registers it again before use. ``clk``
of every partition is the core clock. ``scan_in`` and ``scan_out`` are
stitched by the flow, and ``scan_out`` is driven low in the RTL.

Lookups (``lk_``, front end to bank)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===========  =====================================================
Signal           Width        Meaning
===============  ===========  =====================================================
``lk_valid``     1            One lookup in this cycle
``lk_set``       6            ``{by[3:1], bx[3:1]}``
``lk_tag``       22           ``{ref[3:0], by[12:4], bx[12:4]}``
``lk_count``     3            Sectors to return, 1 to 4
``lk_credit``    1            Bank to front end: room for one more lookup
===============  ===========  =====================================================

At most one lookup per cycle, ``LK_CREDITS`` credits. Error blocks are not
looked up. The front end's port carries the four banks' lookups side by
side, bank b in slice b.

Responses (``rsp_``, bank to gather)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===========  ======================================================
Signal           Width        Meaning
===============  ===========  ======================================================
``rsp_valid``    2            Lane valid, 2'b01 or 2'b11 (2'b00 when idle)
``rsp_err``      2            The lane's sector came with an AXI error
``rsp_data``     512          Lane 0 in bits 255:0
``rsp_credit``   1            Gather to bank: room for one more beat
===============  ===========  ======================================================

The bank answers its lookups in lookup order, with exactly ``lk_count``
sectors for each, sector 0 first. Lane 0 holds the older sector. A beat
may hold sectors of two lookups. ``RSP_CREDITS`` credits, one per beat.

Fill requests (``fr_``, bank to front end)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===========  ======================================================
Signal           Width        Meaning
===============  ===========  ======================================================
``fr_valid``     1            One missed line
``fr_set``       6            Set of the line
``fr_way``       2            Way allocated to the line
``fr_tag``       22           Tag of the line
``fr_count``     3            Sectors to read, 1 to 4 (sectors 0 to count-1)
``fr_credit``    1            Front end to bank: room for one more fill request
===============  ===========  ======================================================

``FR_CREDITS`` credits. The front end turns each into ``fr_count``
single-beat reads with ARID ``{1'b0, bank, set, way, sector}`` and rebuilds
the block address from the tag, the set and the bank number.

Fill beats (``fill_``, top to bank)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===========  ======================================================
Signal           Width        Meaning
===============  ===========  ======================================================
``fill_valid``   1            A data beat for this bank (ARID bit 12 low, bits 11:10
                              equal to the bank number)
``fill_set``     6            ARID bits 9:4
``fill_way``     2            ARID bits 3:2
``fill_sector``  2            ARID bits 1:0
``fill_err``     1            RRESP bit 1
``fill_data``    256          RDATA
===============  ===========  ======================================================

Fill beats have no flow control: a bank takes one in any cycle. A beat is
dropped unless a busy fill table row holds its set and way and still waits
for its sector (section Fill beats of the cache bank).

Metadata fill beats (``mfill_``, top to front end)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===========  =====================================================
Signal            Width        Meaning
================  ===========  =====================================================
``mfill_valid``   1            A metadata beat (ARID bit 12 high)
``mfill_set``     6            ARID bits 6:1
``mfill_way``     1            ARID bit 0
``mfill_err``     1            RRESP bit 1
``mfill_data``    256          RDATA, the line
================  ===========  =====================================================

No flow control. A beat for a line that is not outstanding is dropped.

Group descriptors (``grp_``, front end to gather)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===========  =====================================================
Signal            Width        Meaning
================  ===========  =====================================================
``grp_valid``     1            One group
``grp_tag``       8            The footprint's tag
``grp_last``      1            Last group of the footprint
``grp_present``   4            Block of bank b lies in the footprint
``grp_bad``       4            Block of bank b is an error block
``grp_count``     12           Sector count of bank b's block in bits 3b+2:3b
                               (1 for an error block)
``grp_block``     32           Block index of bank b's block in bits 8b+7:8b
``grp_credit``    1            Gather to front end: room for one more descriptor
================  ===========  =====================================================

``GRP_CREDITS`` credits. Bank b is ``{y[0], x[0]}``, so within a group the
order b = 0, 1, 2, 3 is footprint order. The gather takes ``grp_count``
sectors from bank b for each present block that is not an error block, and
makes one zero sector with the error flag for each error block. The
descriptor leaves in the same cycle as the group's lookups, or later.

Register bus (``cfg_``, top to partitions)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===========  ===================================================
Signal              Width        Meaning
==================  ===========  ===================================================
``cfg_valid``       1            Front end only: one frame table access
``cfg_we``          1            Front end only: write
``cfg_addr``        6            Front end only: ``{ref, field}``, field 0 to 3 as
                                 the register map's four words of a slot
``cfg_wdata``       32           Front end only: write data
``cfg_rdata``       32           Front end only: the word that the last access named,
                                 valid from the second cycle after it
``cfg_inval``       1            Start clearing lines (one-cycle pulse)
``cfg_inval_all``   1            With ``cfg_inval``: every line
``cfg_inval_ref``   4            With ``cfg_inval`` and not all: lines of this slot
``cfg_busy``        1            Initialization or clearing in progress
``cfg_idle``        1            Nothing in flight in the partition
==================  ===========  ===================================================

``cfg_busy`` is high from the cycle after ``rst_n`` is released, or the
cycle after ``cfg_inval``, until the walk over the partition's tag arrays
has ended. The top pulses ``cfg_inval`` only while every partition is idle
and not busy, and accepts no request meanwhile. In a bank, idle means no
lookup held or in the pipeline, no wait queue entry, no fill table row and
no response to send. In the front end, idle means no request or group held,
no fill request or read address to send, and no metadata read outstanding.

BIST broadcast (``bist_``, top to partitions)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===========  ====================================================
Signal             Width        Meaning
=================  ===========  ====================================================
``bist_mode``      1            Collars drive the SRAM pins
``bist_ce``        1            An operation in this cycle
``bist_we``        1            The operation is a write
``bist_addr``      8            Word address; 64-word arrays skip 64 to 255
``bist_wdata``     1            Background written to every bit
``bist_expect``    1            Value expected in every bit of the word read
``bist_clear``     1            Clear the fail bits
``bist_fail``      12 or 4      Partition to top: sticky fail bit of each SRAM
=================  ===========  ====================================================

A partition registers the broadcast once and drives its collars from that
register, so every SRAM sees an operation the same number of cycles after
the controller issued it. ``bist_fail`` bit order is the partition's
instance order (bank: ``u_tag0`` to ``u_tag3``, then ``u_data0`` to
``u_data7``; front end: ``u_mtag0``, ``u_mtag1``, ``u_mdata0``,
``u_mdata1``).

``bist_mode`` rises one cycle before the march's first operation and falls
one cycle after its last, and ``bist_ce`` is low in both of those cycles.
The functional side is idle around a run, because the sequencer drains
every partition before it and no partition is given work until the
12-cycle tail after the last operation has ended. The drain and the tail
keep the functional enables low in the cycle after the select rises and in
the cycle after it falls. No SRAM therefore samples an enable in the cycle
after a collar select changes, and the path from a partition's
``bist_mode_q`` register through its collars' selects to the SRAM pins is
a two-cycle path. A partition's walk also enables its tag SRAMs from the
cycle after a ``cfg_inval`` pulse. To keep those writes out of the cycle
after the select falls, ``bist_mode`` must be low at the partition's port
at least two cycles before the pulse. The top keeps the tail between the
two.

An assertion in each partition checks in every RTL simulation that no SRAM
enable, functional or BIST, is high in the cycle after ``bist_mode_q``
changes. A change made by reset is exempt, because the walk after a reset
writes every tag word again.

Included sections
-----------------

.. include:: plan/model.rst
.. include:: plan/bank.rst
.. include:: plan/front.rst
.. include:: plan/top.rst
.. include:: plan/partitions.rst
.. include:: plan/floorplan.rst
