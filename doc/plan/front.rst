Front end
=========

The front-end partition ``rc_front`` turns footprint requests into work
for the banks and the gather. It captures each request, splits it into
2x2 groups, looks up the sector counts of the group's blocks in a two-way
metadata cache, and sends one lookup to each bank that holds a block of
the group together with a group descriptor to the gather. It also turns
the banks' fill requests and its own metadata misses into single-beat AXI
reads, holds the frame table, clears the metadata tags after reset and on
command, and passes the BIST broadcast to its four SRAMs.

The metadata cache has 64 sets of two ways. Each way is one 64x28 tag
SRAM (``u_mtag0``, ``u_mtag1``) and one 64x256 data SRAM (``u_mdata0``,
``u_mdata1``). A line is the 256-bit metadata line of an 8x8-block tile.
The SRAM wrappers sit directly in ``rc_front``, so their instance names
are the ones that the BIST map and the floorplan use.

=========================  ==============================================================
Module                     Contents
=========================  ==============================================================
``rc_front_split``         Request capture, hold register, group splitter
``rc_front_meta``          Metadata lookup stages 1 and 2, miss handling, SRAM port control
``rc_front_walk``          Tag clearing walk, ``cfg_busy``
``rc_front_dispatch``      Lookup and descriptor credits, ``lk_`` and ``grp_`` registers
``rc_front_fill_queue``    Fill request queue of one bank (four instances)
``rc_front_read``          Read arbitration, address pipeline, AR output register
``rc_front_frames``        Frame table and ``cfg_`` register bus
=========================  ==============================================================

Request capture and splitting
-----------------------------

``req_ready`` is a register. It is high when the hold register will be
empty after the current edge, the tag walk is not running and the
partition is out of reset. A request taken while the splitter is free
goes straight into the splitter, so that its first group can read the
metadata SRAMs in the next cycle. A request taken while the splitter is
busy waits in the hold register, and ``req_ready`` falls until the
splitter takes it. The splitter loads the next footprint at the edge that
takes the last group of the current one, so you can send one single-group
footprint per cycle with no gap.

The splitter keeps the group position as column and row counters and the
group coordinates ``gx = x[12:1]`` and ``gy = y[12:1]``. Both coordinates
wrap modulo 4096, which gives the block wrap modulo 8192. Groups leave in
the footprint order of the interface specification (section Footprint
order), one per cycle. For the group in column ``c`` and row ``r`` of a
footprint with origin ``(bx, by)`` and width ``W = w1 + 1``:

* the left blocks are absent in column 0 when ``bx`` is odd, and the right
  blocks are absent in the last column when ``bx + w1`` is even,
* the top blocks are absent in row 0 when ``by`` is odd, and the bottom
  blocks are absent in the last row when ``by + h1`` is even,
* the block of bank 0 has raster index ``(2r - by[0]) * W + 2c - bx[0]``,
  bank 1 adds 1, bank 2 adds ``W`` and bank 3 adds ``W + 1``, all modulo
  256,
* ``grp_last`` is set on the last column of the last row.

An absent block has ``grp_present`` low, ``grp_count`` zero and a block
index of zero in the descriptor. A footprint has 1 to 81 groups.

Metadata lookup
---------------

A group reads both ways of one set. The set is ``{y[5:3], x[5:3]}`` and
the tag is ``{ref, y[12:6], x[12:6]}``. The tag word is:

========  =========  ===============================================
Bits      Field      Meaning
========  =========  ===============================================
17:0      tag        ``{ref[3:0], y[12:6], x[12:6]}`` of the line
18        valid      The way holds a line
27:19     spare      Written as zero and ignored
========  =========  ===============================================

The four entries of a group lie in one line, at ``e = {y[2:0], x[2:0]}``
for each block. In an idle pipeline a group takes these edges, numbered as
in the hit latency budget of the design plan:

=====  ======================================================================
Edge   Action
=====  ======================================================================
0      The request is taken into the splitter.
1      The four SRAMs take the group's set. The group enters stage 1.
2      The tags are compared, each way's four entries are decoded, and the
       hit way's result enters stage 2.
3      The lookups and the descriptor are registered on ``lk_`` and ``grp_``.
=====  ======================================================================

Each way's entries are decoded while the tags compare, so that only the
way select follows the compare on the path from the SRAM outputs.

========  =====================================================================
Code      Result
========  =====================================================================
1 to 4    Sector count. The bank gets a lookup with ``lk_count`` equal to the code
0, 5-15   Error block. ``grp_bad`` is set, ``grp_count`` is 1 and no lookup is sent
========  =====================================================================

An SRAM's read data is valid only in the cycle after the read. Stage 1
therefore reads the arrays again in every cycle that it waits for stage 2,
and it moves on only in a cycle whose read was not displaced by a write.

