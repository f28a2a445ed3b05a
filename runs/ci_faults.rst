Checks of the CI subset
=======================

``make ci`` places the bank and runs sign-off's early checks on every
level, and its ``macros`` and ``grid`` checks on the placed bank. Each
check was run once on a planted fault, in a scratch copy of the SDC or of
the placed database, and each failed as it should.

* A port name that matches nothing (``sdc``)::

    fail read/func: .../name.sdc:91: port 'lk_nothing*' not found

* The response outputs left without an output delay (``constrained``)::

    fail output_delay/func: 516 outputs have no set_output_delay: rsp_data[0], ...

* ``u_data1`` moved over ``u_data0`` (``macros``)::

    fail overlap: 444 overlaps: u_data0.u_ram and u_data1.u_ram at (3.08, 28.896), ...

* One flip-flop's VDD pin disconnected (``grid``)::

    fail pins: 1 supply pins are on no net of their kind ...: u_fill_table.tag_hit[0]$_DFF_P_/VDD

On the real databases the same checks pass: the bank's early run at
placement (lock, placement taps, exceptions, constrained, sdc), ``macros``
and ``grid`` at placement, and the front end's early run on its synthesized
netlist.

The grid check was first run at global placement and failed on cells that
are not yet legal (2,000 pins off the rails, 259 cells over SRAMs) and on
6,290 supply pins of buffers added by placement. The CI subset therefore
runs through detailed placement, and a hook after it ties the new cells'
supply pins (``global_connect``).

Floorplan and scan target check
-------------------------------

``make rc_bank-check`` holds the placed bank to its targets in
``flow/rc_bank/targets.tcl``: utilization, macro orientation and order,
the macro halos, pin edges, the scan chains (traced from each ``scan_in``
to its ``scan_out``, at most 300 flip-flops, one clock root each) and the
top routing layer against the locked limit. On bank-place-3 and
front-place-3 every target was met::

  pass utilization 50.8% (4257 um2 of cells over 8380 um2 free), within 46 to 56% at place
  pass 949 pins on their edges
  pass 28 chains hold all 6612 scan flops, longest 237 (limit 300)
  pass 12 chains hold all 3045 scan flops, longest 254 (limit 300)

``tests/cases/targets_fault.tcl`` plants four faults in a copy of the
placed bank (``u_data2`` turned to R0, chain 5 cut after its input buffer,
``rsp_data[7]`` moved to the top edge, a third of the cells swapped to
SLVT). The check then exits with an error::

  FAIL SLVT share 55.9% (12713 of 22725 cells), over 28%
  FAIL macro u_data2.u_ram is R0, expected MY
  FAIL 1337 cells in keep-outs: {place4969 near u_data2.u_ram} ...
  FAIL 1 pins off their edge: {rsp_data[7] at (15.28, 114.16)}
  FAIL chain 5: does not reach scan_out[5] after 0 flops
  FAIL chains hold 6376 flops, the design has 6612 scan flops
  check: 5 failures
