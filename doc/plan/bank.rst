Cache bank
==========

The bank partition ``rc_bank`` holds one quarter of the cached blocks, the
blocks whose coordinates have ``{by[0], bx[0]}`` equal to the bank number.
It is four-way set associative with 64 sets and one 128-byte block per
line. It takes lookups from the front end on ``lk_``, answers each with
exactly ``lk_count`` sectors on ``rsp_`` in lookup order, asks for missing
lines on ``fr_`` and takes the returned sectors on ``fill_``. Four 64x28
tag SRAMs (``u_tag0`` to ``u_tag3``, one per way) and eight 256x128 data
SRAMs hold the lines. Data pair ``s`` (``u_data{2s}`` with bits 127:0 and
``u_data{2s+1}`` with bits 255:128) holds sector ``s`` of every line at
address ``{set, way}``, so a line is read whole in one access.

Between the SRAMs and the ports sit four structures in flip-flops: the
lookup FIFO, the fill table (one row per line whose fill is in flight),
the wait queue (one entry per sector still to be returned) and the
response register. ``WAIT_DEPTH`` sets both the number of queue entries
and the number of fill table rows. It must be a multiple of four from 8 to
32, because a line read is rotated into four queue lanes (see Wait queue).

Address split and tag word
--------------------------

For a block at ``(bx, by)`` in reference slot ``ref``, the set is
``{by[3:1], bx[3:1]}`` and the tag is ``{ref[3:0], by[12:4], bx[12:4]}``.
The front end sends both on ``lk_set`` and ``lk_tag``.

========  =========  ===============================================
Bits      Field      Meaning
========  =========  ===============================================
21:0      tag        Tag of the line (bits 21:18 are the slot)
22        valid      The line holds good data for all its sectors
25:23     count      Sector count of the line, 1 to 4
27:26     spare      Written as zero and ignored
========  =========  ===============================================

A line whose fill is in flight is marked pending by its fill table row,
not in the tag word. While a row holds way ``w`` of a set, the row stands
in for the tag word of that way (see Effective tags). This removes the
tag write that a pending bit would need at every miss, which would cost a
lookup slot and open a window in which a later lookup reads a stale word.
The count is written when the line is installed and is not compared,
since a lookup always returns ``lk_count`` sectors.

Pipeline
--------

A lookup takes three edges from its tag read to its data in the response
register. With the names of the hit latency budget (edge 4 tag SRAMs take
the set, edge 5 data SRAMs take ``{set, way}``, edge 6 line in the
response register), a lookup whose read edge is ``t`` goes through:

=======  ======  =====================================================================
Edge     Budget  Action
=======  ======  =====================================================================
``t``    4       The tag SRAMs capture the set. The tag register captures the lookup.
``t+1``  5       Commit. The data SRAMs capture ``{set, way}`` and the lookup takes
                 its queue entries, its fill table row on a miss, its ``fr_`` request
                 on a miss, and leaves the FIFO (``lk_credit`` pulses in the cycle
                 after).
``t+2``  6       Sectors read at ``t+1`` are in their queue entries. When the
                 lookup's first sector is the queue head, sectors 0 and 1 are in the
                 response register instead.
=======  ======  =====================================================================

The cycle between ``t`` and ``t+1`` is the tag stage. In it the four tag
words are compared with the lookup's tag and the way is selected onto the
data SRAMs' address. This compare and select, through the BIST collar's
mux, is the critical path of the bank, so nothing else is placed on it.
The lookup is compared with the fill table one cycle earlier, in the
cycle before ``t``, and the result is registered at ``t`` (see Effective
tags). For a lookup read straight from the port, that compare takes
``lk_set`` and ``lk_tag`` in the cycle they arrive. Everything else that the tag stage decides (outcome, victim, queue
and table updates) ends in flip-flops.

Lookup FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

