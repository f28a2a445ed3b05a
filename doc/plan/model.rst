Bank models
===========

The ordering rules of ``rc_bank`` are checked by two Murphi models in
``model/``, both run by the explicit-state checker Rumur. The message model
(``bank_msg.m``) treats each lookup, fill request, read and fill beat as one
atomic step and checks the protocol between them. The cycle model
(``bank_cycle.m``) follows the bank pipeline of the cache bank specification
edge by edge, with the lookup FIFO, the tag stage, the fill table, the
fill beat's match, write and forward stages, the wait queue and the
response register, and with exactly the stalls and bypasses that the
specification lists.

Both models use the smallest bank at which requests collide: one set, two
ways, two sectors per line, three wait-queue entries and three fill table
rows, and three blocks that map to the set, so that a third block forces an
eviction. Each block's sector count comes from the metadata and is fixed for
a run. Every mix of one- and two-sector blocks is a start state.

Running the models
------------------

Install the checker once with ``apt-get install -y rumur``. Then run::

    make -C model model

Each model is translated to C in ``build/model/``, compiled with
``cc -O2 -mcx16`` and run with four threads and a limit of 300 s. The make
prints the state count and the verdict of each model and stops with an
error when a model reports an error, an uncovered case, a failed property
or a time-out, or when ``rumur`` is missing. The full log of each run is
``build/model/NAME.log``. A counterexample trace is at the end of the log,
one clock edge (or message) per step.

The models run outside CI.

========================  ==========  ===============  ==========
Model                     States      Rules fired      Run time
========================  ==========  ===============  ==========
``bank_msg``              557,216     2,073,348        8 to 12 s
``bank_cycle``            1,883,288   11,445,145       56 to 58 s
========================  ==========  ===============  ==========

Both pass. Run times are for four threads on the development machine while
other jobs shared it.

What the models check
---------------------

Both models check the ordering rules of the specification (Cache bank,
section Ordering rules) as invariants, and report a message that the state
does not expect as an error:

* at most one busy row holds a way, and at most one a tag,
* the valid tag words of ways that are not pending differ from each other
  and from the tags of busy rows,
* every busy row has a waiting entry, and an entry waits only on a busy row
  of its own block whose arrival bit for its sector is clear, or on its
  beat between that beat's match edge and its forward edge,
* every fill request and every read in flight belongs to a busy row, and no
  read ID is issued while a read with that ID is outstanding,
* a fill beat that matches no row, or a second beat for one sector, is an
  error (the bank drops such a beat, and here none may occur),
* the bank answers in lookup order, with ``lk_count`` sectors for each,
  sector 0 first, each carrying its own block's sector and exactly the
  error flag of the read that brought it.

Data is checked through ghost fields. Every sector carries the block and
sector that it was read for and a flag for an error response, and every
queue entry carries the block and lookup that it answers. When a miss takes
a victim, the victim's data words are made undefined, so a read of a sector
that never arrived stops the run.

Deadlock is checked in two ways. The message model uses a Rumur liveness
property: from every reachable state, a state with an empty queue and no
lookup held can be reached. Rumur proves that property on one thread at a
few hundred states a second on the cycle model, far past the time limit, so
the cycle model counts edges instead. While no read, fill request, fill
beat or response credit is owed to the bank, a bank that holds a lookup,
an entry or a row must commit a lookup or send an answer within four
edges. Because the queue
is finite and answers leave it in order, a bank that keeps progressing
answers every lookup.

Message model
-------------

The front end presents one lookup at a time and holds it until the bank
takes it. The bank takes it in one step as a hit, a join or a miss, using
the fill table as the authority on pending lines, as the specification's
effective tags do. A miss may take any way that no row holds, which covers
every replacement policy. It needs a free fill request credit (one in the
model), and the front end turns each request into one read per sector. The
fabric returns any outstanding read in any order, with an OKAY or an error
response. Each beat sets its row's arrival and error bits, writes the data
word, completes every entry waiting on it, and rewrites the tag word (valid
only without errors) when it is the line's last sector. The bank answers
the oldest entry when it is ready.

Cycle model
-----------

