Measured outlines at RTL freeze
===============================

These are the outlines that the utilization targets gave on the routed
partitions, and the top's outline that follows from them. They are the
figures to carry into the limits.

============  ====================  ===============  ================  ==========================
Level         Die (width x height)  Die area         Final             Run
                                                     utilization
============  ====================  ===============  ================  ==========================
``rc_bank``   180.36 x 114.75 um    20,696 um2       55.6% (54 +- 2)   bank-route-2, base
``rc_front``  88.56 x 95.58 um      8,465 um2        51.5% (52 +- 2)   front-eco-5, eco
``elvas_rc``  664.308 x 384.48 um   255,413 um2 box  (no target)       elvas_rc place-12 onward
                                    191,560 um2 L
============  ====================  ===============  ================  ==========================

The partitions' outlines grew from the first floorplans (180.36 x 114.21
and 88.56 x 93.96 um) by two rows and six rows, after the first routed
databases ended at 57.6% and 55.0%. The top's box grew by 1.08 um in
height so that the spine keeps its 71.01 um under the taller upper row,
since the notch is a quarter of the box. The front end stays lower than
the bank, so its height costs the top nothing.

The utilization figures come from ``make rc_bank-check`` and ``make
rc_front-check`` on the final databases (record Partitions, closure and
sign-off). The die areas are the sign-off runs' ``die_area_um2``.
