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
``bank_msg``              557,216     2,073,348        9 to 10 s
``bank_cycle``            2,375,212   14,048,332       63 to 67 s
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
Pipeline           The head reads the tags at edge t and commits at t+1. The pending
                   mask and row match are registered at t from the rows busy before
                   t and not freed at t, so the row that the lookup ahead takes at t
                   is not in them. Tag words and arrival bits are used as they stand
                   after t.
Fill slot          No tag read at an edge where the fill register holds a beat.
Rewrite            No tag read at an edge where a completed line's tag word is
                   written.
Replay             A head that cannot commit is read again at the following edge at
                   the earliest. Its causes are a miss committed by the lookup ahead
                   at its read edge (the model has one set, so every such miss is in
                   its set), a queue with fewer free entries than ``lk_count`` after
                   the read edge, and, for a miss, every way pending or no fill
                   request credit. The read behind it is discarded, so the model does
                   not make it.
FIFO               A lookup arriving with no unread lookup in the FIFO reads the tags
                   at its arrival edge.
Table              The registered pending mask overrides the tag words of the ways
                   it names, and the registered row match turns a lookup of a
                   pending block into a join. A row match that names a free row or
                   another block is an error.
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
Beat arrives ahead of a lower sector of its line          633,877
Join takes an arrived sector and waits on another         23,280
Join of a one-sector line whose beat is in the match      37,558
stage (the beat lands between tag read and commit)
Join of a line whose last beat is in the match stage      45,318
Join after a replay behind the miss of its block (two     85,331
lookups of one absent block on consecutive edges)
Line completes with an error                              1,480,090
Fill slot holds a lookup back                             3,975,499
Rewrite holds a lookup back                               2,164,572
Replay behind a miss in the set                           264,600
Replay, queue short                                       4,154,370
Replay, every way pending                                 3,318
Replay, no fill request credit                            280
Lookup reads the tags on arrival                          362,172
Response bypass from the data read                        1,308
Beat holds two sectors                                    153,390
========================================================  ===========

No join commits at the edge after its row's miss. The lookup read behind
the miss replays, so the earliest join commits three edges after the miss.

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

The lookup behind a miss in the same set must replay, and a copy of the
cycle model without that replay fails (see Broken copies). A lookup read at the
edge where the miss ahead commits does not see the new row in its
registered compare. For the same block it misses again and takes a second
row, and for another block it takes the same invalid way as the miss
ahead. Either way two busy rows hold one way (scenarios 5 and 6 below).
With the replay it reads its tags again two edges later, sees the row and
joins it or picks another way, as the specification says.

The effective tags are modelled in the registered form that the
specification gives, so the model checks that form directly. The compare
at the read edge also leaves out a row freed at that edge, which matters
only if the rewrite stall is relaxed.

Three rules of the specification decide cases that the models reach. The
RTL must follow them, or the models must be changed and run again:

* The queue's free entries are counted as the queue stands after the read
  edge. Entries that the response register frees at the commit edge do not
  count for that commit.
* The rotation counter advances only when a miss commits, not when a miss
  replays.
* A lookup read at the edge where the head fails to commit is discarded
  and read again after the head, whether it came from the FIFO or the
  port.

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
  fill requests, 6 response beats). The model uses 2, 2 or 1, and 1, with
  any credit delay.
* Walks, BIST, resets, and invalidation.
* In the cycle model, error responses on sector 1, and errors with other
  mixes of block sizes. The message model has errors on every sector and
  every mix.
* A lookup count that differs from the line's count.

Broken copies
-------------

A copy of ``model/`` was made under ``build/model/`` with the replay
behind a miss in the set removed from the cycle model, and ``make model``
was run on it. In three runs the cycle model failed after 61 to 97 states
with ``invariant "one row per way and one per tag" failed``, and the make
stopped with an error. Further copies, each with one rule broken, failed
as follows. Each failure is a directed test for the bank. State counts of
a failing run vary a little with the thread schedule.

=================================  =======  ============================================  =======
Broken rule                        Model    Failure                                       States
=================================  =======  ============================================  =======
Join waits for every sector (R1)   message  entry waits on an arrived sector              2,670
The same, without that invariant   message  deadlock                                      36,945
The same, without that invariant   cycle    no progress while nothing is owed             148,140
Join reads every sector            message  read of an undefined data word                4,516
Victim may be a pending way        message  two rows hold one way                         298
Line with an error is kept         message  answer error flag differs from the read       5,570
Join drops the row's error bit     message  answer error flag differs from the read       12,090
Beat not forwarded                 message  entry waits on an arrived sector              78
No fill slot                       cycle    data SRAMs read and written at one edge       729
No rewrite stall                   cycle    tag SRAMs read and written at one edge        775
Join counts the beat in the match  cycle    read of an undefined data word                5,187
stage as arrived
No replay behind a miss in the     cycle    two rows hold one way and one tag             61 to 97
set
Replay behind a miss of the same   cycle    two rows hold one way                         111
block only
Forward at the write edge          cycle    forward and line read reach the queue at one  9,488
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
#. X is not cached. Send two requests for X so that their lookups reach
   the bank on consecutive edges. The first misses, the second replays
   and then joins. Both return X, with one AXI read per sector.
#. X and Y are not cached and no way of their set is valid or pending.
   Send a request for X and one for Y so that their lookups reach the bank
   on consecutive edges. Each returns its own data, X and Y take different
   ways, and no AXI read ID is outstanding twice.
#. X and Y have one sector. Request X, and request Y so that Y's lookup
   misses within three cycles of X.0 entering the bank, while X's row is
   freed. Y returns Y.0, never X.0.
#. X has two sectors. Request X, return X.0 with SLVERR, request X again,
   then return X.1. Both requests return X.0 with ``out_err`` set and X.1
   clean. A third request for X reads both sectors again.
#. Fill every way of one set with pending lines and request one more block
   of that set. It waits until a line completes, and every request returns
   its own data.
