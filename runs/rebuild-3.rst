Third rebuild: make signoff from a fresh clone
==============================================

``make signoff`` was started as one command at 03:14 UTC in a fresh clone
of commit 1c055bc with an empty ``build/`` (a link to an empty folder).
While it ran, files that later stages read were changed and pulled into the
clone (``git pull``) before those stages started; no stage that had started
was run again except where this record says so. The changes, in the order
they reached the clone:

=========  =====  ===========================================  ==========================================
Commit     UTC    Change                                       First stage that read it
=========  =====  ===========================================  ==========================================
d7472ce    03:40  Top clock: delay chains in front of late     Top clock tree (04:40)
                  gated branches shortened
b40422d    03:50  Flat timing with the partitions' port wires  Flat timing at the end
                  stitched into the top's crossing nets
cb25c01    04:11  Grid drop check takes an ECO variant's SDC   Grid drop check, run by hand at the end
4829941    04:26  ECO names new cells apart from earlier       Front end's second round (resumed by
                  rounds' cells                                hand), bank's first round
af0575e    04:44  Bank ECO: useful skew                        Bank's second round
f5b49a7    05:31  ECO: a BUFx24 clock buffer with a slow       Front end's fourth round (by hand)
                  register pin has its far registers split
ac411a4    06:14  Front end ECO: useful skew                   Front end's fifth round (by hand)
=========  =====  ===========================================  ==========================================

The running ``flow/signoff.sh`` is the one of 1c055bc (the shell reads the
file it started with); the grid's own drop check that later commits add to
it was run by hand after it.

Partitions to the routed database
---------------------------------

Both partitions built side by side from synthesis (bank at 8 threads, front
end at 6), as in the second rebuild and with the same results: the front
end was routed at 03:48 (global route 123 s, detailed route 1,179 s) and
the bank at 04:15 (677 s and 2,267 s). Both wrote their routed views, and
the top started at 04:19.

Front end: ECO rounds
---------------------

The front end's chain stopped in its second ECO round at 04:22: the
port-register step created its clock buffers under the first round's names
(``eco_port_clkbuf_1``), ``dbInst_create`` returned NULL and the script
ended with ``invalid command name "NULL"`` (``eco.tcl``, line 132). New
cells and nets now take names no earlier round used (4829941), and the
chain was resumed by hand from its second round in the same clone.

==========================  ===========================================================
Round                       Sign-off of the variant after the round
==========================  ===========================================================
1 (1c055bc)                 timing only: setup -5.4 ps, hold -19.2 ps (slack, clocks)
2 (4829941, by hand)        timing only: setup +10.5 ps, hold -23.3 ps (slack, clocks,
                            electrical)
3 (4829941, by hand)        whole run: SIGNOFF FAIL on ``clocks`` alone, clock-pin slew
                            96.1 ps at TT on 6 of 3,045 pins
                            (``u_frames.g_slot[0].slot_meta_low[25]``); setup +6.5 ps,
                            hold +2.4 ps; 26 checks pass
4 (f5b49a7, by hand)        whole run: SIGNOFF FAIL on ``slack`` alone, setup -3.3 ps at
                            SS on one endpoint (``req_valid`` to ``u_split.req_ready``);
                            clock-pin slew passes; 26 checks pass
5 (ac411a4, by hand)        whole run: **SIGNOFF PASS**, setup +11.2 ps at SS, hold
                            +7.8 ps; the ECO's own timing read +10.8 and +7.6 ps, with
                            42 endpoints mended by a delay cell and no register moved
==========================  ===========================================================

The passing run (``signoff run signoff/rc_front.toml -D variant=eco -j 4
--record``, 06:30 to 06:48) ended::

  SIGNOFF PASS rc_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with cell area 2,462.3 um2, wire 147,340 um and power 35.96 mW. ``make
handoff-rc_front`` then wrote its 13 views (``HANDOFF PASS rc_front: 13
views in build/handoff/rc_front``). ``make signoff`` now runs five rounds
on the front end (``ECO_AGAIN_rc_front = 4``). Rounds 1 to 3 ran without
the clock split and useful skew that rounds 4 and 5 had, so a new run
with the final scripts need not repeat these rounds exactly.

The slow clock pins after round 3 hung on a BUFx24 that the ECO had already
upsized: it drove twelve frame-table registers over 30.8 fF, with 14.2 ps
at its output and 96.1 ps at the farthest pin after 31.1 ps of wire. The
ECO could not upsize it again, so a clock buffer that is already the
largest now has its farther registers split onto a new clock buffer; on
round 3's database the step split three clock nets, and round 4's sign-off
read the clock-pin slew within its limit.

Bank: ECO rounds
----------------

The bank's first round (4829941's script) read setup -54.8 ps and hold
-5.7 ps before its repair and -0.1 ps and +4.3 ps after it. Its detailed
route stopped on DRT-1231 at ``u_wait_queue.g_entry[13].data_q[132]/SE``
and its retry routed the scan-enable net (``net6610``) again, as in the
second rebuild's third round. Sign-off's timing of the result read setup
-20.9 ps (34 endpoints, ``u_wait_queue.pair_select`` to ``rsp_data``), hold
-14.6 ps at SS (SRAM read data into the wait queue, 2 endpoints) and 27
slew misses up to 0.46 ns at SS on that net's loads.

The bank's second round (af0575e's useful skew on three leaves) stopped
on DRT-1231 as well, and its retry routed ``net5019`` (``u_data5`` write
enable) again. Its views were written at 07:18, and its whole run (07:18
to 07:42) ended::

  SIGNOFF FAIL rc_bank: 25 passed

on three items:

* ``slack``: setup -0.4 ps at SS, one endpoint (``fill_data[51]`` to
  ``fill_data_q[51]``), an input path against its port budget;
* ``slack``: hold -4.8 ps in the shift mode at FF, two endpoints
  (``bist_mode_q`` to ``u_tag3.u_ram/addr_in[1]``), through the BIST
  collar's address multiplexer; the flow's constraints, which the ECO
  reads, leave paths through the collar select untimed;
* ``pending``: the row for the bank's slew is to be removed, since the
  slew now passes (27 pins over the limit after the first round, none
  after the second).

Top
---

The top started at 04:19 on the partitions' routed views. Its clock
step after the tree took seven delay buffers out of five chains in front
of late gated branches (d7472ce) and trimmed 2,061 buffers. Global route
took 876 s, and detailed route 3,438 s (05:19 to 06:16, 33.9 GB at its
peak) with no violation left; global route had read setup -48.3 ps. The
top's ECO started at 07:18 on both partitions' ECO views.

End of the run
--------------

The machine that ran this rebuild was replaced at about 07:45, during the
top's ECO. All of ``build/`` was lost with it, and the run ended there:
the top's whole sign-off, flat timing, the grid's own drop check and the
gate-level checks did not run on this rebuild. The rows that ``signoff
run --record`` had written into the clone's ``runs/signoff.csv`` were lost
with it; the figures above were read off the logs while the run went on.
The fourth rebuild starts again from synthesis (``runs/rebuild-4.rst``).
