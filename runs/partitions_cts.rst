Partitions, clock trees
=======================

Both partitions were taken through the clock tree with the same hooks:
``flow/lib/clock_pre.tcl`` takes the SRAM clock pins off the clock net and
sets the clock wires to M5, the tree is built of BUFx12f cells
(``CTS_BUF_LIST``), and ``flow/lib/clock_post.tcl`` hangs the SRAMs back on
the register tree, reads the SDC again with ``::clock_tree_built`` set and
repairs setup and hold at both corners with a 10 ps hold margin.

The first bank tree's 95 ps miss
--------------------------------

The first tree (bank-cts-2, in the record of the bank's first clock tree)
was judged by ``make rc_bank-report-cts``, and two faults of that report
made up most of its miss on the lookup inputs. The report read the SDC
before any wire was estimated, so ``at_mean_arrival`` chose its reference
register from latencies without wires. On bank-cts-3 that register's late
arrival was 420.4 ps, where the register nearest the real mean (346.9 ps)
arrives at 375.0 ps, so every input port lost about 45 ps::

  clock network delay (propagated)   420.4   (SDC read before the wires)
  mean 346.9, reference u_wait_queue.g_entry[6].data_q[74]/CLK late 375.0

The report also estimated clock wires at the platform's 51 ohm/um, while
the tree builder and the repair saw M5 (19 ohm/um). The wait queue's gated
branches span the whole band and slow down by far more than the compact
free-running branch of the fill table, which made the fill table look
130 ps early. Both are fixed in ``flow/lib/report_place.tcl``: the wires are
estimated first, with clock wires on M5, and the SDC is read after. On the
same database the lookup path then reads -2.1 ps in place of -47.5 ps.

The SRAMs were on the tree builder's macro tree (bank-cts-2), and in
bank-cts-3 they were hung on the nearest free-running tree net, which left
them 31 to 117 ps after the registers. ``clock_post.tcl`` now feeds each
group of SRAM clock pins through a BUFx12f of its own and moves the
buffer's input, in up to three measured rounds, to the free-running net
that brings the pins nearest the registers' mean.

Hold buffers
------------

The hold buffers were traced from each buffer chain to the pin it pads.
In the bank after the last tree (2,762 in all), 728 sit on the fill beat
register's D pins and 666 on the SI pins of the wait queue entries::

  728 fill_data_q[]/D
  666 u_wait_queue.g_entry[].data_q[]/SI
   40 u_wait_queue.beat_data[]/SI
   26 fifo_set[][]/D

Every input port has a minimum delay of 0 from the mean arrival, and with
5% derates on a 375 ps tree a register at the mean needs about 55 ps of
padding at the slow corner, so each of the 256 fill beat bits takes two or
three buffers. The scan paths are Q to SI with no logic, and one wait queue
entry's 256 flip-flops spread over the band from 313 to 436 ps. In the
front end, SRAMs 60 ps late (front-cts-1) needed 1,077 more buffers on
their write data and address pins than SRAMs at the mean (front-cts-2).

Results
-------

Figures are the report's at the slow corner with placement wires, after
the fix above. Setup and hold are the functional mode's.

=========================  ===========  ===========  ===========  ============  ============
Figure                     bank-cts-2   bank-cts-3   bank-cts-5   front-cts-1   front-cts-2
=========================  ===========  ===========  ===========  ============  ============
SRAM clocks from the mean  macro tree   +31 to +117  -24 to 0     +58 to +62    -10 to -4
Setup WNS (ps)             -94.8 (old)  -2.1         -0.2         +7.5          +7.8
Hold WNS, SS (ps)          -14.7 (old)  +17.2        +18.1        +12.4         +12.8
Tag to address (ps)        63.8         43.5         114.2        n/a           n/a
Hold buffers               3,545        2,995        2,762        2,829         1,752
Cells                      27,457       26,998       26,768       18,460        17,384
Cell area (um2)            4,913.6      4,751.9      4,735.6      2,568.0       2,489.7
Utilization                58.6%        56.7%        56.5%        55.3%         53.6%
=========================  ===========  ===========  ===========  ============  ============

Register clock arrivals after the last trees (slow corner, late):

=========  ==========  ==========  ==========  ====================
Partition  Earliest    Mean        Latest      SRAM clock pins
=========  ==========  ==========  ==========  ====================
Bank       313.1 ps    374.0 ps    435.7 ps    346.5 to 369.8 ps
Front end  211.4 ps    260.5 ps    302.6 ps    250.6 to 255.8 ps
=========  ==========  ==========  ==========  ====================

The bank's utilization is 2.5 points over its 54% target before routing.
The hold padding on the fill beat register and on the wait queue's scan
paths is the remaining cost, and it follows from the tree's depth and
spread, not from the SRAMs. It is not settled here.
