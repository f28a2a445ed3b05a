Top routing
===========

The top was routed from its clock-tree database (cts-7, on the final
partition outlines), with M2 to M7 for signals and 15% of every layer's
tracks held back.

Repair after global routing
---------------------------

Global routing itself finished without overflow (grt-1)::

  M2   3146828   829283   26.35%   0 / 0 / 0
  M7   1973510     6508    0.33%   0 / 0 / 0
  Total 16754902  2698699  16.11%  0 / 0 / 0

The flow's repair on the global routes then left setup at -149 ps on the
scan outputs of ``u_bank3`` and found 2,544 hold violations, most of them
on the gather's inputs from the banks at the fast corner, where the
partitions' insertion delay shrinks more than the top's tree. Hold repair
brought the total from -7,829 ps to -111 ps in 760 rounds, and then stayed
at -15 ps for another 780 rounds with the total rising again::

  Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
       1540 |       0 |    1694 |            0 |    +0.1% | -15.117 | -120.673 | u_gather...slot_q[409]/SI

The run was stopped after 45 minutes, and the top now skips the
incremental repair after global routing (``SKIP_INCREMENTAL_REPAIR``), so
the hold misses that the tree stage's repair left are read at sign-off.

Detailed routing and GDS
------------------------

Route-1 took the global routes without repair (9 minutes) and routed in
1 h 37 min on six threads, at a peak of 32.8 GB. The violations fell
from 21,007 after the first pass to 3,938, 3,233 and 1,868 and then to
none::

  Completing 100% with 21007 violations.
  Completing 100% with 3938 violations.
  Completing 100% with 16 violations.
  Completing 100% with 0 violations.

The final stage merged the partitions' GDS (the bank's base variant and
the front end's ECO variant) into the top's, 216 MB. The routed layout is
``doc/images/elvas_rc_routed.png`` (drawn by the flow's final report).

Sign-off of the routed top
--------------------------

The whole run (``signoff run signoff/elvas_rc.toml``, 55 minutes, 19
checks passed) passed every check of function, logic and layout, DRC
(3,296 s), LVS and the router's checks among them, and ended FAIL. Its
levels check is open, since both partitions end OPEN, and its record
check could not run without a top row in ``runs/signoff.csv``. Its timing checks failed
to start, since they read ``flow/elvas_rc/shift.sdc`` while it was being
edited::

  error run: openroad exited with 1: Error: flow/elvas_rc/shift.sdc:42: invalid command name "remove_from_collection"

They were run again apart (``--only slack,clocks,electrical,sdc,constrained,exceptions,corners``)
and the drop apart (``--only ir``), with these results::

  fail setup/func/SS: -0.14994 ns, u_fill_bcast.fill_data[93]$_DFF_P_/QN to u_bank0/fill_data[93]; 165 of 28815 endpoints miss
  fail hold/func/FF: -0.057797 ns, g_link[2].g_far.u_rsp_stage.out_data[95]$_DFF_P_/QN to u_gather...slot_q[95]/D; 2188 of 28741 endpoints miss
  fail port_skew/func/SS/clk: 0.12047 ns (at most 0.05), 39 of 943 port registers over
  fail slew/func/SS: 1753 pins over; worst clone_1_u_left_fill_stage.u_gate.u_icg/SE 1.926 ns
  fail endpoints/func: 13 endpoints are unconstrained: axi_arburst[0], axi_arburst[1], axi_arlen[0] ...
  fail drop/VDD: 11.208 % (at most 2), 78.5 mV at u_bank2 (91.284, 319.227)
  fail drop/VSS: 25.134 % (at most 2), 176 mV at place27485 (16.524, 192.78)

The shift mode's setup misses of the first timing run (-1.89 ns at
``scan_in[126]``) are gone now that the two ``reg_clk`` chains' scan
ports are budgeted against ``reg_clk``. Four hundred of the VSS nodes over
2% lie in the rows between ``u_bank1`` and the spine. No ECO has been run
on the routed top.