One Rumur rule is one clock edge. Its inputs are the neighbours' choices at
that edge: a lookup arriving on ``lk_`` (when the FIFO has room), a beat on
``fill_`` for any outstanding read, a response credit from the gather, and
the front end turning its oldest fill request into reads. Any delay of
these is allowed, so every credit and fabric latency is covered. The model
has two lookup FIFO entries and one response credit. It starts from six
setups:

* two fill request credits, where two misses can commit on consecutive
  edges, with each of the four mixes of one- and two-sector blocks,
* one credit, where a miss can find none, with one block of one sector and
  two of two,
* two credits and error responses on sector 0, with the same mix.

Error responses multiply the states by about 25, so they are drawn in one
setup only, and on sector 0 only. That setup has every error case that the
specification names: a join of a row with an errored sector, a one-sector
line that completes with an error, and the forward of an errored beat.

=================  ==================================================================
Rule               How the model applies it
=================  ==================================================================
Pipeline           The head reads the tags at edge t and commits at t+1, using the
                   tag words, the fill table and its arrival bits as they stand
                   after edge t.
Fill slot          No tag read at an edge where the fill register holds a beat.
Rewrite            No tag read at an edge where a completed line's tag word is
                   written.
Replay             A head that cannot commit (queue short, every way pending, or no
                   fill request credit) is read again at the following edge at the
                   earliest. The read behind it is discarded, so the model does not
                   make it.
FIFO               A lookup arriving with no unread lookup in the FIFO reads the tags
                   at its arrival edge.
Table              The fill table overrides the tag words of the ways it holds and
                   turns a lookup of a pending block into a join.
Forward            The beat completes every entry that waited on its row and
                   sector before its forward edge, one edge after its data write.
Response           Lane 0 takes a ready head and lane 1 a ready entry after it. A
                   head that is reading is sent from the data read, with a reading
                   sector 1 in lane 1.
Fill beats         Edge f captures the beat, f+1 sets the arrival and error bits and
                   loads the rewrite register after the line's last sector, f+2
                   writes the data word and, for a completed line, the tag word,
                   and frees the row, f+3 forwards.
SRAM ports         A tag read and a tag rewrite, or a data read and a data write, at
                   one edge is an error. So is a forward at an edge where entries
                   take a line read, and a commit at an edge that frees a row,
                   which the specification rules out.
=================  ==================================================================

Walks (``cfg_inval`` and the init walk) are left out. The model starts
after the init walk, and the top starts a walk only when the bank is idle.

Every case that the design review's finding R1 names, and the others that
the specification discusses, is a cover point that must be reached, or the
run fails:

========================================================  ===========
Cover point                                               Times hit
========================================================  ===========
Beat arrives ahead of a lower sector of its line          498,078
Join takes an arrived sector and waits on another         11,700
Join of a one-sector line whose beat is in the match      20,553
stage (the beat lands between tag read and commit)
Join of a line whose last beat is in the match stage      24,453
Join of a row written at the previous edge (two           14,120
lookups of one absent block on consecutive edges)
Line completes with an error                              1,210,979
Fill slot holds a lookup back                             3,186,717
Rewrite holds a lookup back                               1,792,998
Replay, queue short                                       3,482,936
Replay, every way pending                                 4,262
Replay, no fill request credit                            440
Lookup reads the tags on arrival                          413,442
Response bypass from the data read                        1,308
Beat holds two sectors                                    122,261
========================================================  ===========

Results
-------

The bank as specified meets every ordering rule at this size, and every
state can drain. The checks did not fail on the specified design.

Note that the row must not be freed at ``f+1`` with the forward at
``f+2``. A miss that commits at ``f+1`` could then be given the row freed
at that edge, and the forward, which finds its entries by row number, would
complete the new miss's entry with the old line's sector. A copy of the
cycle model with that timing failed so in 5,370 states. With the row freed
at ``f+2`` and no tag read at ``f+1`` or ``f+2``, a freed row is taken
again at ``f+4`` at the earliest, after its last forward. The model checks
that no lookup commits at an edge that frees a row.

The models needed these rules where the specification leaves a choice. Each
is safe as modelled, and the RTL must follow it or be checked again:

* The queue's free entries are counted in the tag stage. Entries that the
  response register frees at the commit edge do not count for that commit.
* The rotation counter advances only when a miss commits, not when a miss
  replays.
* A lookup arriving at the edge where the head fails to commit is not read
  at that edge, because the head still has to be read.

