Partition outlines at placement
===============================

The first placements showed utilization well below target, because the
outlines had been sized with a larger allowance for repair than placement
used. The outlines were then derived again from the placed cell area plus
6% for the clock tree and hold repair (see the plan, section Partition
floorplans). The bank kept its width and lost 2.43 um of height, and the front
end lost 3.24 um of height.

=====================  ===============  ===============  =============  =============
Figure                 Bank, run 1      Bank, run 2      Front, run 1   Front, run 2
=====================  ===============  ===============  =============  =============
Die (um)               180.36 x 116.64  180.36 x 114.21  88.56 x 97.20  88.56 x 93.96
Cells                  22,909           22,736           15,043         15,071
Cell area, taps (um2)  4,288.5          4,268.1          2,235.5        2,234.2
Utilization            48.7%            50.9%            45.4%          48.1%
Setup WNS (ps)         -93.7            -3.8             -0.5           -3.1
Setup TNS (ps)         -3070.5          -3.8             -0.7           -16.2
SLVT share             15.3%            15.4%            1.7%           1.7%
=====================  ===============  ===============  =============  =============

The third runs (bank-place-3 and front-place-3) kept these outlines and
changed only the flow's SDC and the chain order (see the record of the
bank's first clock tree). Both then met timing at placement, with 4,256.2
and 2,224.6 um2 of cells (50.8% and 47.9%) and worst slacks of +2.4 and
+6.4 ps. The bank RTL then changed (a lookup that meets a miss in its set
is replayed, in place of a same-cycle row compare), and the CI run placed
it again (bank-place-4): 22,665 cells, 4,257.1 um2 (50.8%), worst slack
+4.7 ps, and 155.5 ps on the tag-to-address path.

Timing is read at the slow corner with the functional SDC, estimated wires
and ideal clocks (``make LEVEL-report``). In the second runs the remaining
misses were small and came from the RTL's structure:

::

  bank   -3.8   5  u_wait_queue.g_entry[15].data_q[112]$_DFF_P_/CLK -> scan_out[27]
  bank   17.4   7  cfg_inval -> walk_set[3]$_SDFFE_PN0P_/D
  bank   20.2  10  lk_set[5] -> u_fill_table.tag_hit[2]$_DFF_P_/D
  bank  126.9   8  u_tag2.u_ram/clk -> u_data0.u_ram/addr_in[1]
  front  -3.1   6  req_valid -> u_split.group_y[5]$_DFFE_PP_/D

The bank's worst path is the end of scan chain 27, whose last flip-flop is
at the right end of the band while every scan pin is at the left end. It
is timed only because the functional mode gives scan outputs a budget, and
timing repair after the clock tree has room for it. The front end's is the
request valid, which selects the splitter's next group in the cycle it
arrives (six levels after the pin).

The tag-to-address path has 126.9 ps of slack against the 30 ps target for
paths through SRAM pins. Utilization is read at placement, so the final
figures (54% and 52% targets) are estimates until the tree and hold repair
are in. The SRAM timing is the fakeram typical view, so every slack here
is an estimate.

Not yet run: clock tree, routing, extraction, sign-off timing and the drop.
