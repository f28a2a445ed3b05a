Gate-level checks
=================

These checks simulate the netlists of every level in three ways: a scan
shift through every chain, a four-state run in which no control output may
be unknown after a reset, and the at-speed BIST of all 52 SRAMs.
Each is a make target in ``checks/checks.mk``, prints its progress, ends
with one PASS or FAIL line and exits non-zero on a failure. A missing
netlist, model or tool, an unparsed netlist statement or a time-out fails
the check. ``make checks`` runs ``check-scan``, ``check-reset``,
``check-reset-netlist`` and ``check-bist`` in about ten minutes.

Netlists and models
-------------------

You point the checks at the netlists with make variables:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Variable
     - Default
     - Meaning
   * - ``CHECK_BANK_NETLIST``
     - ``build/rc_bank/results/asap7/rc_bank/base/6_final.v``
     - The bank's final netlist
   * - ``CHECK_FRONT_VARIANT``
     - ``eco``
     - Flow variant of the front end
   * - ``CHECK_FRONT_NETLIST``
     - ``build/rc_front/results/asap7/rc_front/eco/6_final.v``
     - The front end's final netlist
   * - ``CHECK_TOP_ODB``
     - The last of ``3_place.odb``, ``4_cts.odb`` and ``5_route.odb`` in
       ``build/elvas_rc/results/asap7/elvas_rc/base``
     - Database the top's netlist is written from
   * - ``CHECK_TOP_NETLIST``
     - ``6_final.v`` of the top once it exists, else
       ``build/checks/elvas_rc_STAGE.v`` written from ``CHECK_TOP_ODB``
     - The top's netlist

The top has no final netlist yet, so its netlist is written from its most
advanced database (``checks/write_netlist.tcl``) whenever that database is
newer. Once the top's ``6_final.v`` exists it is taken instead. You can
name any netlist, for example a bank ECO::

    make checks CHECK_BANK_NETLIST=build/rc_bank/results/asap7/rc_bank/eco/6_final.v

The cell models are written by Yosys from the platform's typical Liberty
of the three thresholds (``checks/cells.tcl``, into ``build/checks/cells.v``)
when it is missing, so no kit file is copied. Yosys gives no model for the
integrated clock gate, which is ``checks/models/ICGx1_ASAP7_75t_R.v``, a
latch open while the clock is low. The Icarus runs take the plain SRAMs of
``checks/models``, which start unknown, because Icarus 13 cannot parse the
string handling of the testbench's models. The BIST runs take the
testbench's models in ``tb/models``, whose fault injection they need.
Every simulation is zero-delay, with no delay annotated, so setup and hold
are left to static timing.

The results below were taken on these netlists. The top's netlist was
written from its database after the clock tree, and ``doc/scan_map.csv``
was traced with it. The checks gave the same results on the netlist from
the placed database, whose chains were stitched in another order.

=========  ===========================================================  =============  ==============================
Level      Netlist                                                      SHA-1 (12)     Stage
=========  ===========================================================  =============  ==============================
rc_bank    ``build/rc_bank/results/asap7/rc_bank/base/6_final.v``       999285c726f1   routed
rc_front   ``build/rc_front/results/asap7/rc_front/eco/6_final.v``      fd861e655c0e   routed, timing ECO
elvas_rc   ``build/checks/elvas_rc_4_cts.v``                            57ac6fae7650   clock tree, not routed
elvas_rc   ``build/checks/elvas_rc_3_place.v``                          a63a74eca2e7   placed
=========  ===========================================================  =============  ==============================

Scan shift
----------

``make check-scan-map`` traces every chain of the three netlists from its
``scan_in`` port to its ``scan_out`` port (``checks/scan_map.py``), through
buffers and inverters, through the partitions' pins at the top and through
the scan multiplexers of the reset synchronizers. It fails on a chain that
ends anywhere else, a flop on two chains or on none, more than 300 flops,
or flops of two clocks on one chain. It writes ``doc/scan_map.csv``, the
scan map by instance: for each chain of each level, the instance and
its chain, the clock, the length, whether the chain inverts, and the first
and last flop.

``make check-scan`` traces the chains again, fails if ``doc/scan_map.csv``
no longer matches the netlists, and then shifts a random pattern through
every chain of each level in Icarus (``checks/scan_tb.v``,
``checks/scan_shift.py``). Both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high and both resets held low, so ``test_mode`` must hold
them off. Every other input floats, and every flop starts unknown. For each
chain the script finds the one delay and polarity under which every output
repeats the input, and compares them with the map. SDFH has only QN, so
a chain of an odd number of flops inverts.

==========  ======  ============  ================  ===========  =========
Level       Chains  Flops         Length            Inverting    Run time
==========  ======  ============  ================  ===========  =========
rc_bank     28      6,612         236 or 237        4            18 s
rc_front    12      3,045         253 or 254        3            9 s
elvas_rc    176     13,422 own    2 to 273          23           143 s
==========  ======  ============  ================  ===========  =========

At the top, chains 0 to 111 run through the banks and 112 to 123 through
the front end with the partitions' own lengths, 124 and 125 are the two
reset synchronizers (two flops each, ``clk`` and ``reg_clk``), 126 holds
the 87 flops of the register port on ``reg_clk``, and 127 to 175 hold the
other 13,331 in 49 chains of 272 or 273. Every chain shifts with the
length and polarity of the map::

  scan: rc_bank 28 of 28 chains shift, 236 to 237 flops, 18 s
  scan: rc_front 12 of 12 chains shift, 253 to 254 flops, 9 s
  scan: elvas_rc 176 of 176 chains shift, 2 to 273 flops, 143 s
  CHECK SCAN PASS

The whole target takes 2.5 minutes with ``make -j3``, most of it the top.