Dispatch and credits
--------------------

A group in stage 2 leaves when the gather has a descriptor credit and
every bank that it sends a lookup to has a lookup credit. Its lookups and
its descriptor are registered at the same edge. All four lookup slices
carry the same ``lk_set = {y[3:1], x[3:1]}`` and
``lk_tag = {ref, y[12:4], x[12:4]}``, since the four blocks of a group
differ only in bit 0 of each coordinate. Only ``lk_valid`` and
``lk_count`` differ between banks.

The counters start at ``LK_CREDITS`` per bank and ``GRP_CREDITS``. Credit
pulses are registered at the port, so a pulse seen in cycle ``c`` can be
spent at edge ``c + 3``. If a credit spent at edge ``t`` can be spent again
at edge ``t + L``, a bank takes at most ``LK_CREDITS / L`` lookups per
cycle. A full group needs at least two output cycles, so a bank needs at
most one lookup every two cycles, and the four lookup credits keep up
while ``L`` is 8 cycles or less. The eight descriptor credits allow an
``L`` of 16 cycles for the gather.

Metadata misses
---------------

A group that misses stays in stage 2 and holds every later group. Only one
metadata read is outstanding at a time, so two reads of one line cannot
be in flight. The victim is an invalid way if there is one (way 0 first),
else the way that was not used last. One bit per set records the way of
the last group that left stage 2 with a hit or a newly installed line.

The read has ID ``{1'b1, 5'b0, set, way}`` and the address of the
interface specification (section Addresses). Its address register on
``axi_ar`` is loaded at edge 7 after the request when the read path is
idle. The front end registers every ``mfill_`` beat. A beat whose set and
way match the outstanding read answers it, and any other beat is dropped.

* A good beat writes the line into the data SRAM and the tag word into the
  tag SRAM of the victim way at the next edge. The waiting group takes its
  entries from the registered beat and can leave one edge later.
* A beat with ``mfill_err`` set is not installed and the LRU bit does not
  change. Every present block of the waiting group becomes an error block.
  The next group that needs the line misses again and makes a new read.

Stage 1 reads the arrays again after the install, so the next group sees
the new line. It leaves stage 2 two cycles after the waiting group.

Read address generation
-----------------------

Each bank's ``fr_`` requests are written straight into a queue of
``FR_CREDITS`` entries, and ``fr_credit`` pulses in the cycle after a
request leaves its queue. The read path takes one request at a time. A
metadata read is taken first, and otherwise the banks' queues are served
in turn, starting after the bank served last. A fill request becomes
``fr_count`` reads of sectors 0 to ``fr_count - 1``, issued in consecutive
beats. Reads of different requests never interleave.