Every lookup that arrives is written into the lookup FIFO of
``LK_CREDITS`` entries and stays there until it commits. ``lk_credit``
pulses once for every lookup that commits, one cycle after its commit
edge. The FIFO has a read pointer (the next lookup to read the tags) apart
from its head (the oldest lookup not yet committed).

A lookup that arrives when the FIFO holds no lookup that still has to be
read, and the tag port is free at that edge, is read at the edge it
arrives on: ``lk_set`` goes through the address mux to the tag SRAMs, and
the tag register takes ``lk_tag`` and ``lk_count`` straight from the port.
The SRAMs' input registers are the receiving registers of ``lk_set``. The
lookup is also written into the FIFO, so it can be read again. A lookup
read at the edge where the lookup ahead of it fails to commit is
discarded, whether it came from the FIFO or the port, and is read again
after the failed one.

Outcomes
~~~~~~~~

The tag stage sorts the lookup into one of three outcomes, using the
effective tags of its set.

Hit
  A way holds the block, valid, with no row. The line is read at ``t+1``
  and every sector the lookup asks for is taken from that read.

Join
  A fill table row holds the block. The lookup reads the row's way at
  ``t+1`` as a hit does. It takes from that read every sector whose
  arrival bit is set in the tag stage, and every sector at or above the
  row's count. Each of its other sectors waits in its queue entry for the
  row's beat. A joined sector that has already arrived carries the row's
  error bit for that sector.

Miss
  Neither. The lookup takes a victim way and a free row, sends one fill
  request and waits in its queue entries for every sector.

A block's sector count is fixed between invalidations, so ``lk_count``
always equals the count of a row or line that holds the block. The join
rule for sectors at or above the row's count only keeps the bank from
waiting for ever when that assumption is broken.

Effective tags
~~~~~~~~~~~~~~

The fill table is the authority on pending lines. For a lookup read at
edge ``t``, way ``w`` of its set is pending when a row that is busy after
``t`` holds that set and way. A pending way never hits, whatever its tag
word holds, and is never a victim. The lookup joins the row whose set and
tag equal its own.

In the cycle before ``t`` the lookup is compared with every row that is
busy and is not freed at ``t``. The results, a pending mask of four bits
and a one-hot row match, are registered at ``t``. The one row that this
compare cannot see is the row taken at ``t`` by the lookup ahead, which
is in the tag stage in that same cycle and commits as a miss at ``t``.
When that miss is in the same set, the lookup read at ``t`` does not
commit and reads its tags again (see Stalls and bypasses). By then the
new row is in the compare.

A lookup is therefore compared with every miss ahead of it before it
allocates. Two lookups of one absent block in consecutive cycles give one
miss, one replay and then one join, and never two rows or two ways.

The only other change to a set under a lookup is a completed line's tag
rewrite, and its row is freed at the same edge as that rewrite lands (see
Fill beats). A lookup whose read came before the rewrite still sees the
row, and a lookup read after the rewrite sees the new word and no row, so
a rewrite never needs a lookup to read its tags again.

Victim choice
~~~~~~~~~~~~~

The victim is chosen among the ways of the set that are not pending:

1. the lowest-numbered way whose tag word is invalid, if there is one;
2. otherwise the first way at or after the bank's rotation counter, in
   the order counter, counter + 1, and so on modulo 4.

The two-bit rotation counter resets to zero and advances by one at every
miss that commits (not at a replay). Correctness does not depend on which way is taken as long as it is
not pending.

Fill table
----------

The fill table has ``WAIT_DEPTH`` rows. A miss writes the lowest-numbered
free row at its commit edge.

=========  =====  =========================================================
Field      Bits   Meaning
=========  =====  =========================================================
busy       1      The row holds a line whose fill is in flight
set        6      Set of the line
way        2      Way allocated to the line
tag        22     Tag of the line
count      3      Sectors requested (``lk_count`` of the miss)
arrived    4      Sector ``s`` has been written to the data SRAMs
error      4      Sector ``s`` arrived with ``fill_err``
=========  =====  =========================================================