Four-state reset
----------------

``make check-reset`` runs ``checks/reset_tb.sv`` on the RTL in Icarus, and
``make check-reset-netlist`` on the three netlists. Every flop and SRAM word
starts unknown, the inputs are held at known idle values and the register
clock walks across the core clock (5.014 ns). The control outputs are
``req_ready``, ``out_valid``, ``axi_arvalid``, ``axi_rready``, ``reg_ack``,
``bist_done``, ``bist_fail`` and the fixed ``axi_arlen``, ``axi_arsize``
and ``axi_arburst``. ``scan_out`` and the data outputs are left out, since
the interface specification gives them no value at reset. Each reset is
held for four cycles of its own clock, the shortest hold that the
specification allows, in this order:

#. both resets from time zero, released out of step (power-on),
#. ``reg_rst_n`` alone while idle, then during a register read,
#. ``rst_n`` alone while idle, then 400 cycles into a BIST run,
#. both together.

From the end of the power-on reset, every control output must be known on
each edge of either clock. While ``rst_n`` is low, the four handshake
outputs must be low, and while ``reg_rst_n`` is low, ``reg_ack`` must be
low. After each core reset ``req_ready`` must rise, and a register access
must complete after each reset.

============  ========  ==========  ========  =============================
Design        Samples   Failures    Time      Initialization after rst_n
============  ========  ==========  ========  =============================
RTL           3,363     0           2 s       70 cycles
Netlists      3,363     0           49 s      70 cycles
============  ========  ==========  ========  =============================

At-speed BIST
-------------

``make check-bist`` builds the RTL's testbench (``tb/``, unchanged) with
Verilator around the three netlists, the cell models and the testbench's
SRAM models, and runs it with ``clk`` at 1.0 ns and ``reg_clk`` at
5.014 ns (``checks/bist_gate.py``). BIST is started by a CONTROL write on
the register port in both runs:

* ``+test=bist +seed=6`` with no fault. The first BIST, in an idle cache,
  must report all 52 instances passing in BIST_FAIL_LO, BIST_FAIL_HI,
  STATUS and ``bist_fail``. Traffic then reads the window again, and a
  second BIST with requests in flight must also pass.
* ``+test=bist_fault +seed=7`` with one fault in an SRAM of each type:
  ``sa1`` in ``u_bank2.u_tag1`` (64x28), ``tf`` in ``u_bank1.u_data6``
  (256x128), ``fall_down`` in ``u_front.u_mtag1`` (64x28 of the front end)
  and ``af`` in ``u_front.u_mdata0`` (64x256). Exactly instances 22, 25,
  49 and 50 must fail, twice, and ``rst_n`` must clear the results.

The Verilator build takes about 5 minutes on four threads, and both runs
take 4 seconds together. A build of the same sources is reused::

  bist:   progress: BIST done 2587 cycles after req_ready fell, 2575 after the acknowledge
  bist:   FIGURE cycles 27033
  bist: run 0 passes in 3 s
  bist:   progress: expecting BIST fails 0x6000002400000
  bist: run 1 passes in 1 s
  BIST PASS

The march takes 2,587 cycles on the netlists, as on the RTL, against the
specification's 20,000.

Checks seen to fail
-------------------

Each check was run on a bad input kept in ``tests/cases``, and each target
below exits with an error:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Target
     - Input
     - Result
   * - ``check-scan-fault``
     - ``scan_cut_chain.txt``: bank chain 3 cut at its 118th flop (SI tied
       low), held to the kept map
     - ``scan: chain 3 (rc_bank) FAIL: the pattern does not come out (0
       alignments, 218 of 337 outputs known)``, while the other 27 chains pass
   * - ``check-reset-fault``
     - ``reset_x_output.v``: ``bist_fail`` forced unknown after power-on
     - ``reset: FAIL unknown control output at 300.050 ns (reg_rst_n alone):
       ... bist_fail x``, 2,674 failures
   * - ``check-bist-fault``
     - ``bist_swap_sram.txt``: the bank's ``u_data1`` and ``u_data2`` SRAMs
       trade names
     - ``BENCH FAIL BIST_FAIL_HI/LO read 0x00000_00000040, expected
       0x00000_00000020``. The fault injected into ``u_bank0.u_data1`` is
       reported as instance 6

The netlist edits are made on a copy in ``build/checks/fault`` by
``checks/netlist_edit.py``.

What is left out
----------------

* The top is not routed, so its netlist lacks the repair that routing
  and its ECO will add. The checks must be run again on its final netlist,
  and on the bank's ECO variant if that becomes final, and
  ``doc/scan_map.csv`` must be written again from them
  (``make check-scan-map``), or ``check-scan`` fails on the stale map.
* Every simulation is zero-delay. The at-speed BIST run shows the
  function of the netlist at the stated clocks, not its timing, which rests
  on static timing at the slow corner with the SRAMs' typical-only views.
* Only shift is simulated. Capture and the ATPG patterns are not.
* The BIST runs are two-state (Verilator), with every flop starting at
  zero. Unknowns are judged only by the reset check, which runs with idle
  inputs and no traffic.
* The testbench's other runs are not repeated here on the netlists, since
  sign-off's ``gatesim`` check runs them.

Final netlists
--------------

The checks ran again once the top was routed (run elvas_rc route-1), on
the top's ``6_final.v`` (SHA-1 ff9d53b353a1) with the partitions' final
netlists above. ``make check-scan-map`` traced the map anew (the top's
chains 2 to 273 flops long), and ``check-scan``, ``check-reset-netlist``
and ``check-bist`` passed::

  CHECK SCAN PASS
  RESET netlist PASS
  bist: 2 runs, 0 failed, 382 s in all
  BIST PASS
