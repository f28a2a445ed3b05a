Partitions, routing and sign-off
================================

Both partitions were routed from the clock trees of the record of the
partitions' clock trees (bank-cts-5 and front-cts-2), finished to GDS with
the flow's fill and final report, signed off with ``signoff run``, and
closed by a scripted ECO round (``make LEVEL-eco``, ``flow/lib/eco.tcl``)
on the routed database with sign-off's extracted parasitics.

Global routing
--------------

The front end stopped at its first global route::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (91, 86) usage=2813 limit=2600

The gcell at (51.9, 49.0 um) lies in the SRAM channel, where the frame
table's 64 clock gates and their 64 root buffers were placed together. The
tree builder gives every root net double spacing, and that spot could not
hold them. ``flow/lib/route_pre.tcl`` takes the non-default rules off the
clock nets, and the front end then routed globally with no overflow.

The bank overflowed on 321 edges, mostly one track each on M5, in the wait
queue band right below the sector channels, where every pair's read data
comes down::

  Total          1427362        765161           53.61%             3 /  9 / 321
  [ERROR GRT-0116] Global routing finished with congestion.

The platform reserves 25% of every layer. A trial at 15% (M2 to M6) routed
with no overflow, and the hook now sets it. The front end's route ran
before this change, at 25%.

Detailed routing
----------------

======================  ==============  ==============
Figure                  front-route-1   bank-route-1
======================  ==============  ==============
Violations, first pass  8,041           24,768
Violations, final       0               0
Wire length (um)        148,567         421,727
Vias                    209,325         430,798
Run time (min)          24.8            73.7
======================  ==============  ==============

The bank's violations fell slowly through the second pass (6,677, mostly
end-of-line keep-outs on M2) and then to 160 in the fifth.

ECO rounds
----------

Sign-off's misses on the routed front end were a hold miss of 19.9 ps at
one scan input, 121 pins over the 0.32 ns slew limit on select nets of
about 100 loads, and 62 register clock pins over 60 ps on the frame
table's gated leaves. The flow's own ``repair_design`` saw only 11 of
those slew misses, because it judges nets by their estimated wires and the
routed nets detour. The ECO therefore picks the drivers to upsize from the
extracted slews, then runs ``repair_design``, ``repair_timing`` for setup
and for hold (5 ps margin), legalizes only the changed cells, and routes
again only the nets whose pins changed.

=========================  ============  ============  ============
Front end, sign-off        routed        front-eco-2   front-eco-3
=========================  ============  ============  ============
Setup WNS, SS (ps)         +0.5          +5.2          +4.6
Hold WNS, SS / FF (ps)     -19.9 / -13.1 +21.7 / -0.3  +25.7 / +3.3
Slew, pins over 0.32 ns    121           50            45
Clock pins over 60 ps      62            37            43
Cells placed               18,161        18,181        18,179
=========================  ============  ============  ============

A fourth round split every net of more than 32 loads as well. Its detailed
route stopped on a pin it had not touched::

  [ERROR DRT-1231] Pin g_queue\[1\].u_queue.g_entry\[2\].entry\[12\]$_DFF_P_/SI does not have access point

The split was dropped, and front-eco-3 is the front end's database
(``signoff run signoff/rc_front.toml -D variant=eco``).

The routed bank missed setup by 59.1 ps on 51 endpoints, all from the
wait queue's head select into the response register, and hold by 25.5 ps
at the fast corner on nine scan inputs inside wait queue entry 3. Its
clock tree broke the slew limits on the leaves of entries 3 and 12 (a
0.506 ns edge into one leaf buffer, 191 ps at 13 clock pins), and three
port registers arrive up to 59 ps from the mean. Its ECO round repaired
setup to +0.04 ps and hold in the flow's view, but the detailed route
stopped on a pin next to a resized cell, twice::

  [ERROR DRT-1231] Pin u_wait_queue.rsp_data\[17\]$_DFF_P_/SE does not have access point

The bank's database is therefore the routed one (bank-route-1).

=========================  ============  ============
Bank, sign-off             bank-route-1  bank-eco-1/2
=========================  ============  ============
Setup WNS, SS (ps)         -59.1         stopped
Setup TNS, SS (ps)         -1,814        stopped
Hold WNS, TT / FF (ps)     -4.8 / -25.5  stopped
Slew, pins over 0.32 ns    49            stopped
Clock pins over 60 ps      13            stopped
Tag to address, SS (ps)    +112.3        stopped
Cells placed               27,881        stopped
=========================  ============  ============

Not settled
-----------

The drop inside each partition is over its 1.0% share at the tag SRAMs
(front end 1.31%, bank 2.13%), which needs a denser grid over them and so
a new floorplan run. The frame table's clock leaves, the wait queue's
long leaves and the front end's two wide select nets need buffers split by
location, which the ECO does not do yet. The bank's ECO needs a way past
DRT-1231, such as padding around the cells that it resizes. Both
partitions end over their utilization targets (bank 57.6%, front end
55.0%), because the hold buffers (3,766 and 2,497) and the tree added 13
and 15% to the placed cell area. Mutant scores (bank 36.7%, front end
56.7%) belong to the bench and were not worked on here. Every figure
that touches an SRAM rests on its typical-only view and is an estimate.