Every busy row has at least one queue entry waiting on it (the miss's own
entries wait for all its sectors), so a free row always exists when the
queue has room for a miss. The table never refuses a miss on its own.
The line fields of the lowest free row are written in every cycle that a
lookup is in the tag stage, and only a miss marks the row busy, which
keeps the commit decision off the rows' clock gates.

Fill beats
~~~~~~~~~~

A beat goes through three registers. The fill register captures the port
at edge ``f``. In the match stage the beat is compared with every row. It
matches a busy row when its set and way are the row's, its sector is below
the row's count and that sector's arrival bit is clear. A beat whose ARID
names a sector that the bank is waiting for is therefore taken as that
sector's answer. A beat that matches no row is dropped, and is written
neither to the data SRAMs nor to the wait queue. This includes a second
beat for a sector that has already arrived, such as the late answer of a
read issued before a reset.

A row waits for its sectors from the edge its miss commits, which is
before the front end sends the reads. A late answer of a read issued
before a reset, whose ARID a read made since has taken again, is therefore
taken as the new read's answer when it arrives after the new miss has
committed and before that sector's own beat. The bank cannot tell the two
beats apart, since ARID has no spare bit, so the fabric must drop its
outstanding reads with ``rst_n`` (Elvas-RC interface, section Resets and
initialization).

=======  =============================================================================
Edge     Action
=======  =============================================================================
``f``    The fill register captures ``fill_``. No lookup reads the tags at ``f+1``.
``f+1``  The row's arrival bit and error bit for the sector are set. When this was the
         row's last missing sector, the rewrite register takes the new tag word (tag,
         valid set when no sector had an error, count).
``f+2``  The sector is written to its data pair at ``{set, way}``. A completed line's
         tag word is written at this edge and its row is freed. No lookup reads the
         tags at ``f+2`` when a rewrite lands there.
``f+3``  Every queue entry that was waiting on this row and sector before this edge
         takes the data and the error bit.
=======  =============================================================================

The forward comes one edge after the write so that it never falls on an
edge where queue entries take a line read (those edges follow a data read,
and a data read never shares an edge with a write). Each of the four queue
lanes then needs one shared source instead of a mux in every entry.

Because the tag SRAM has no write mask, the row keeps the tag and count to
write the whole word. A line with an errored sector is installed with
valid clear, so a later lookup misses and fetches it again, while every
lookup that joined the row gets the errored sector with ``rsp_err`` set.

Late joins
~~~~~~~~~~

A join and a beat of the same row never race. No lookup reads the tags at
``f+1``, so no commit happens at ``f+2``. A lookup that commits at or
before ``f+1`` sees the arrival bit clear, and its entries exist from its
commit edge, so they take the beat at ``f+3``. A lookup that commits at
``f+3`` or later sees the bit set, and its data read at its commit edge
comes after the write at ``f+2``. Its entries are new at ``f+3`` and are
not touched by the forward at that edge.

A row freed at ``f+2`` can be taken again only by a miss that commits at
``f+4`` or later, since no tag read happens at ``f+1`` or ``f+2``. The old
row's last forward at ``f+3`` therefore never reaches a new miss's
entries.

Data SRAM port
~~~~~~~~~~~~~~

At any edge the data SRAMs take either one fill write or one lookup read.
A fill write enables only the pair of its sector, so only the sectors that
the fill request listed are ever written. The lookup read enables all
eight. The write wins: the lookup that would read the data SRAMs at
``f+2`` is held in the FIFO for one cycle, by not reading its tags at
``f+1``. This costs one lookup slot per beat, even for a beat that is
dropped.

Stalls and bypasses
-------------------

These are all the stalls and bypasses of the bank.

