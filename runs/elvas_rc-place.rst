Top placement, first runs
=========================

The top was placed with the partitions' views from their placed
databases (``u_bank*`` from the bank's clock-tree database, ``u_front``
from the front end's placed one) and the top's flow constraints. Timing
is read at the slow corner with the functional constraints after detailed
placement (``make -f flow/elvas_rc/level.mk elvas_rc-timing``), with ideal
clocks and estimated wires. The flops are swapped to SDFH, and the last run
also stitches the top's chains.

Gather outside the hub
----------------------

The first complete placement met the hub's region on paper, with every
member inside, but only 1,693 of the gather's 10,532 registers were in the
hub. The scan swap makes a new instance for every flop, and it ran after
the regions were made, so the new flops belonged to no group. The gather
spread over the spine above the hub, and its lane selects crossed it::

  -98.6   u_gather.sel1[0][0]$_SDFF_PN0_ -> u_gather.out_lane1[202]$_DFF_P_

The floorplan script now swaps the flops before it makes the regions.
The next placement had 10,531 of them in the hub, and the total negative
slack fell from 3,084 to 268 ps.

Register block in the test region
---------------------------------

The worst path is then the AXI read ready, which leaves the register
block in the test region at the lower left and ends on the top edge, about
500 um away::

  Startpoint: u_reg_core.read_open$_SDFF_PN0_
  Endpoint: axi_rready (output port clocked by clk)
    586.1   data arrival time
   -166.1   slack (VIOLATED)

With the register block left free of any region, timing-driven global
placement stopped in the resizer on the request valid's port buffer, the
same way twice, and once with its changes kept virtual::

  [CRITICAL RSZ-2008] buffering pin input443/Y: wire step options empty

Without timing-driven placement it ran, but the slack fell to -602 ps on
the partition resets, so the register block is back in the test region.
The ready needs a register near the AXI pins, which the RTL does not have.

Place-4 repeats place-2 from a fresh synthesis of the current RTL and gave
the same figures. Place-5 adds the top's scan chains after global
placement, one on ``reg_clk`` (87 flops) and 49 on ``clk`` (at most 273),
from ``scan_in[126]``::

  Scan stitch: 87 flops of clock reg_clk in 1 chains
  Scan stitch: 13331 flops of clock clk in 49 chains

Its slowest paths are the AXI read ready above, four scan outputs of
``u_bank3`` (-27.3 ps at worst), which cross the whole spine to the left
edge against a 200 ps budget, a lane select in the gather (-12.0 ps), and
the request valid into the register block (-8.7 ps). The response buses
from the banks to the hub keep 230.0 ps.

=========================  ===========  ===========  ===========  ===========  ===========
Figure                     place-1      place-2      place-3      place-4      place-5
=========================  ===========  ===========  ===========  ===========  ===========
Scan swap                  after        before       before       before       before
                           regions      regions      regions      regions      regions
Register block             test region  test region  free         test region  test region
Timing-driven placement    yes          yes          no           yes          yes
Chains stitched            no           no           no           no           yes
Setup WNS (ps)             -121.3       -166.1       -602.0       -166.1       -176.7
Setup TNS (ps)             -3,083       -268         -7,322       -268         -291
Failing endpoints          90           12                        12           15
Gather registers in hub    1,693        10,531                    10,531       10,532
Cells (no taps)            48,525       44,527                    44,527       45,232
Cell area (um2)            9,366        8,205                     8,205        8,328
SLVT share                 9.1%         10.0%                     10.0%        9.8%
=========================  ===========  ===========  ===========  ===========  ===========

The level's target check (``make elvas_rc-check``) passes the channels
(10.78, 10.82 and 10.80 um), the orientations, the order of the upper row,
the notch keep-out, 1,415 pins on their edges and the routing layer. It
fails 43 of the 50 chains, each with "does not reach scan_out after 272
flops": the chains are whole, but the last flop of chain 127, for one,
reaches its port through 8 buffers, and the check follows at most 6.

The early sign-off run on place-4 (``signoff run signoff/elvas_rc.toml
--early``) passed lock, placement (taps), exceptions and sdc, and failed
constrained on 124 inputs cut in every mode (``scan_in[0]`` and the other
partition chain inputs), since the top's configuration gives no Liberty for
``rc_bank`` and ``rc_front`` yet.

Not run: clock tree, routing and the IR-drop analysis. The slack rests on
the partitions' abstracts and ideal clocks, so it is an estimate.

Read ready from its own register
--------------------------------

The read ready now leaves from a register of its own in the top
(``u_read_open``), loaded with the register block's next state, so it
rises in the same cycle as before and the bench runs unchanged. It
belongs to no region, so placement takes it next to the AXI pins. The
top was synthesized and placed again (place-6 to place-8).

Place-6 stopped in legalization on one buffer in the notch::

  [INFO DPL-0035]  wire29144
  [ERROR DPL-0036] Detailed placement failed.

Timing-driven global placement had left 203 cells in the notch (184 of
them its own ``place`` buffers), since the L's rows alone do not keep it
out. A placement blockage over the notch (place-7) made the regions'
density negative and global placement diverged::

  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The blockage was dropped. Before legalization, ``regions.tcl`` now moves
each cell in the notch just outside it, on the edge nearer the pins it
connects to, and runs ``repair_design`` and ``repair_timing`` again on the
nets it lengthened. Moving each cell to the nearer edge of the notch
alone (place-8b) took a fill-data buffer 300 um away from its loads and
left -93.5 ps; choosing the edge by the connected pins (place-8c) moved
431 cells and repair then cleared every path but one::

  Regions: 431 cells moved out of the notch
  Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[108] (output port clocked by clk)
                              -0.3   slack (VIOLATED)
  axi_rready (output)                   420.0  403.0   17.0 (MET)

The worst path is a ``u_bank3`` scan output, against the 20% budget of
the period in functional mode. ``make elvas_rc-check`` passes every
target on place-8c, with an SLVT share of 8.9% (4,111 of 46,198 cells)
and 50 chains holding 13,418 scan flops (longest 273). The report still
lists slew misses on repair buffers (worst 447.9 ps against 320 ps at
``place20873/A``), which are left to the repair after the clock tree.

=========================  ===========  ===========  ===========
Figure                     place-5      place-8b     place-8c
=========================  ===========  ===========  ===========
Read ready register        test region  own, free    own, free
Notch cells moved to       legalizer    nearer edge  edge by pins
Setup WNS (ps)             -176.7       -93.5        -0.3
Setup TNS (ps)             -291         -404         -0.3
Cells (no taps)            45,232                    46,198
=========================  ===========  ===========  ===========

Placement with the routed partition views
-----------------------------------------

With the partitions' views from their routed databases, the placement
left an output buffer on the die's bottom edge, 400 um from its port on
the top edge, and repair then buffered the long net to it::

  output607/Y (BUFx16f_ASAP7_75t_SL)   92.0 fF   580.0 ps to axi_araddr[6]
  -662.6   slack (VIOLATED)

Each port buffer now goes next to its pin before legalization (place-9b:
222 buffers moved, +0.4 ps). The tree stage then showed a bank response
whose repair buffers ran from ``u_bank1`` down to the bottom edge beside
the notch and back, 800 ps in all. Removing every repair buffer and
buffering again (place-10) was stopped after 15 minutes in
``repair_design``, which had not finished its first pass over the
unbuffered high-fanout nets. Place-11 removes only chains of single-load
repair buffers whose path is more than 1.5 times, and 40 um, longer than
the straight distance from driver to loads::

  Regions: 222 port buffers moved next to their ports
  Regions: 350 detoured chains of 1158 repair buffers removed
  Regions: 398 cells moved out of the notch

and met timing at placement (+4.0 ps).

Final partition outlines
------------------------

Place-12 repeats the flow from synthesis on the outline grown to
664.308 x 384.48 um for the partitions' new heights (bank 114.75 um, front
end 95.58 um), with the fill broadcast's beat register ungated and the
partitions' routed views. It meets timing at placement, and ``make
elvas_rc-check`` passes every target::

  Endpoint: axi_rready (output port clocked by clk)
                               1.4   slack (MET)
  pass SLVT share 10.1% (4616 of 45499 cells), at most 28%
  pass channel u_bank2 to u_bank0 is 10.78 um (limit 12.0)
  pass 50 chains hold all 13418 scan flops, longest 273 (limit 300)
