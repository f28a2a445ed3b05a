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