==========  ==============================================================================
Name        Rule
==========  ==============================================================================
Fill slot   No tag read at an edge where the fill register holds a beat.
Rewrite     No tag read at an edge where a completed line's tag word is written.
Walk        No tag read while a walk runs.
Replay      A lookup in the tag stage that cannot commit stays at the FIFO head and is
            read again. Its cause is one of: the lookup ahead of it committed as a miss
            in the same set at its read edge (any outcome), the queue has fewer free
            entries than its ``lk_count`` (any outcome, counted as the queue stood
            after the read edge, so entries sent at the commit edge do not count), or
            it misses and either the front end has no fill request credit or all four
            ways of its set are pending. A lookup read at ``t`` that fails at ``t+1``
            is read again at ``t+2`` at the earliest, and the lookup read at ``t+1``
            behind it is discarded and read again after it.
FIFO        A lookup arriving with no unread lookup in the FIFO reads the tags at the
            edge it arrives on.
Table       The rows that stay busy after the read edge override the tag words of the
            ways they hold and turn a lookup of a pending block into a join.
Forward     A beat is written into every entry waiting on it one edge after its data
            write.
Response    The first two sectors of a line read at ``t+1`` go straight into the
            response register at ``t+2`` when the lookup's sector 0 is the queue head.
==========  ==============================================================================

A replay repeats until its cause is gone. A replay for a miss ahead in the
same set happens once, since the miss is in the table at the next read. A
queue that is short of entries drains as the gather returns credits, a set
with four pending ways frees one as its last beat arrives, and the front
end returns fill request credits as it issues reads, so a replay cannot
block the bank for good.

Wait queue and responses
------------------------

The wait queue is a ring of ``WAIT_DEPTH`` sector entries in lookup order.
A lookup that commits takes ``lk_count`` entries at the tail, sector 0
first, all at once, and only when that many are free.

=========  =====  =========================================================
Field      Bits   Meaning
=========  =====  =========================================================
ready      1      The data is in the entry
reading    1      The data arrives from the data SRAM read at the next edge
row        log2   Fill table row that the entry waits on
sector     2      Sector index within the line
error      1      The sector came with an AXI error
data       256    The sector
=========  =====  =========================================================

Entry ``i`` always takes lane ``i mod 4`` of the line read, and the line is
rotated by the tail position of the lookup before it is written, so sector
``s`` of a lookup whose first entry is ``e`` lands in entry ``e + s``.

Each cycle the bank loads the response register when it holds a response
credit or one arrives in that cycle. It starts with ``RSP_CREDITS``
credits, spends one per beat and regains one for every ``rsp_credit``
pulse, which it registers at its port. ``RSP_CREDITS`` follows from the
response credit loop (section Spine stages of the top level).

Lane 0 takes the queue head when it is ready, and lane 1 takes the entry
after it when that one is ready too. When the head is instead reading, the
head is sector 0 of the lookup that committed at the previous edge, and
the register takes sector 0 of the data SRAM read, with sector 1 in lane 1
when that entry is reading as well. Otherwise no beat is sent. Sent
entries are freed at the edge the register is loaded.

===============  ==========================================================
Port             Meaning
===============  ==========================================================
``rsp_valid``    2'b01 or 2'b11 for one cycle per beat, 2'b00 otherwise
``rsp_err``      Lane's sector came with an AXI error
``rsp_data``     Lane 0 in bits 255:0, lane 1 in bits 511:256
===============  ==========================================================

The queue is read through two banks of even and odd entries, each with a
one-hot pointer held in flip-flops, and a lane swap, so no read needs a
``WAIT_DEPTH``-way mux.

Fill requests
~~~~~~~~~~~~~

A miss loads the fill request register at its commit edge, so ``fr_valid``
is high for one cycle with the set, the victim way, the tag and
``lk_count``. The bank holds ``FR_CREDITS`` credits at reset, spends one
per request and regains one for every ``fr_credit`` pulse.

Walks, busy and idle
--------------------

