Flat timing across the levels
=============================

The flat check times the top's final netlist with the final netlists of
the four bank copies and the front end linked in. Each copy's SPEF is read
under its instance with ``read_spef -path``, then the top's own. It uses the
top's functional constraints and runs at SS, TT and FF, one corner per
``sta`` session. The inputs were the netlists and parasitics of each level's
full sign-off run. The front end's run is of its ECO variant. The top's
files were copied to ``build/flat/inputs/elvas_rc`` first, because that
database is rebuilt by later runs::

    make -f flow/elvas_rc/level.mk elvas_rc-flat ELVAS_RC_SIGNOFF=build/flat/inputs/elvas_rc
    make -f flow/elvas_rc/level.mk elvas_rc-flat-fault ELVAS_RC_SIGNOFF=build/flat/inputs/elvas_rc

Reports are written to ``build/flat/reports``. You can point the check at
other runs with ``ELVAS_RC_SIGNOFF``, ``ELVAS_RC_SIGNOFF_rc_bank`` and
``ELVAS_RC_SIGNOFF_rc_front``.

Results
-------

All three corners ran to the end. The design misses flat timing at every
corner, and the check fails as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Worst setup slack (ps)
     - -233.9
     - 30.1
     - 60.3
   * - Worst hold slack (ps)
     - -136.8
     - -126.8
     - -122.9
   * - Setup slack into SRAM pins (ps)
     - 15.3
     - 214.9
     - 302.9
   * - Setup slack out of SRAM pins (ps)
     - -15.0
     - 30.1
     - 60.3
   * - ``u_bank0`` clock offset (ps)
     - -72.7
     - -61.1
     - -55.2
   * - ``u_bank1`` clock offset (ps)
     - -20.5
     - -16.8
     - -15.6
   * - ``u_bank2`` clock offset (ps)
     - -42.7
     - -23.1
     - -12.4
   * - ``u_bank3`` clock offset (ps)
     - -75.5
     - -51.7
     - -37.5
   * - ``u_front`` clock offset (ps)
     - -44.6
     - -37.0
     - -33.3
   * - Run time (s)
     - 172
     - 146
     - 193

The SRAM pin at SS is ``u_front/u_mtag0.u_ram/addr_in[1]`` going in and
``u_bank0/u_data6.u_ram/rd_out[122]`` coming out. At TT and FF the inputs'
worst pin is ``u_bank0/u_data3.u_ram/addr_in[0]``. These figures rest on the
SRAMs' typical-only views, so they are estimates. A clock offset is the mean
arrival of the partition's port registers less that of the top registers
that face them, midway between early and late arrival. Negative means that
the partition sees the clock first. Only the SS offsets are held to 30 ps.

The worst setup path at SS crosses into a bank, and the worst hold path at
every corner leaves one::

    u_bank0/fill_data_q[93]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1480.52 1714.45 -233.93 (VIOLATED)
    u_gather.g_bank[0].u_buffer.g_slot[1].slot_q[169]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  738.34  601.55 -136.79 (VIOLATED)

Both follow from the banks' registers being clocked 20 to 76 ps ahead of
the top's registers that face them. The top's tree must deliver each
partition's ``clk`` later by about that offset.

Faults in the check
-------------------

``sta`` stopped with a segmentation fault after the SRAM query. The fault
was reproduced on the front end alone. ``get_pins -of_objects`` on the SRAMs
and ``get_property slack_max`` on all their pins both run cleanly. A path
end from ``find_timing_paths`` that is still held in Tcl after a later
search (``report_checks``) crashes on its next ``slack`` call, every time.
The kernel logged the same kind of fault, a virtual call through a freed object.
The check now takes the SRAM figures from the text of ``report_checks -to``
on the SRAM inputs and ``-from`` their clock pins. No path object is held
in Tcl.

The port budgets were taken from the wrong register. Flat, the mean clock
arrival counts every partition register. The budgets then referred to
``u_bank0/fifo_tag[0][18]$_DFFE_PP_/CLK`` instead of the register that the
top's sign-off uses. The check now drops the partitions' registers from the
mean, as sign-off does with the partitions' views. It then picks
``u_gather.g_bank[2].u_buffer.g_slot[1].slot_q[80]$_DFF_P_/CLK`` at 607.5 ps
at SS, the same register and time as sign-off. If the reference falls in a
partition, the check stops. The constraints' reference to the partitions'
``bist_mode`` pins still resolves (five pins, one driver).

The partitions' collars were left switchable. The top holds only the driver
of ``bist_mode``, and that value stops at each partition's own
``bist_mode_q`` register. The check now holds that register's output as the
partitions' constraints do. The BIST paths into the SRAMs are then no longer
timed as functional paths. This raised the SS figure into the SRAMs from
-10.6 to 15.3 ps, and TT setup from 0.6 to 30.1 ps.