The effective tags are modelled as the specification defines them, from
the table as it stands after the read edge. The registered form in the
RTL (busy rows not freed at ``t``, and the miss ahead) gives the same
result, since no tag read happens at an edge that frees a row. The model
does not check that form itself.

The join's rule for sectors at or above the row's count is not exercised,
because a block's count is fixed between invalidations and a lookup's
``lk_count`` then always equals its row's count. Those sectors would be
read from the way's old line.

What the models leave out
-------------------------

* More than one set, and more than two ways, two sectors and three queue
  entries. Sets are independent apart from the shared ports and the fill
  slot, which the model has.
* The queue's ring, lanes and rotation, the two-sector response width
  beyond order, and the credit counts of the real design (4 lookups, 4
  fill requests, 4 response beats). The model uses 2, 2 or 1, and 1, with
  any credit delay.
* Walks, BIST, resets, and invalidation.
* In the cycle model, error responses on sector 1, and errors with other
  mixes of block sizes. The message model has errors on every sector and
  every mix.
* A lookup count that differs from the line's count.

Broken copies
-------------

A copy of ``model/`` was made under ``build/model/`` with the fill slot
stall removed from the cycle model, and ``make model`` was run on it. It
failed after about 3,000 states with ``data SRAMs read and written at one
edge``, and the make stopped with an error. Further copies, each with one
rule broken, failed as follows. Each failure is a directed test for the
bank. State counts of a failing run vary a little with the thread
schedule.

=================================  =======  ============================================  =======
Broken rule                        Model    Failure                                       States
=================================  =======  ============================================  =======
Join waits for every sector (R1)   message  entry waits on an arrived sector              2,670
The same, without that invariant   message  deadlock                                      36,945
The same, without that invariant   cycle    no progress while nothing is owed             119,994
Join reads every sector            message  read of an undefined data word                4,516
Victim may be a pending way        message  two rows hold one way                         298
Line with an error is kept         message  answer error flag differs from the read       5,570
Join drops the row's error bit     message  answer error flag differs from the read       12,090
Beat not forwarded                 message  entry waits on an arrived sector              78
No fill slot                       cycle    data SRAMs read and written at one edge       3,130
No rewrite stall                   cycle    tag SRAMs read and written at one edge        1,747
Join counts the beat in the match  cycle    read of an undefined data word                7,715
stage as arrived
Tag stage misses a row written at  cycle    two rows hold one tag                         90
the previous edge
Forward at the write edge          cycle    forward and line read reach the queue at one  9,052
                                            edge
=================================  =======  ============================================  =======

Directed tests
--------------

Each scenario below must pass on the bank and end with the bank idle. A
top-level testbench cannot place a beat on an exact bank edge, so it sweeps
the AXI slave's delay for the named beat over a window of ten cycles
around the second request, checks every returned sector against the
block's address and counts the AXI reads. X and Y are blocks of one bank
and one set.

#. X has two sectors. Request X, return X.1, request X again before X.0
   returns, then return X.0. Both requests return X.0 and X.1, with two AXI
   reads in all.
#. X has two sectors. Request X, return X.0, and request X again so that
   its lookup reaches the bank in the cycle X.1 enters the bank. Both
   requests return X.0 and X.1, with two AXI reads in all.
#. X has one sector. Request X, and request X again so that its lookup
   reaches the bank in the cycle X.0 enters the bank. Both return X.0, with
   one AXI read.
#. X has one sector. Request X, return X.0, and request X again so that its
   lookup arrives one or two cycles after X.0 enters the bank, where the
   fill slot and the rewrite hold it back. The second request returns X.0
   as a hit, with one AXI read in all.
#. X is not cached. Send two requests for X in consecutive cycles. Both
   return X, with one AXI read per sector.
#. X and Y have one sector. Request X, and request Y so that Y's lookup
   misses within three cycles of X.0 entering the bank, while X's row is
   freed. Y returns Y.0, never X.0.
#. X has two sectors. Request X, return X.0 with SLVERR, request X again,
   then return X.1. Both requests return X.0 with ``out_err`` set and X.1
   clean. A third request for X reads both sectors again.
#. Fill every way of one set with pending lines and request one more block
   of that set. It waits until a line completes, and every request returns
   its own data.