A walk writes every set of the four tag SRAMs and blocks lookups while it
runs. The init walk starts when the bank leaves reset and writes zero to
the four ways of sets 0 to 63, one set per edge. A pulse on ``cfg_inval``
starts an invalidation walk. With ``cfg_inval_all`` it is the same as the
init walk. Without it, it reads each set and writes it back at the next
edge with every word whose ``tag[21:18]`` equals ``cfg_inval_ref`` set to
zero, so it takes two edges per set.

``cfg_busy`` is high from the cycle after ``rst_n`` is released, or the
cycle after ``cfg_inval``, and falls in the cycle after the edge that
writes set 63. It is also high from the second edge that samples ``rst_n``
low. ``cfg_idle`` is high when, at the previous edge, the lookup FIFO was
empty (so no lookup was held or in the tag stage), the wait queue was empty
and no fill table row was busy. The top pulses ``cfg_inval`` only while the
bank is idle and not busy, so a walk never meets a lookup or a fill.

BIST and scan
-------------

The bank registers the BIST broadcast once (``bist_mode``, ``bist_ce``,
``bist_we``, ``bist_addr``, ``bist_wdata``, ``bist_expect`` and
``bist_clear``) and drives all twelve collars from that register. Each
collar, inside its SRAM wrapper, holds a sticky fail bit.

==============  =====================
``bist_fail``   Instance
==============  =====================
3:0             ``u_tag0`` to ``u_tag3``
11:4            ``u_data0`` to ``u_data7``
==============  =====================

The march overwrites the tag arrays, so the top runs an invalidation of
every line after it. ``scan_out`` is driven low in the RTL. The flow
stitches the chains and the clock gates take ``scan_en`` as their test
enable.

Size and timing
---------------

``WAIT_DEPTH`` is set from a mapped cell count. The RTL was mapped with
Yosys onto the PDK's RVT cells at the SS corner (``dfflibmap`` and
``abc``), with the SRAMs as black boxes. The counts include the twelve
SRAM macros and the clock gates.

============  ======  ===========  ===========
WAIT_DEPTH    Cells   Flip-flops   Clock gates
============  ======  ===========  ===========
8             14,107  4,104        20
12            17,263  5,359        28
16            19,372  6,604        36
20            22,072  7,871        44
24            24,609  9,119        52
============  ======  ===========  ===========

The default of 16 is nearest the planned 20,000 cells. Each further four
entries add 2,100 to 2,700 cells, mostly the 1,024 data flip-flops and their
share of the read mux. With the 28 scan chains of the bank, 16 entries give
about 240 flip-flops per chain, and a depth above 20 would exceed the
limit of 300.

The tag-to-address path was timed with OpenSTA in OpenROAD on that
netlist after ``repair_design`` and ``repair_timing``, with no placement
and no wire load. From the tag SRAM's clock-to-output of 218 ps it runs
through seven cells (the compare, the way encode and the collar mux) to
the data SRAM address pins, arriving at about 660 ps against 920 ps
required (1 ns less 30 ps uncertainty and 50 ps setup). The slowest path
to a flip-flop in that run starts at ``lk_set`` with an assumed 400 ps
input delay and goes through the FIFO bypass mux and the fill table
compare, with about 7 ps to spare. Both figures rest on the SRAMs'
typical-only timing and on an unplaced netlist, so they are estimates.

Ordering rules
--------------

These hold in every state and are what a model of the bank must check.

* At most one busy row holds a given set and way, and at most one a given
  set and tag.
* In a set, the valid tag words of the ways that are not pending differ
  from each other and from the tags of the set's busy rows.
* Every busy row has a waiting entry, and an entry waits only on a busy
  row whose arrival bit for its sector is clear, or on a beat between its
  match edge and its forward edge.
* The bank answers in lookup order, with ``lk_count`` sectors for each,
  sector 0 first, each with its own block's data and error flag.
* No fill request names a set and way that a busy row already holds.
* Every state can drain to idle once lookups stop, given that the gather
  returns response credits and the front end returns fill request credits
  and every requested sector.
