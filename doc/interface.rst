Elvas-RC interface
==================

Elvas-RC is the compressed reference-frame cache of one 8K decoder pipe.
You send it footprint requests, each naming a rectangle of 128-byte blocks
in one reference frame, and it returns the blocks' compressed sectors in
footprint order on a 512-bit output, two 32-byte sectors per beat. Blocks
that are not cached are read from DRAM over a 256-bit AXI4 read master.
A metadata table in DRAM gives the number of sectors (one to four) that
each block occupies. A register port on its own clock programs the frame
table, runs the memory BIST and reports status.

This document gives everything that can be seen at the top-level ports of
``elvas_rc``. It is written so that a testbench and a reference model can
be built from it alone.

Clocks and resets
-----------------

=============  =========  ==========================================================
Port           Direction  Description
=============  =========  ==========================================================
``clk``        in         Core clock, 1.0 GHz. Every port except the register port
                          is synchronous to its rising edge.
``rst_n``      in         Core reset, active low, asynchronous assertion. Also the
                          reset of the AXI interface.
``reg_clk``    in         Register port clock, 200 MHz, asynchronous to ``clk``.
                          It may stop while no access is pending.
``reg_rst_n``  in         Register port reset, active low, asynchronous assertion.
=============  =========  ==========================================================

Each reset is synchronized inside the design (asynchronous assertion,
release on the second rising edge of its clock). Hold each reset low for at
least four cycles of its own clock.

Request input
-------------

==================  =========  ====================================
Port                Direction  Description
==================  =========  ====================================
``req_valid``       in         Request valid
``req_ready``       out        Request accepted when both are high
``req_data[63:0]``  in         Footprint request, fields below
==================  =========  ====================================

A request is transferred on a rising edge of ``clk`` where ``req_valid`` and
``req_ready`` are both high. ``req_data`` and ``req_valid`` must stay
unchanged from the cycle ``req_valid`` rises until the transfer. A request
that has not been transferred when ``rst_n`` falls is void: lower
``req_valid`` while ``rst_n`` is low.

============  =========  ==============================================================
Bits          Field      Meaning
============  =========  ==============================================================
3:0           ``ref``    Reference slot, 0 to 15, an index into the frame table
16:4          ``bx``     Block column of the footprint's top-left block
29:17         ``by``     Block row of the footprint's top-left block
33:30         ``w1``     Width in blocks, minus one (1 to 16 blocks)
37:34         ``h1``     Height in blocks, minus one (1 to 16 blocks)
45:38         ``tag``    Returned with every sector of this footprint
63:46         reserved   Ignored
============  =========  ==============================================================

The footprint covers columns ``bx`` to ``bx + w1`` and rows ``by`` to
``by + h1``. Coordinates are taken modulo 8192, so a footprint may wrap
past column or row 8191 to 0.

Footprint order
~~~~~~~~~~~~~~~

The design splits each footprint into groups of 2x2 blocks aligned on even
block coordinates. A group holds the blocks (2gx, 2gy), (2gx+1, 2gy),
(2gx, 2gy+1) and (2gx+1, 2gy+1), and blocks of an edge group that fall
outside the footprint are neither fetched nor returned. Footprint order is:

1. groups in raster order, left to right across the footprint and then top
   to bottom,
2. within a group, the blocks in the order above (x first),
3. within a block, its sectors in ascending order, sector 0 first.

Every sector of a footprint is returned before any sector of the next
footprint. Footprints are returned in the order they were accepted.

The block index that goes out as sideband is the block's position in the
footprint's raster order, ``(y - by) * (w1 + 1) + (x - bx)``, modulo 256
(0 to 255).

Data output
-----------

======================  =========  ===========================================================
Port                    Direction  Description
======================  =========  ===========================================================
``out_valid``           out        Beat valid
``out_ready``           in         Beat accepted when both are high
``out_data[511:0]``     out        Lane 0 in bits 255:0, lane 1 in bits 511:256
``out_lane[1:0]``       out        Lane valid. 2'b01 or 2'b11 whenever ``out_valid`` is high
``out_tag[15:0]``       out        Request tag of each lane, lane 0 in bits 7:0
``out_block[15:0]``     out        Block index in the footprint of each lane, lane 0 in bits 7:0
``out_sector[3:0]``     out        Sector index within the block of each lane, lane 0 in bits 1:0
``out_length[5:0]``     out        Sector count of the lane's block (1 to 4), lane 0 in bits 2:0
``out_last[1:0]``       out        Lane carries the last sector of its footprint
``out_err[1:0]``        out        Lane's sector is not valid data (errors below)
======================  =========  ===========================================================

