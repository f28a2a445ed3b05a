Fourth rebuild: make signoff from a fresh clone
===============================================

``make signoff`` was started as one command at 09:14 UTC in a fresh clone
of commit efbaa40 with an empty ``build/`` (a link to an empty folder), on
the machine that replaced the third rebuild's. It runs the final scripts
of the third rebuild from the start: free ECO names, the ECO's clock split,
useful skew in both partitions, the shortened delay chains of the top's
gated branches, the stitched flat timing and the grid's own drop check,
with five ECO rounds on the front end and two on the bank.

One change reached the clone while it ran (``git pull``), before the stage
that reads it:

=========  =====  ===========================================  ==========================================
Commit     UTC    Change                                       First stage that read it
=========  =====  ===========================================  ==========================================
901dcfe    09:43  Bank ECO: hold repaired from the BIST        Bank's first ECO round
                  collar select, which the shift mode times
=========  =====  ===========================================  ==========================================

Partitions
----------

Both partitions built side by side from synthesis (bank at 8 threads,
front end at 6). The bank was routed at 10:21 (1 h 07 min) and wrote its
routed views; the top started at 10:21.

Front end: five ECO rounds, 09:55 to 11:18. Its whole run gives::

  SIGNOFF PASS rc_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +7.0 ps at SS, hold +3.8 ps, cell area 2,465.3 um2, wire
147,660 um and power 36.08 mW (``figures:`` line of its run). Rounds 1
and 2 of its sign-off timing read hold -43.8 and -8.9 ps before repair;
round 5's own timing read +10.9 ps setup and +9.0 ps hold after repair.

Bank: its first round (10:21 to 11:14) read setup -54.8 ps and hold
-5.7 ps before repair and -0.1 and +4.3 ps after, and its detailed route
again stopped on DRT-1231 at the scan-enable net (``net6610``), which the
retry routed again. The second round waited for the top's detailed route
(the memory lock) and read -24.0 and -13.7 ps before repair and +0.2 and
+4.1 ps after. Each round printed ``ECO: hold timed through 1 collar
select pins``. Its views were written at 12:54 and its whole run ended at
13:18::

  SIGNOFF FAIL rc_bank (not signed off): 25 passed; failed: slack; open: electrical

* setup -7.8 ps at SS, 2 endpoints (``fill_data[1]`` to
  ``fill_data_q[1]``), input paths against their port budget;
* hold at FF -3.7 ps in func (``u_fill_table.rewrite_set[0]``), -5.6 ps
  in bist and -6.2 ps in shift (``bist_addr_q[0]``), all into
  ``u_tag3.u_ram/addr_in[0]``, 1 to 2 endpoints; the collar-select path of
  the third rebuild no longer misses;
* slew 17 pins at FF (none at SS or TT), worst 0.3292 ns against 0.32 ns
  on the scan-enable net that the retry routed again (a pending row).

Cell area 4,706.2 um2, wire 428,870 um, power 92.93 mW.

Top
---

The top's stages to global route took 36 minutes; its detailed route
started at 10:57. Its ECO started at 12:54 on both partitions' ECO
views and read setup -57.2 ps and hold -8.8 ps before repair, -4.9 ps and
+8.1 ps after, in its own timing on sign-off's parasitics. The top's whole
sign-off run was going on when this record was written (14:15); its
verdict, flat timing, the grid's own drop check and the gate-level checks
of this rebuild are not in this record.