For a fill request of bank ``b`` the block coordinates are
``x = {tag[8:0], set[2:0], b[0]}`` and ``y = {tag[17:9], set[5:3], b[1]}``,
the slot is ``tag[21:18]`` and the ID of sector ``s`` is
``{1'b0, b, set, way, s}``. The 40-bit address is built in four stages:

=======  ===========================================================================
Stage    Work
=======  ===========================================================================
P0       Request chosen, coordinates and ID rebuilt
P1       Base and row shift of the slot read from the frame table
P2       Row offset ``y << shift`` and column sum ``base + (x << 7)`` (metadata:
         ``y[12:3] << shift`` and ``base + (x[12:3] << 5)``)
P3       Block address, then one beat per sector with ``s << 5`` added
=======  ===========================================================================

The beat goes into the ``axi_ar`` output register, or into a skid register
when the output is full and ``axi_arready`` is low. P3 sends a beat only
while the skid register is empty, so ``axi_arready`` drives only the
output register, its valid bit and the skid register. The output register
holds its beat until ``axi_arready`` is high. ``axi_arlen`` is 0,
``axi_arsize`` is 3'b101 and ``axi_arburst`` is 2'b01. The path issues one
beat per cycle while ``axi_arready`` stays high. A metadata read waits
behind at most the fill requests already in P0 to P3 and the output
registers, which is up to five requests.

Frame table
-----------

The frame table holds 16 slots of four words in flip-flops, 78 bits per
slot. Each word has its own clock gate, enabled by a write to it and by
reset, which clears the table.

=====  ================  =======================================================
Word   Register          Stored bits
=====  ================  =======================================================
0      DATA_BASE_LO      31:7, data base bits 31:7
1      DATA_BASE_HI      7:0 data base bits 39:32, 20:16 data row shift
2      META_BASE_LO      31:5, metadata base bits 31:5
3      META_BASE_HI      7:0 metadata base bits 39:32, 20:16 metadata row shift
=====  ================  =======================================================

``cfg_addr`` is ``{slot, word}``. The bus is registered at the port. An
access with ``cfg_valid`` high in cycle ``t`` writes the word at the end of
cycle ``t + 1``, and ``cfg_rdata`` holds the named word as stored, with the
bits that have no storage at zero, from cycle ``t + 2`` until the next
access. A write reads back the word that it wrote. ``cfg_rdata`` is zero
after reset.

Tag clearing, busy and idle
---------------------------

The walk clears the valid bit of tag words. After reset it writes a zero
word to both ways of every set, one set per cycle. ``cfg_inval`` with
``cfg_inval_all`` does the same. ``cfg_inval`` without it reads each set
in one cycle and writes a zero word, in the next cycle, to each way that
is valid and whose tag bits 17:14 equal ``cfg_inval_ref``. The data SRAMs
and the LRU bits are not touched.

============================  =================================================
Event                         ``cfg_busy``
============================  =================================================
Partition reset               High while the registered reset is active
``rst_n`` first seen high at  High through cycle ``r + 63``, low from edge
edge ``r``                    ``r + 64``
``cfg_inval`` seen at edge    High through cycle ``j + 63`` (all) or ``j + 127``
``j``                         (one slot), low from edge ``j + 64`` or ``j + 128``
============================  =================================================

A ``cfg_inval`` pulse while ``cfg_busy`` is high is ignored. ``req_ready``
is low while ``cfg_busy`` is high and rises at the edge where it falls.

``cfg_idle`` is a register. It is high in a cycle when, in the cycle
before, no request was held (hold register, splitter, stages 1 and 2,
descriptor register), no fill request was queued or in the read path, no
read address was waiting on ``axi_ar``, and neither a request nor a fill
request arrived. A metadata read outstanding keeps its group in stage 2,
so it also keeps ``cfg_idle`` low. ``cfg_idle`` is low from the edge that
takes a request or a fill request.

BIST
----

The broadcast is registered once and drives the four collars. The fail
bits on ``bist_fail`` are, from bit 0, ``u_mtag0``, ``u_mtag1``,
``u_mdata0`` and ``u_mdata1``. The registered ``bist_clear`` is also held
high while the partition is in reset, so a partition reset clears the
collars' fail bits, which have no reset of their own. After a BIST run the
top starts the walk with ``cfg_inval`` and ``cfg_inval_all``. The pulse
must come at least two cycles after ``bist_mode`` is low at the port, as
section BIST broadcast of the design plan requires of every partition.

Clock gating and scan
---------------------

Every register wider than a few bits that has an enable is clocked through
``rc_clock_gate`` with ``test_enable`` on ``scan_en``. Control bits, valid
bits and counters are plain flip-flops with a synchronous reset. The
partition reset is registered once before use. ``scan_out`` is driven low
and the chains are stitched by the flow. ``test_mode`` and ``scan_in`` have
no function in the RTL, and bits 63:46 of ``req_data`` are ignored.

Integration rules
-----------------

* The top gates ``req_valid`` and ``req_ready`` with its reset and command
  logic. The front end sees a transfer when both of its ports are high.
* ``fr_count`` must be 1 to 4. A bank must send a fill request only with a
  credit, and a credit is returned for each request.
* ``cfg_inval`` must be pulsed only while ``cfg_idle`` is high and
  ``cfg_busy`` is low.
* ``mfill_`` beats have no flow control. The front end takes one per cycle.
* The front end has no separate signal for a metadata read error, so the
  gather sees the same ``grp_bad`` for a bad code and for a block whose
  line came back with an error.

Size and timing
---------------

The figures below come from Yosys (read_slang, ABC mapping onto the ASAP7
RVT cells at the SS corner) and from OpenROAD timing after repair_design
and repair_timing on the mapped netlist, with the fakeram SRAMs as black
boxes with their Liberty views. They are taken before placement, with
ideal clocks, no wires, no scan and zero delay at the ports. SRAM timing
comes from typical-only views, so every slack is an estimate.

=============================================  ================================
Figure                                         Value
=============================================  ================================
Flip-flops                                     3,045
Clock gates                                    96
Cells, ABC speed script                        14,138
Cells, ABC default script                      11,489
Worst register-to-register slack               +252 ps (splitter block index)
Worst path from the SRAM outputs               +278 ps (tag compare, way select,
                                               stage 2 register)
Worst path to the SRAM inputs                  +349 ps (install write enable)
Deepest logic after an input port              280 ps (``req_valid`` to the
                                               splitter's clock gate)
=============================================  ================================

The slacks are for the speed script. The 40-bit adders need its prefix
structures. With the ABC default script the block address and the column
sum map to ripple chains and miss 1.0 GHz by up to 350 ps.