A beat carries one or two sectors. Lane 0 always holds the older sector in
footprint order, and lane 1, when valid, the sector right after it. The two
lanes may belong to different blocks, groups and footprints. Fields of a
lane that is not valid are zero. While ``out_valid`` is low the other
``out_`` signals carry no meaning.

Once ``out_valid`` is high, the beat and all its sideband stay unchanged
until it is accepted. The design sends lane 0 alone when the next sector in
footprint order is not available in that cycle, so a sector never waits for
a later request to complete its beat.

Hit latency
~~~~~~~~~~~

When the cache is idle, ``out_ready`` is high, and a request's first block
and its metadata are both cached, ``out_valid`` rises with the first sector
at most 12 cycles after the rising edge that transferred the request.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

With every block and its metadata cached and ``out_ready`` high, the output
carries two sectors in at least 99% of the cycles (1,980 sectors per 1,000
cycles) between the first and last beat of a long stream of requests in
which every 2x2 group holds at least four sectors, as every whole group
does. The request port takes one footprint per cycle and the design makes
one group per cycle, so a stream of single one-sector blocks carries at
most one sector per cycle.

AXI4 read master
----------------

====================  =========  ===================================================
Port                  Direction  Description
====================  =========  ===================================================
``axi_arvalid``       out        Read address valid
``axi_arready``       in         Read address ready
``axi_araddr[39:0]``  out        Byte address
``axi_arid[12:0]``    out        Transaction ID, encoding below
``axi_arlen[7:0]``    out        Always 0 (single beat)
``axi_arsize[2:0]``   out        Always 3'b101 (32 bytes)
``axi_arburst[1:0]``  out        Always 2'b01 (INCR)
``axi_rvalid``        in         Read data valid
``axi_rready``        out        Low in reset and initialization, high otherwise
``axi_rid[12:0]``     in         ID of the read that this beat answers
``axi_rdata[255:0]``  in         Read data, byte 0 in bits 7:0
``axi_rresp[1:0]``    in         OKAY (0) and EXOKAY (1) are good, SLVERR and DECERR are errors
``axi_rlast``         in         Ignored, since every read is one beat
====================  =========  ===================================================

Every read is one 32-byte beat. The fabric may return beats in any order,
across IDs and within one ID. Once initialization has ended, ``axi_rready`` stays high, so R beats never
wait.
No read is outstanding twice with one ID.

