Sixth rebuild: make signoff from a fresh clone
==============================================

``make signoff`` was started as one command at 03:11:33 UTC in a fresh
clone of commit 5669244 with an empty ``build/`` (a link to an empty
folder), on the 15-core, 47 GB machine that had kept the fifth rebuild's
databases. Two commits were pulled into the clone while it ran, both before
any stage that reads the files they change had started:

=========  ========  =============================================  ==========================================
Commit     Pulled    Change                                         First stage that read it
=========  ========  =============================================  ==========================================
0999af6    03:32:29  The top's ECO puts its new delay cells next    The front end's first ECO round (03:42:23);
                     to their loads and splits long single-load     the top's steps are switched on for the top
                     nets off the partitions; an ECO preview         only, and the top's ECO did not run
                     target; the grid's own drop check reads
                     sign-off's per-instance power
da6eed2    03:42:08  ``signoff/pending``: the top's drop row        none (the top's whole run did not start)
                     becomes a ``tool:`` row
=========  ========  =============================================  ==========================================

So the partitions ran the scripts of da6eed2 from their first ECO round
on; the stages before it read nothing that changed.

Partitions
----------

Both partitions built side by side from synthesis (bank at 8 threads,
front end at 6). The front end had its routed views at 03:42 (31 min),
the bank at 04:13 (1 h 02 min), as in the fifth rebuild. The bank's
sign-off timing on its routed database (the ECO's first step) read setup
-54.8 ps at SS and hold -5.0 ps at FF, the fifth rebuild's figures to the
tenth of a picosecond.

Front end
~~~~~~~~~

Five ECO rounds (03:42 to 04:55), the clock-gate flavour stage and the
whole run (05:01 to 05:20, 19 min at 4 threads)::

  SIGNOFF FAIL rc_front (not signed off): 26 passed; failed: clocks

Setup +5.1 ps, hold +3.5 ps, port skew 36.6 ps, 2,466.1 um2, 36.06 mW,
16,782 placed standard cells. The miss is clock-pin slew at TT: 65.9 ps
against 60 on eight pins of one leaf, ``clkbuf_split_72`` (BUFx24, 19
registers, ``g_queue[0].u_queue.write_ptr[2]`` at worst). The ECO's
clock-buffer step splits such a leaf when its own timing reads 58 ps or
more at SS; its last round read less, and the round's routing, which
drops the wires of every net on a changed cell's neighbours, clock leaves
among them, left the leaf slower. The fifth rebuild's front end, built
with earlier scripts, passed.

Two further rounds were run by hand on this database, in a clone of
commit e280b0c (``/var/cache`` folder of its own), each followed by the
clock-gate flavour stage, the views and a whole run, as ``make signoff``
orders them. e280b0c keeps the wires of neighbours' clock nets:

========  ============================================  ================================================
Round     ECO (its own timing)                          Whole run
========  ============================================  ================================================
6         split the BUFx24 leaf (1 clock net), 26 nets  FAIL (27 passed; failed: slack): hold -7.6 ps at
          routed again, 2 neighbours' clock pins kept;  FF, ``fr_valid[1]`` to
          setup +11.1, hold +8.7 ps                     ``g_queue[1].u_queue.write_ptr[0]``; clock-pin
                                                        slew 52.9 ps, setup +11.1 ps, port skew 39.4 ps
7         read hold -7.7 ps before; moved the split     **SIGNOFF PASS rc_front: 28 passed**: setup
          leaf's port registers (up to 62 ps late) to   +12.5 ps, hold +8.1 ps, port skew 35.5 ps,
          other leaves, 27 nets routed again, 5         clock-pin slew 52.9 ps, 2,466.8 um2, 36.07 mW,
          neighbours' clock pins kept, no violations    16,787 placed standard cells
========  ============================================  ================================================

The split buffer delays the far half of the leaf's registers, and the
sixth round timed its new net with no wire (sign-off's extraction has
none for a new net), so hold on the input path into that half was read
+8.7 ps there and -7.6 ps by sign-off; the seventh round, on sign-off's
extraction, repaired it. This front end (call it front-r6-eco-7) is the
best front end database now, but it is not the result of a ``make
signoff``: rounds 6 and 7 were run by hand.

Bank
~~~~

The bank's first ECO round started at 04:13 and ended at 05:48 (1 h 35
min under the memory lock). Its detailed route stopped on DRT-1231 (no
access point on ``u_wait_queue.g_entry[4].data_q[183]/SE``), ran again,
and held 2,687 violations from its tenth pass to its 64th; the reroute
step took the 1,419 nets named in the router's report from scratch twice
and came back to the same 2,687. They lie in the bank's lower 40 um, where
the round put 193 of its 292 new cells and 141 of its 172 resized ones
(shorts on M2 to M6, most between signal wires). The fifth rebuild's first
bank round had held 6,090 in the same way, and its second round cleared
them. The second round here (from 05:48) read 5,183, stopped on DRT-1231
again (``u_data5.u_ram/we_in``), and held 293 after its second attempt.

