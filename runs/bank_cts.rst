Bank, first clock tree
======================

The placement target was met, so the bank was taken one stage further to
try the clock hooks (``flow/lib/clock_pre.tcl`` and ``clock_post.tcl``).
Both runs used the bank RTL from before the lookup replay change.

The first tree stopped in timing repair::

  final |  3 |  367 |  72 | 32 | 0 | +0.1% | -215.454 | ... | 6397 | u_wait_queue.g_entry\[14\].u_gate.u_icg/SE
  [INFO RSZ-0032] Inserted 5580 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The flow's SDC had freed ``scan_en`` so that the shift paths into the SI
pins are timed, but that also timed ``scan_en`` itself at 1 GHz, through
its tree of 6,647 loads, with a 650 ps budget. Sign-off holds ``scan_en``,
``test_mode`` and the collar select constant in every 1 GHz mode, so their
own paths are now false in ``flow.sdc`` (and only there). The chains were
also stitched in a new order, by clock branch first, so that neighbours
share a clock gate.

The second tree completed. The flow's own view after repair was a setup
WNS of +0.8 ps and a hold WNS of +10.0 ps (the 10 ps margin). Read with the
functional SDC at the slow corner (``make rc_bank-report-cts``), it is
worse::

  Setup WNS            -94.8 ps
  Hold WNS             -14.7 ps
     -94.8    9  lk_tag[5] -> u_fill_table.tag_hit[5]$_DFF_P_/D
     63.8   19  clkbuf_0_clk/A -> u_data0.u_ram/addr_in[0]

The lookup budget counts from the tree's mean arrival (491.5 ps), and the
fill table's flip-flops are clocked at 361 ps, 130 ps early. The tree has
704 buffers and 532 dummy loads, and repair added 3,545 hold buffers, which
took the cell area from 4,256 to 4,914 um2 (58.6% utilization). The
tag-to-address path keeps 63.8 ps.

========================  ============  ===========  ===========
Figure                    bank-place-3  bank-cts-1   bank-cts-2
========================  ============  ===========  ===========
Setup WNS (ps)            +2.4          -215.5       -94.8
Hold WNS (ps)             +11.8 ideal   -53.7        -14.7
Cells                     22,625        stopped      27,457
Cell area (um2)           4,256         stopped      4,914
========================  ============  ===========  ===========

Not yet settled: the tree's spread between the gated branches and the
fill table, the SRAM clock pins (still on the tree builder's macro tree),
the hold buffer count and the difference between the flow's view and the
report's. The front end has not been taken through the tree.
