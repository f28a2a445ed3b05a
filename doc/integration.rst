Elvas-RC integration notes
==========================

Elvas-RC is the compressed reference-frame cache of one decoder pipe, so
the SoC places it twice. Each copy is one hard macro, ``elvas_rc``, with
four bank partitions and a front-end partition inside and 52 SRAMs. It is
L-shaped: the motion-compensation interpolator of the same pipe fills the
notch at the lower right, and the request input and data output face it on
the notch's two edges. What the ports do is specified in the Elvas-RC
interface. These notes give what you need to place, power, clock, test and
time the macro.

Figures name the run that produced them. The final runs are the top's
r5-eco-2, the bank's bank-r5-eco-4v and the front end's front-r5-eco-5,
each with its whole sign-off run (runs records Fifth rebuild and Fifth
rebuild, continued). Route-2 is the second routed top (run record Top,
second routed pass); figures still taken from it say so. They stand until
the next whole run of each level replaces them. Timing and power figures that involve the SRAMs rest on their
typical-only views and are estimates.

Hand-off views
--------------

``make handoff`` writes one folder per level under ``build/handoff``, from
the level's final signed-off database and its sign-off run: the bank's
``base`` variant, the front end's ``eco`` variant and the top's
``ELVAS_RC_HANDOFF_VARIANT`` (``eco`` unless you set it). For the SoC you
need ``build/handoff/elvas_rc``. The partitions' folders are there for flat
analysis.

==============================  ====================================================
File                            Contents
==============================  ====================================================
``LEVEL.gds``                   Final layout, the partitions merged into the top's
``LEVEL.lef``                   Abstract (``write_abstract_lef``), the top's with
                                its notch open
``LEVEL_SS.lib``, ``_TT``,      Timing model of one corner, each written with only
``_FF``                         that corner's libraries loaded, from the functional
                                SDC without ``set_driving_cell``
``LEVEL.v``                     Gate-level netlist of the sign-off run
``LEVEL_SS.spef``, ``_TT``,     Extracted parasitics of the sign-off run
``_FF``
``LEVEL_func.sdc``, ``_bist``,  Constraints of each sign-off mode
``_shift``
``LEVEL_port_insertion.txt``    Mean clock arrival at the port registers at SS, in ns
``manifest.csv``                File, size, SHA-256, source run folder and commit
==============================  ====================================================

The target fails when any of these is missing or malformed, and when a
sign-off output is older than the database it should describe. The top's
Liberty views read the partitions' views of the same corner, so its arcs
include the paths through the partitions. ``doc/bist_map.csv`` and
``doc/scan_map.csv`` give the BIST and scan maps by instance.

Outline and notch
-----------------

==========================  ===========================================
Figure                      Value
==========================  ===========================================
Bounding box (LEF size)     664.308 x 384.48 um (255,413 um2)
Notch                       332.154 x 192.24 um, the lower right quarter
Inner corner                (332.154, 192.24) um
Area of the L               191,560 um2
Core margin                 1.08 um inside every edge of the L
==========================  ===========================================

The outline comes from the Elvas-RC design plan, section Top floorplan, and
the record Measured outlines at RTL freeze (place-12 onward). Route-2's
sign-off gives the same die area.

.. figure:: images/elvas_rc_routed.png

   The routed top (r5-eco-2). The notch at the lower right holds nothing of
   Elvas-RC.

The die is the bounding box and the core is the L. Rows, taps, the power
grid and every wire stop at the notch, and the macro's own database blocks
M1 to M9 over it. The hand-off abstract keeps the box as its size and
blocks each layer over the L only (``flow/lib/handoff.tcl`` cuts the notch
out of the obstructions). The kit's technology LEF defines no OVERLAP
layer, so the abstract cannot describe the L to a placer. You must let the
interpolator overlap the macro's box in the notch, for example with a
placement blockage over the L alone.

Pins
----

Every signal pin sits on an edge of the L that faces its partner. Pins on
the notch's two edges lie inside the die box, on the notch's boundary, and
are reached from the notch. Pins are spread evenly over their span on the
layer's tracks. The spans are those of the Elvas-RC design plan, section
Pins of the top floorplan, placed by ``flow/elvas_rc/pins.tcl``.

=======================  =====  ===================  ==============================================
Edge                     Layer  Span (um)            Pins, in order from the start of the span
=======================  =====  ===================  ==============================================
Top edge, y = 384.48     M5     x 384.4 to 471.0     AXI (342): ``axi_arvalid``, ``axi_arready``,
                                                     ``axi_araddr``, ``axi_arid``, ``axi_arlen``,
                                                     ``axi_arsize``, ``axi_arburst``, ``axi_rvalid``,
                                                     ``axi_rready``, ``axi_rid``, ``axi_rresp``,
                                                     ``axi_rlast``, ``axi_rdata``
