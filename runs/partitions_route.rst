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

The split was dropped, and front-eco-3 is the front end's database. The
bank's first sign-off and its ECO round are in the table of the runs.

Not settled
-----------

The front end's drop (1.31% against 1.0%) needs a denser grid over the tag
SRAMs, which means a new floorplan run. The frame table's clock leaves and
the two wide select nets need buffers split by location, which the ECO
does not do yet.