The whole command was stopped at 07:04:16, in the reroute step of the
bank's second round (3,672 violations after its first pass), to free the
memory for the top's ECO on the fifth rebuild's databases (below): at
about an hour a round, the bank's fourth round and whole run would have
ended near 09:40, too late for any top run in the session. The bank has
no verdict from this rebuild.

Top
---

The top's stages to global route ran from 04:13 to 04:49 (36 min). Its
detailed route waited for the memory lock behind the bank's first round,
and was stopped at 05:18: with the bank's four rounds, each about an hour
under the lock, the top's ECO could not have started before about 09:00,
and its whole run would have ended after the session. The top therefore
has no result from this rebuild.

Previews of the top's ECO
-------------------------

``make elvas_rc-eco-preview`` runs the top's ECO up to its routing on the
fifth rebuild's routed top and its sign-off timing run, and times the
result with every net estimated from placement (so its figures compare
with each other, not with sign-off's). On that database:

==================================  ===============  ==============  ==============================
Preview                             Setup WNS        Hold WNS        Splits left on a block
==================================  ===============  ==============  ==============================
The ECO of 5669244 (steps off)      -237.8 ps        -25.0 ps        167
New delay cells at their loads,     -112.8 ps        -25.0 ps        56 (38 placed off a block)
splits off the blocks
==================================  ===============  ==============  ==============================

The worst path stays ``axi_rid[12]`` to ``u_fill_bcast.fill_valid[1]``:
its hold cell, now next to its load, still takes 138.7 ps at SS in the
ECO's own timing (189 ps on estimated wires). That register's clock
arrives 85 ps before the input budget's reference register at SS and
65 ps after it at FF, so the path must carry about 45 ps at FF and has
room for little more than 140 at SS. A top ECO with both steps on the
same database, at 4 threads beside the bank's round, was stopped at 05:32
when free memory fell under 2.5 GB (its detailed route had reached 20 GB);
it was not run again.

Flow changes after the rebuild started (not run from a clean checkout)
----------------------------------------------------------------------

* 22f14e7: an ECO round whose timing run already meets timing (slack,
  clocks and electrical pass, ``flow/lib/timing_met.py``) is skipped, and
  so are the rounds after it; the ECO's detailed route stops after 24
  passes before the reroute step takes over.
* e280b0c: the ECO keeps the wires of the clock nets of changed cells'
  neighbours (``ECO_KEEP_NEIGHBOUR_CLOCKS``, on unless set to 0).

The top's ECO with the new steps (fifth rebuild's databases)
------------------------------------------------------------

Once the command was stopped, the top's ECO ran on the fifth rebuild's
routed top (its ``base`` variant, the partitions' final views and its
sign-off timing run) as variant ``eco8``, with the scripts of e280b0c
(delay cells at their loads, splits off the blocks, neighbours' clock
wires kept), from 07:04 to 09:04 UTC at 10 threads (peak 36.8 GB). Its
log reads::

  ECO: 204 signal buffer steps up, 101 nets split (38 of them off a block, away from
    halfway), 56 splits left for a centre on a block
  ECO: setup WNS 10.0 ps, hold WNS -12.2 ps after repair
  ECO: 74 delay cells moved next to their loads, 0 left where their loads' centre lies on a block
  ECO: 61464 cells, 2107 nets to route again, 123 clock pins of neighbours left on their wires

Its detailed route stopped on DRT-1231 once (the same pin as in the fifth
rebuild), ran again and held 445 violations from its sixth pass to its
24th; the reroute inside the ECO's session came back to 445 twice, which
is why the reroute is now a stage of its own (2250b9f; not run on eco8).
A timing-only sign-off run of eco8 (``signoff run signoff/elvas_rc.toml
--only timing -D top_variant=eco8``, 14 threads, 15 min) reads, against
the whole run of r5-eco-2:

=======================  ===========================================  ==========================================
Item                     r5-eco-2                                     eco8
=======================  ===========================================  ==========================================
Setup at SS              -100.3 ps, 14 endpoints, all ``axi_rid[12]``  -95.0 ps, 18 endpoints: ``scan_in[170]``
                                                                      to ``u_reg_core.req_open/SI``;
                                                                      ``axi_rid[12]`` now -52.4 ps
Hold                     +2.7 ps at FF                                +2.1 ps at FF
Port skew at SS          50.5 ps (6 of 940 over)                      49.3 ps, passes
Clock-pin slew at TT     48.0 ps                                      48.5 ps
Slew pins at SS          102, worst 0.884 ns                          76, worst 0.989 ns at ``wire29665/A``
=======================  ===========================================  ==========================================

The worst setup and slew now sit on the same nets: a BUFx2 wire buffer
that the ECO's ``repair_design`` put on a scan input's long route
(``wire33573``) drives 57.7 fF, and the BUFx12f after it takes 475.8 ps
at 0.989 ns of slew. The ECO times a new net with no wire, so the small
buffer looked enough; in r5-eco-2 the same kind of buffer (``wire33547``)
made its worst slew. Not fixed in this session. eco8 is an experiment: it
has routing violations and no whole run, and the top's figures elsewhere
stay those of r5-eco-2.
