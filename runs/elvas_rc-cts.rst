Top clock tree, trial runs
=========================

The top's tree was first built on the floorplan with the old partition
outlines (bank 180.36 x 114.21 um, front end 88.56 x 93.96 um) to try the
clock scripts of the level (``flow/elvas_rc/clock_pre.tcl`` and
``clock_post.tcl``). The tree builder clocks the top's own registers and
clock gates. Each partition then gets a branch from the clock port whose
arrival leads the registers' mean by the partition's insertion delay at SS
(bank 367 ps and front end 260 ps in these runs, from their sign-off runs).

Hook scope
----------

The first two runs stopped in the hook, which ORFS sources inside a
procedure, so the script's own procedures could not see its variables::

  Error: cts.tcl, 90 can't read "block": no such variable

The shared names are now global.

Views from a placed database
----------------------------

The front end's view then came from its placed database, with an ideal
clock, and gave its clock pin 378.5 fF and a clock tree path of 791 ps.
Its branch arrived at 702 ps and the balancing loop, which added one delay
buffer a round, never converged (cts-2)::

  Clock post: round 12, u_front clock at 702.4 ps, 291.5 ps off its target (registers' mean 670.9 ps)

The top now reads the partitions' own views, written from their routed
databases with sign-off's parasitics, and the loop inserts as many buffers
at once as the measured delay of one buffer (15 to 17 ps) calls for. With
those views the placement had to be repeated, and two placement faults
came to light, which ``regions.tcl`` now handles before legalization
(record Top placement, first runs):

* an output buffer 400 um from its port (``axi_araddr[6]``, -662 ps);
* repair buffers of a bank response that ran down to the die's bottom
  edge beside the notch and back (800 ps of buffers and wire).

Balanced branches
-----------------

In cts-5 the branches settled within 6 ps of their targets in six rounds,
with nine delay buffers at the register tree's root::

  Clock post: u_bank0 clock at 272.8 ps, target 278.6 ps
  Clock post: u_bank1 clock at 277.4 ps, target 278.6 ps
  Clock post: u_bank2 clock at 277.3 ps, target 278.6 ps
  Clock post: u_bank3 clock at 274.8 ps, target 278.6 ps
  Clock post: u_front clock at 383.6 ps, target 385.8 ps

The top's registers arrive between 525 and 675 ps at SS (mean 643 ps).
After the repair of the tree stage, the worst setup paths were clock gate
enables fed from ports, since a gate sits 200 to 250 ps higher in the tree
than its registers, against which the ports are budgeted::

  u_fill_bcast.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1200.50 1408.45 -207.96 (VIOLATED)
  u_gather.u_lane1_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1289.09 1310.10  -21.02 (VIOLATED)

The fill broadcast's beat register now loads on every edge, without a
clock gate, since its fields are used only with a valid. Any gate whose
enable still misses gets delay buffers in front of its clock pin, which
moves the gate and its registers later together.

==================  ==========  ==========  ==========  ==========
Figure              cts-1, 2    cts-3       cts-4       cts-5
==================  ==========  ==========  ==========  ==========
Result              hook error  stopped     done        done
                    (1), none
                    balanced
                    (2)
Placement           place-8c    placed in   place-9b    place-11
                                the run
Branch balance      291 ps off  within 8    within 5    within 6
                    (2)
Setup WNS (ps)                              -210.7      -208.0
Setup TNS (ps)                                          -492.9
Hold WNS (ps)                               -33.6       -11.1
==================  ==========  ==========  ==========  ==========

The slack of these runs is read with estimated wires and the partitions'
views, so it is an estimate. The trials stopped at the tree; the outlines
then changed (bank 114.75 um and front end 95.58 um high), and the top was
run again from synthesis.

Final outlines
--------------

On the final outlines (place-12), cts-6 still delayed the clock of every
gate whose enable missed its check. The slack that the hook read just
after the constraints were sourced again was far off (-520.8 ps at
``u_left_fill_stage.u_gate.u_icg``, which a fresh session put at about
+100 ps before the delay), so eight delay buffers went in front of that
gate and its fill stage then launched 130 ps late into the banks::

  u_bank2/fill_data[208] (rc_bank)     1376.94 1545.73 -168.79 (VIOLATED)

The gate delay step was taken out. The balancing loop also overshot the
front end by 47 ps with 18 buffers at once, and the root then moved
twice. It now inserts nine tenths of the estimate at a partition's first
step, and takes buffers off a partition that ends up late instead of
moving the root. Cts-7 balanced every branch within 8 ps (registers'
mean 649.5 ps at SS; banks at 256 to 260 ps against 263.5 ps, front end
at 400.3 against 400.2 ps) and ended at -55.0 ps setup (``u_bank3``'s
scan inputs, against the 20% budget of the period) and +10.0 ps hold.