Notch, horizontal edge,  M5     x 384.4 to 471.0     Requests (66): ``req_valid``, ``req_ready``,
y = 192.24                                           ``req_data``
Notch, vertical edge,    M4     y 2.1 to 187.7       Data output (562): ``out_valid``, ``out_ready``,
x = 332.154                                          ``out_lane``, ``out_last``, ``out_err``,
                                                     ``out_tag``, ``out_block``, ``out_sector``,
                                                     ``out_length``, ``out_data``
Notch, vertical edge     M4     y 188.2 to 190.7     ``rst_n``, ``clk``, next to the inner corner
Left edge, x = 0         M4     y 192.7 to 261.7     Scan (376): ``scan_en``, ``test_mode``, then
                                                     ``scan_in[i]`` and ``scan_out[i]`` side by side
Left edge                M4     y 2.1 to 76.0        Register port and BIST status (87):
                                                     ``reg_clk``, ``reg_rst_n``, ``reg_req``,
                                                     ``reg_ack``, ``reg_we``, ``reg_addr``,
                                                     ``reg_wdata``, ``reg_rdata``, ``bist_done``,
                                                     ``bist_fail``
=======================  =====  ===================  ==============================================

The right edge of the upper arm and the bottom edge of the lower-left
quarter have no pins. Buses run in index order, bit 0 first. Supply pins
are the M9 straps (Power, below).

Clocks
------

=============  ================================  ========  ============  ===========================================
Clock          Pin                               Period    Shift period  Ports
=============  ================================  ========  ============  ===========================================
``clk``        Notch vertical edge, inner        1.0 ns    10 ns         Every port but those of ``reg_clk``
               corner (M4)
``reg_clk``    Left edge, lowest pin (M4)        5.0 ns    10 ns         Register port, scan chains 125 and 126.
                                                                         Asynchronous to ``clk``
=============  ================================  ========  ============  ===========================================

Every port budget counts from the mean clock arrival at the macro's own
registers, not from the clock pin. The constraints take as reference the
register nearest that mean, which saw ``clk`` 607.5 ps after the pin at SS
on route-1 (run record Flat timing across the levels). On r5-eco-2 the
top's port registers saw ``clk`` 621.0 ps after the pin on average at SS,
and the latest of them 671.5 ps after it (50.5 ps of port skew against
the 50 ps limit; 42.4 ps at TT and 37.8 ps at FF). Your registers that face
Elvas-RC must see their clock about that long after the ``clk`` pin at SS,
or you must move the budgets below by the difference. The hand-off's
``elvas_rc_port_insertion.txt`` gives the mean over the top's port
registers at SS for the database it was made from. That mean includes the
register port's registers, which run on ``reg_clk``. The insertion delay
at TT and FF and that of ``reg_clk`` alone have not been recorded.

The two clocks never need a fixed phase. The register port crosses into
``clk`` by a synchronized request and acknowledge, and each crossing is
bounded to one core period in the constraints.

Resets
------

=============  ===========  =================================================================
Reset          Domain       Behaviour
=============  ===========  =================================================================
``rst_n``      ``clk``      Active low, asserted asynchronously, released on the second
                            ``clk`` edge. Also the AXI interface's reset
``reg_rst_n``  ``reg_clk``  Active low, asserted asynchronously, released on the second
                            ``reg_clk`` edge
=============  ===========  =================================================================

Hold each reset low for at least four cycles of its own clock. The two
resets have no required order, and each may be asserted alone at any time
(Elvas-RC interface, section Resets and initialization). While ``rst_n`` is
low, ``req_ready``, ``out_valid``, ``axi_arvalid`` and ``axi_rready`` are
low, and while ``reg_rst_n`` is low, ``reg_ack`` is low. Your AXI fabric
must drop its outstanding reads with ``rst_n``, because the macro takes a
late beat whose ARID names a sector that it is waiting for as that
sector's answer.

At power-up, assert both resets, start both clocks and release the resets
in either order. After ``rst_n`` is released the macro clears its tag
arrays in about 70 cycles, with STATUS.BUSY set and ``req_ready`` low. It
serves register accesses from 12 cycles after the release. Send the first
request once ``req_ready`` is high. In test mode (``test_mode`` high) both
resets are held off inside the macro.

Port budgets
------------

Each budget is the part of the cycle that the path outside Elvas-RC may
take, from the mean clock arrival at the macro's registers. Minimum delays
are zero, so hold across the boundary depends on your clock meeting the
macro's as stated above. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF. The figures
are those of ``elvas_rc_func.sdc``, ``elvas_rc_bist.sdc`` and
``elvas_rc_shift.sdc``.