A data read has ID ``{1'b0, bank[1:0], set[5:0], way[1:0], sector[1:0]}``,
which names the bank, the line's place in it and the sector. A metadata
read has ID ``{1'b1, 5'b00000, set[5:0], way}`` with the metadata cache's
set and way. The design relies only on ``axi_rid`` to route a beat.

Addresses
~~~~~~~~~

Each reference slot ``r`` has a data base, a data row shift, a metadata
base and a metadata row shift in the frame table. With ``x`` and ``y`` the
block's coordinates and ``s`` the sector:

* data sector address = ``data_base[r] + (y << data_shift[r]) + (x << 7) + (s << 5)``
* metadata line address = ``meta_base[r] + (y[12:3] << meta_shift[r]) + (x[12:3] << 5)``

Sums are taken modulo 2^40. The low 7 bits of a data base and the low 5
bits of a metadata base are taken as zero. Program a slot before you send
requests for it, with both shifts at least 5, so every address is 32-byte
aligned. The cleared entry after reset has shifts of 0.

A metadata line is 256 bits and holds the 4-bit entries of an 8x8-block
tile. The entry of block (x, y) sits in bits ``4e+3:4e`` with
``e = {y[2:0], x[2:0]}``.

Metadata codes
~~~~~~~~~~~~~~

A code of 1 to 4 is the block's sector count, and the block's first
``code`` sectors are read and returned. Any other code (0 and 5 to 15)
marks an error block: no data read is made for it, and the output carries
exactly one sector for it, with zero data, ``out_length`` of 1 and
``out_err`` set. STATUS.META_ERR is set.

Read errors
~~~~~~~~~~~

A data beat with an error response is returned as the sector's data with
``out_err`` set, to every request that waits for it, and the line is not
kept, so a later request reads it again. A request accepted while that
line's fill is still in flight may join it and get the errored sector, or
read the sector again, and the order between the two is free. A metadata beat with an error
response is not kept: every block of the group that waited for that line
is returned as an error block, as above, which also sets STATUS.META_ERR.
A later group that needs the same line reads it again.
Both kinds of error response set STATUS.AXI_ERR.

Register port
-------------

=====================  =========  ===============================================
Port                   Direction  Description
=====================  =========  ===============================================
``reg_req``            in         Access request, held high until ``reg_ack`` rises
``reg_ack``            out        Access done, held high until ``reg_req`` falls
``reg_we``             in         1 for a write, 0 for a read
``reg_addr[15:0]``     in         Byte address. Bits 1:0 are ignored
``reg_wdata[31:0]``    in         Write data
``reg_rdata[31:0]``    out        Read data, valid while ``reg_ack`` is high
=====================  =========  ===============================================

All are synchronous to ``reg_clk``. The port uses a four-phase handshake.
You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` held
stable; the design raises ``reg_ack`` once the access is done in the core
domain; you lower ``reg_req``; the design lowers ``reg_ack``. You may raise
``reg_req`` again in the cycle after you see ``reg_ack`` low. An access
takes about 6 ``reg_clk`` cycles.

Register map
~~~~~~~~~~~~

Unlisted addresses read as zero and ignore writes. Every register resets to
zero under ``rst_n`` unless stated otherwise.

=================  ==============  ======  ============================================================
Address            Name            Access  Fields
=================  ==============  ======  ============================================================
0x0000             ID              RO      0x5243_0001
0x0004             CONTROL         WO      Bit 0 BIST_START, bit 1 INVAL_ALL, bit 2 INVAL_REF,
                                           bits 7:4 REF (the slot for INVAL_REF), bit 8 CLEAR_ERR.
                                           Reads as zero
0x0008             STATUS          RO      Bit 0 IDLE, bit 1 BUSY, bit 2 BIST_RUN, bit 3 BIST_DONE,
                                           bit 4 BIST_FAIL, bit 5 AXI_ERR, bit 6 META_ERR
0x0010             BIST_FAIL_LO    RO      Fail bit of SRAM instances 0 to 31
0x0014             BIST_FAIL_HI    RO      Fail bit of SRAM instances 32 to 51 in bits 19:0
0x0100 + 16r       DATA_BASE_LO    RW      Bits 31:7 of slot r's data base
0x0104 + 16r       DATA_BASE_HI    RW      Bits 7:0 data base bits 39:32, bits 20:16 data_shift
0x0108 + 16r       META_BASE_LO    RW      Bits 31:5 of slot r's metadata base
0x010C + 16r       META_BASE_HI    RW      Bits 7:0 metadata base bits 39:32, bits 20:16 meta_shift
=================  ==============  ======  ============================================================

The frame table (0x0100 to 0x01FC) reads back what was written, with
bits that have no storage read as zero.

STATUS fields:

============  ================================================================================
Field         Meaning
============  ================================================================================
IDLE          No request is in flight, no AXI read is outstanding and no beat is waiting
BUSY          Initialization, an invalidation or a BIST run is in progress; requests wait
BIST_RUN      The march test is running
BIST_DONE     The last BIST run has ended. Cleared by the write of the next BIST_START and by reset
BIST_FAIL     Some instance failed in the last BIST run
AXI_ERR       Sticky: some R beat had an error response. Cleared by CLEAR_ERR
META_ERR      Sticky: set when an accepted footprint's error block is on its way to the output,
              at the latest when it is returned. Cleared by CLEAR_ERR. A CLEAR_ERR while such
              a footprint is in flight may leave it set or clear
============  ================================================================================

Commands
~~~~~~~~

A write to CONTROL with one of its command bits set starts that command.
If several are set, BIST_START wins over INVAL_ALL, and INVAL_ALL over
INVAL_REF. A command written while BUSY is set is ignored. CLEAR_ERR acts
at once, also while BUSY is set, and can be combined with any command.

A command first stops accepting requests (``req_ready`` falls), then waits
until every request already accepted has been returned on the output and
nothing is in flight, then does its work, and then accepts requests again.
BUSY is set from the write until the command is done.

* INVAL_ALL clears every line of the metadata cache and of the four banks.
* INVAL_REF clears the lines of slot REF only.
* BIST_START runs the march test below and then clears every line, since
  the test overwrites the tag arrays.

When a reference slot receives a new frame, rewrite its frame table entry
and then run INVAL_REF for that slot, and send no request for the slot
until BUSY has cleared. Cached blocks and metadata of the old frame are
otherwise returned for the new one.

Memory BIST
-----------

================  =========  ========================================================
Port              Direction  Description
================  =========  ========================================================
``bist_done``     out        The last BIST run has ended (as STATUS.BIST_DONE)
``bist_fail``     out        Some instance failed in the last run (as STATUS.BIST_FAIL)
================  =========  ========================================================

BIST_START runs March C- on all 52 SRAMs in parallel at the core clock:
write 0 to every address; then ascending read 0 and write 1; ascending read
1 and write 0; descending read 0 and write 1; descending read 1 and write
0; and a final read 0. Each step runs over 256 addresses, and the 64-word
arrays skip addresses 64 to 255. Every word is written with all bits equal
(a solid background) and every read is compared in full. A run takes
about 2,600 cycles from the cycle the CONTROL write takes effect in the
core (``req_ready`` falls) to ``bist_done``, within the limit of 20,000.

Instance numbers:

===============  ====================================================
Instances        SRAMs
===============  ====================================================
12b to 12b+3     Bank b (0 to 3): tag arrays ``u_tag0`` to ``u_tag3``
12b+4 to 12b+11  Bank b: data arrays ``u_data0`` to ``u_data7``
48, 49           Front end: metadata tag arrays ``u_mtag0``, ``u_mtag1``
50, 51           Front end: metadata data arrays ``u_mdata0``, ``u_mdata1``
===============  ====================================================

Test ports
----------

===========================  =========  ======================================
Port                         Direction  Description
===========================  =========  ======================================
``scan_en``                  in         Scan shift enable
``test_mode``                in         Holds both resets off and selects test
``scan_in[186:0]``           in         Scan chain inputs
``scan_out[186:0]``          out        Scan chain outputs
===========================  =========  ======================================

Hold ``scan_en`` and ``test_mode`` low in functional operation.

Resets and initialization
-------------------------

After ``rst_n`` is released, every tag array is cleared by a walk over its
64 sets, which takes about 70 cycles. BUSY is set and ``req_ready`` stays
low until it ends. While ``rst_n`` is low, ``req_ready``, ``out_valid``,
``axi_arvalid`` and ``axi_rready`` are low from the moment it falls, so no
transfer completes on any edge while the core is in reset. While
``reg_rst_n`` is low, ``reg_ack`` is low.

A reset of one domain alone behaves as follows.

``rst_n`` alone
  Every request, sector and read in flight is dropped, and the frame table,
  STATUS and the BIST results are cleared. The fabric must drop its
  outstanding reads with ``rst_n``. After the reset, an R beat whose ARID
  names a sector or metadata line that the design is waiting for is taken
  as its answer, and a beat whose ARID names nothing that the design waits
  for is dropped. The design can wait for a sector or line before the read
  with its ARID has been sent, and it cannot tell a late beat of a read
  issued before the reset from the answer of a read made since with the
  same ARID. A register access that is pending on the register port
  waits, with ``reg_ack`` low, until the core is out of reset, and is then
  done in full. It is done during initialization, so a command in a
  CONTROL write is ignored, while CLEAR_ERR acts.

``reg_rst_n`` alone
  The core keeps running, and requests and the output are unaffected. A
  register access that is pending when ``reg_rst_n`` falls may or may not
  be done. After the reset ends, the port takes the next access once the
  core side has returned to idle, a few cycles later, and ``reg_ack`` stays
  low until that access is done.

Requests that meet
------------------

======================================================  =====================================================================
Case                                                    Outcome
======================================================  =====================================================================
The same block twice in flight                          Both get the block's data. The second reads the cached line or joins
                                                        the fill in flight. One AXI read is made for each sector
A block requested while its fill is pending             The request takes the sectors that have arrived and waits for the
                                                        rest of the same fill. No second read is made
Two footprints that overlap                             Each is returned whole, in request order
A frame table write during traffic                      Requests accepted before ``reg_ack`` rises may use the old or the new
                                                        entry. Write a slot only when no request for it is in flight
A command written during traffic                        It waits until every accepted request has been returned
BIST started with traffic in flight                     As any command. Requests wait until BIST and the clearing are done
Two reads of one metadata line in flight                Cannot happen, since a metadata miss holds every later group until
                                                        its line arrives
Fill beats of one line in any order, interleaved with   Each sector goes to every request that waits for it, in request order
other lines' beats
======================================================  =====================================================================
