Elvas-RC design plan
====================

.. This file is the specification. Sections are added as the design
   proceeds; the partition ports below are fixed.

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

Fill beats have no flow control: a bank takes one in any cycle. A beat
that matches no fill table row is dropped.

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