=================================================  ============  ===============  ==========
Ports                                              Clock         func, bist (ps)  shift (ps)
=================================================  ============  ===============  ==========
``req_valid``, ``req_data`` in; ``req_ready`` out  ``clk``       400              2000
``out_ready`` in; every other ``out_`` port out    ``clk``       450              2000
``axi_*`` in and out                               ``clk``       550              2000
``reg_req``, ``reg_we``, ``reg_addr``,             ``reg_clk``   2500             2000
``reg_wdata`` in; ``reg_ack``, ``reg_rdata`` out
``scan_en``, ``test_mode``, ``scan_in``;           ``clk``       200              2000
``scan_out``, ``bist_done``, ``bist_fail``
``scan_in[125]``, ``scan_in[126]``,                ``reg_clk``   1000             2000
``scan_out[125]``, ``scan_out[126]``
=================================================  ============  ===============  ==========

``rst_n`` and ``reg_rst_n`` reach their synchronizers within 1000 ps, with
no hold or removal check, since their assertion has no clock. The
functional and BIST modes differ only in the collar select, which the
functional mode holds clear and the BIST mode leaves free. ``axi_arlen``,
``axi_arsize`` and ``axi_arburst`` are constants driven by tie cells (0,
3'b101 and 2'b01).

The SDCs source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``,
which gives each port delay ``-clock`` and ``-reference_pin`` at the
register whose clock arrival is nearest the mean over the macro's
registers. A flow without that file must name such a reference register
itself.

Power
-----

Elvas-RC has one supply pair, VDD and VSS at 0.7 V. Its supply pins are
the M9 straps, 1.6 um wide, one strap of each net every 17.28 um across the
whole L (Elvas-RC design plan, section Power grid). The macro's analysis
feeds each rail at bumps on those straps, every second strap of the rail
and every 34.56 um along it:

* VDD at x = 13.192 + 34.56 i, y = 4.272 + 34.56 j
* VSS at x = 4.552 + 34.56 i, y = 21.552 + 34.56 j

for every point inside the L, 155 VDD and 170 VSS bumps. Each bump is a
16 um pad that feeds its strap at five points 3.6 um apart
(``signoff/elvas_rc.power.toml``). Your bumps or your grid must deliver
the supply at these points.

=============================================  ===========  =====================================
Figure                                         Value        Run
=============================================  ===========  =====================================
Power of one copy, bench workload              423.2 mW     r5-eco-2 whole sign-off run
Of it, each bank                               92.9 mW      bank-r5-eco-4v sign-off run
Of it, the front end                           36.1 mW      front-r5-eco-5 sign-off run
Current per rail of one copy at 0.7 V          605 mA       r5-eco-2, from the power above
Mean current per bump                          3.9 mA VDD,  route-2, over 155 and 170 bumps
                                               3.5 mA VSS
=============================================  ===========  =====================================

These figures use the SRAMs' typical Liberty power and are estimates. With
the default activity in place of the bench's, the top's own cells drew
45.3 mW in place of 14.6 mW on route-1 (record Top grid drop), which puts
one copy at about 452 mW.

The static IR-drop limit is 3% of each rail. The plan gives 2.0% of it to
the top's grid, measured from the bumps, and 1.0% to each partition's grid,
measured from the partition's M6 supply pins. Both shares are taken inside
Elvas-RC, with every bump at the full supply, so the whole 3% is used by
the macro and none of it is left for your grid. Your grid's drop to the
bumps counts against your own supply budget. On r5-eco-2 the macro misses
its top share: sign-off reads 5.77% (VDD) and 5.90% (VSS) at the
partitions' nodes, and the project's own check with each partition's
current drawn along its pins reads 1.90% (VDD) and 2.46% (VSS) at the
top's cells and 0.41 to 0.60% at the partitions (``make
elvas_rc-grid-drop``, record Top grid drop). The partitions read 0.72% and
0.73% (bank-r5-eco-4v) and 0.73% and 0.74% (front-r5-eco-5) against their
1.0%.

Memory BIST
-----------

The March C- test of all 52 SRAMs is started and read through the register
port (Elvas-RC interface, sections Register map and Memory BIST). All 52
run at once at the core clock.

====  ============================================  =============================================
Step  Access                                        Result
====  ============================================  =============================================
1     Write CONTROL (0x0004) with BIST_START        The core takes the command: ``req_ready``
      (bit 0), CLEAR_ERR (bit 8) if wanted          falls, BUSY is set and BIST_DONE clears.
                                                    BIST_RUN is set once traffic in flight has
                                                    drained