The check also runs with on-chip variation, recovery, removal and gated
clock checks, as sign-off does. It reads the top's SPEF again after the
constraints, because the port loads reach the reduced nets only then. It
stops on a missing or empty input, a failed link, a SPEF divider other than
``/``, an unreadable annotation report or a partition without a collar
select. The make rule fails a corner whose report has no verdict line,
which covers a crash or the 30-minute time-out. The fault target sets
600 ps of setup uncertainty at SS. It must end in the verdict with a setup
failure (-803.9 ps), so a crash does not count as a fault that was seen.

Not checked
-----------

Only the functional mode was timed. Across the 4,217 drivers whose nets
cross a partition edge, ``sta`` joins no parasitics between the levels.
The wire on the far side of each port is left out, so boundary setup is
a little optimistic and boundary hold a little pessimistic. The 1,121
drivers with no parasitics at all are dummy clock loads and unused ports.

Route-2
-------

The check ran again on the second routed top, from the netlist and
parasitics of its whole sign-off run (``build/elvas_rc/signoff-full``) and
the partitions' runs as before, with ``make elvas_rc-flat``. It fails at
every corner.

==================================  ==========  ==========  ==========
Figure                              SS          TT          FF
==================================  ==========  ==========  ==========
Worst setup slack (ps)              -158.5      30.1        60.3
Worst hold slack (ps)               -122.6      -82.1       -69.6
Setup slack into SRAM pins (ps)     15.3        214.9       302.9
Setup slack out of SRAM pins (ps)   -15.0       30.1        60.3
``u_bank0`` clock offset (ps)       -71.6       -52.1       -40.6
``u_bank1`` clock offset (ps)       -59.6       -36.6       -23.7
``u_bank2`` clock offset (ps)       -66.4       -42.2       -28.5
``u_bank3`` clock offset (ps)       -84.1       -59.8       -45.6
``u_front`` clock offset (ps)       -40.0       -34.0       -31.1
Run time (s)                        271         214         243
==================================  ==========  ==========  ==========

The top's registers now arrive within a narrower band, and every
partition's port registers lead the top's registers that face them by more
than on route-1. The top's branches were balanced so that each partition's
pin leads the top's mean by the partition's insertion delay as its own
sign-off run gives it, the mean over all its registers (387.7 ps in the
bank). Its port registers arrive about 290 ps after its pin at SS (570.7 ps in u_bank0, whose pin was at 273.6 ps on the placement estimate), so the
partitions sit 60 to 84 ps early. The branches must be balanced to the
port registers' insertion instead.


Crossing nets stitched (third closure session)
----------------------------------------------

Reading the worst flat hold path of the second rebuild (-60.7 ps at FF,
``u_bank0/u_wait_queue.rsp_data[261]`` into
``u_gather.g_bank[0].u_buffer.g_slot[3].slot_q[261]``) beside the same
endpoint in the top's own sign-off timing (FF, the bank's fast view) showed
the cause in the check, not in the layout. The top's timing loads the
bank's pin with 25.4 fF and 33.0 ps of wire to the register; flat timing
loaded the bank's output buffer with 1.05 fF and no wire::

  top sign-off   2   25.41   67.90  296.00  431.47 v u_bank0/rsp_data[261] (rc_bank)
                      121.01   33.02  464.49 v u_gather...g_slot[3].slot_q[261]$_DFF_P_/D
  flat (before)  2    1.05    5.59   11.07  394.69 v u_bank0/output581/Y (BUFx2_ASAP7_75t_L)
                        5.59    0.00  394.69 v u_gather...g_slot[3].slot_q[261]$_DFF_P_/D

Flat, the timer keys a crossing net's parasitics on the top's net, whose
RC network ends at the partition's pin and has no node for the driver
inside the partition, so every crossing net was only partially annotated
(4,214 drivers, which the report listed but did not fail on). The flat
recipe now stitches each partition's port net into the top's crossing net
(``flow/elvas_rc/stitch_spef.py``) and reads that copy of the top's SPEF,
and a partially annotated driver now fails the check.

On the second rebuild's inputs (top eco-1, bank-eco-8, front-eco-14) at
FF, run by hand with ``flow/elvas_rc/flat_timing.tcl``:

==========================================  ===================  ===================
Figure at FF                                Before (unstitched)  Stitched
==========================================  ===================  ===================
Partially annotated drivers                 4,214                0
Worst hold slack                            -60.7 ps (gather)    -17.6 ps (the top's
                                                                 own scan path into
                                                                 ``g_bist[3].u_copy``)
Worst setup slack                           130.6 ps             130.6 ps
Boundary offsets, banks                     -21.4 to -32.7 ps    -11.7 to -22.9 ps
Boundary offset, front end                  -9.5 ps              +2.4 ps
==========================================  ===================  ===================

The stitched figure equals the top's own sign-off hold at FF (-17.6 ps on
the same path). The check with the unstitched SPEF now ends in
``FAIL 4214 drivers partially annotated``, and ``make elvas_rc-stitch-fault``
shows the stitcher failing on a partition that meets no net of the top.
SS and TT were not run again on these inputs.
