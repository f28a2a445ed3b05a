Seventh rebuild: make signoff from a fresh clone, and the ECO's model of new wires
===================================================================================

The ECO's net loads in the written constraints
----------------------------------------------

The top's second ECO round of the last record (variant eco10,
``runs/top-eco-9.rst``) read setup -4.1 ps before its repair on eco9's
database, with eco9's timing-only sign-off extraction, where sign-off had
read -58.5 ps on the same database and parasitics. Its slew pass then left
the scan net round ``u_bank1`` (``wire33573`` to ``wire29665``) alone.

A probe (the ECO script run to its slew pass and stopped, on eco9's
database and sign-off's eco9 extraction, 2 threads) read the slew at
``wire29665/A`` as 173.6 ps, the same as at its driver's output, where
sign-off read 0.909 ns. The extraction held the net (``net33572``, 55.0 fF
in ``SS.spef``), and the probe read the same figure right after
``read_spef``. The constraints that the ECO had written for eco9
(``6_1_fill.sdc``, which the second round reads as its start) carried
628 lines such as::

  set_load  27.2013 [get_nets {net33572}]

The ECO sets that load on each net that it makes (its wire from the pins'
span), and ``write_sdc`` wrote it out. In OpenSTA a load set on a net takes
precedence over the net's parasitics, so every net of the first round was
timed in the second on its lumped estimate, with no resistance. With those
lines taken out of the start's constraints (``flow/lib/eco_sdc.tcl``,
91c71d8) the same probe read::

  ECO: 628 net loads taken out of 6_eco_start.sdc
  ECO: setup WNS -58.8 ps, hold WNS -3.7 ps before
  DIAG after-spef in 909.267639 out 359.255798

that is sign-off's figures (-58.5 ps; 0.909 ns at ``wire29665/A``, 0.360 ns
at ``wire33573/Y``). The ECO stages (ECO, reroute, clock-gate flavour) now
take net loads out of the constraints they read, and the ECO out of the
constraints it writes. Every second and later ECO round of the earlier
rebuilds, at every level, and every clock-gate flavour stage, ran with
this error; the committed constraints that sign-off reads set no load on a
net, so sign-off's own figures are not touched.

The ECO's wire for new and changed nets
---------------------------------------

The same probe, with a BUFx12f put by ``insert_buffer`` at the point beside
``u_bank1`` that the ECO picks for that net, read (slews at SS, ps)::

  DIAG start:          wire33573/Y 359.3, wire29665/A 909.3
  DIAG after-insert:   wire33573/Y 346.9, buffer/A 346.9, buffer/Y 20.7, wire29665/A 20.7

The split net kept its extraction, so its driver was still charged with
the whole old wire while the new buffer's input, which the extraction does
not hold, got the driver's edge with no wire at all; the new net had no
wire. A pi model and Elmore delay set on the nets (``sta::set_pi_model_cmd``,
``sta::set_elmore_cmd``) replace both: a pi model set with near-zero values
read the same 20.7 ps as no wire, so the timer adds the pins' capacitance to
the model itself.

The ECO now models each net that it makes, or whose pins it changes, with
the platform's signal wire (0.173 fF/um, 0.0323 kohm/um) over the half
perimeter of its pins: the pi model of a uniform line (C/6, 12R/25, 5C/6)
at the driver, and at each load the Elmore delay from the driver at its
distance with half the wire's and all the pins' capacitance behind it
(f1e6d59). The models stay out of the written constraints.

The top's second round on eco9 with both changes, run as a preview (ECO
edits placed, no route; 2 threads)::

  ECO: 628 net loads taken out of 6_eco_start.sdc
  ECO: setup WNS -58.8 ps, hold WNS -3.7 ps before
  ECO: slew pass 1, 546 slow drivers
  ECO: 662 signal buffer steps up, 211 nets split (2 of them off a block, away from halfway,
    44 beside a block that the route goes round), 69 splits left for a centre on a block
  [INFO RSZ-0032] Inserted 24 hold buffers.
  ECO: setup WNS -19.6 ps, hold WNS -13.1 ps placed, with the new nets' wire loads

against, in eco10 with the old model, 85 slow drivers, 24 steps up, 49
splits, 51 hold buffers and +3.3 / +2.1 ps placed, which sign-off then read
as setup -76.4 ps. The scan net is now split (``eco_split_134209`` drives
``wire29665/A`` at 117 ps). The worst ends left are all the fill
broadcast's AXI inputs: setup at ``u_fill_bcast.fill_data[4]`` (-19.6 ps:
``axi_rdata[4]`` through three hold cells and a buffer, 371 ps, against a
clock 49.7 ps earlier than the inputs' reference at SS) and hold at
``u_fill_bcast.fill_data[208]`` (-13.1 ps). That window is the clock's,
below.

The same preview with the partitions' 80 ps input edge (97ef136) held only
where the input has under 60 ps of setup: of 1,524 partition inputs with
edges over 80 ps on eco9's database, 20 had under 60 ps of setup
(``u_bank3``'s scan inputs among them, ``u_bank3/scan_in[18]`` at 199 ps and
-33.3 ps); the blanket limit had stepped up 662 buffers. With the slack
condition the round read::

  ECO: slew pass 1, 126 slow drivers
  ECO: 28 signal buffer steps up, 85 nets split (2 of them off a block, away from halfway,
    44 beside a block that the route goes round), 69 splits left for a centre on a block
  ECO: setup WNS -19.6 ps, hold WNS -13.1 ps placed, with the new nets' wire loads

with 30 slew pins left on the model, worst ``wire29289/A`` at 0.812 ns:
nets that cross ``u_bank1`` upright (``eco_split_133483`` at (97.7, 75.1) um
to ``wire29289`` at (97.7, 194.1) um), whose way round the partition's right
edge is 2.45 times the straight distance, over the twice that the step
allowed; the left edge lies on the core's. At three times (a11dbfb) the five
worst of them get a point at (184.5, 134.5) um beside ``u_bank1``. That
step was read on the database only, not run through an ECO.

A tool crash in the setup repair
--------------------------------

A further ECO round, as a preview, on release 1.0's bank (bank-r5-eco-4v,
its whole run's parasitics, 2 threads) stopped in ``repair_timing -setup``::

  Signal 11 received
   3# rsz::Resizer::stitchTrees(...)
   4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   6# rsz::UnbufferMove::doMove(sta::Path const*, float)

with the ECO script of 91c71d8 as with that of f1e6d59, so the new wire
model is not its cause. With ``ECO_TIMING_ARGS=-skip_buffer_removal`` it
ran through (setup 2.7 to 11.0 ps, hold 8.0 ps on the ECO's own timing).
Each ECO rule now runs an ECO that stops once more from the same start with
that flag (eb0bd40).