2     Read STATUS (0x0008) until BIST_DONE (bit 3)  The march ends, and ``bist_done`` rises
      is set and BUSY (bit 1) is clear              with BIST_DONE. The tag arrays are then
                                                    cleared, and BUSY clears when that is done
3     Read STATUS.BIST_FAIL (bit 4)                 Set when any instance failed, as the
                                                    ``bist_fail`` pin
4     Read BIST_FAIL_LO (0x0010) and BIST_FAIL_HI   One fail bit per instance, 0 to 31 and 32 to
      (0x0014)                                      51 (bits 19:0)
====  ============================================  =============================================

A run takes 2,588 ``clk`` cycles from ``req_ready`` falling to
``bist_done`` on an idle cache (bench ``+test=bist`` on the RTL of commit
7fb7863), against the limit of 20,000. Traffic in flight adds its drain
time. A register access takes about 5 ``reg_clk`` cycles. A BIST_START
written while BUSY is set is ignored. The results and
``bist_done`` hold until the next BIST_START or ``rst_n``.

``doc/bist_map.csv`` maps each fail bit to its SRAM instance, SRAM type,
partition copy, collar and broadcast group, traced from the netlists by
``make bist-map``. Instances 12b to 12b+3 are bank b's tag arrays,
12b+4 to 12b+11 its data arrays, 48 and 49 the front end's metadata tag
arrays and 50 and 51 its metadata data arrays.

Scan
----

=============  =========  ===================================================
Port           Direction  Use
=============  =========  ===================================================
``scan_en``    in         Shift enable, high while shifting
``test_mode``  in         High in every test mode. Holds both resets off
``scan_in``    in         187 chain inputs, ``scan_in[186:0]``
``scan_out``   out        187 chain outputs, ``scan_out[186:0]``
=============  =========  ===================================================

Shift at 100 MHz (10 ns) on both clocks, with ``scan_en`` and
``test_mode`` high. Chains 125 and 126 hold only ``reg_clk`` flops and
shift on ``reg_clk``, every other chain on ``clk``. Each chain stays inside
one partition and one clock domain and holds at most 300 flops. In the final
netlists the longest are 239 flops in a bank, 256 in the front end and 275
in the top (``doc/scan_map.csv``, which ``make check-scan-map`` matched to
them). The kit's
scan flop has only an inverted output, so some chains invert, as the map's
``inverting`` column gives. Hold ``scan_en`` and ``test_mode`` low in
functional operation. Every chain was shifted in simulation on the
final netlists of all three levels (runs record Fifth rebuild, continued).
Scan capture has not been simulated.

Keep-outs and layers
--------------------

===========  ============================================================
Layer        Use inside the L
===========  ============================================================
M1 to M7     Signals and the lower power grid. M7 routes only vertically
             over the partitions
M8, M9       Power only, straps over the whole L. The M9 straps are the
             supply pins
===========  ============================================================

Elvas-RC uses every routing layer of the kit over the L, so you cannot
route across it. Route to its pins from outside the L, and reach the notch
pins from the notch. The notch itself is free on every layer, and your
cells must stay out of the L. The partitions are placed with mirroring
only, so every layer keeps its preferred direction.

What stays open
---------------

The partitions pass sign-off (bank-r5-eco-4v, front-r5-eco-5); the top
level does not (elvas_rc r5-eco-2, runs record Fifth rebuild, continued),
so Elvas-RC as delivered is not signed off.

* Timing at the top: setup -100.3 ps at SS on 14 endpoints from
  ``axi_rid[12]`` (one hold cell on a long wire inside the top); port skew
  50.5 ps at SS against 50 ps; 102 slew misses at SS, worst 0.884 ns.
  Hold is met at every corner.
* Flat timing across the levels fails: setup -100.3 ps at SS, hold -7.1,
  -4.1 and -8.1 ps at SS, TT and FF, SRAM-pin slack 22.1 ps in and 17.1 ps
  out against 30 ps, and ``u_bank3``'s port registers 33.6 ps ahead of the
  top's at SS against 30 ps.
* The static drop misses the top's share (Power, above): 5.77% and 5.90%
  by the sign-off solver, 1.90% and 2.46% by the project's own check.
* The insertion delay at TT and FF, and that of ``reg_clk``, are not
  recorded.
* The abstract cannot describe the L (Outline and notch, above).
* The hand-off SDCs need the sign-off tool's ``sdc.tcl`` (Port budgets,
  above).
* The SRAMs have typical-only views, so every SRAM timing and power figure
  is an estimate.
* ``make handoff`` wrote every view of every level from these databases.
