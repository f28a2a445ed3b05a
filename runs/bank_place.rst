Bank, first placement
=====================

The first placement of the real bank RTL used a 180.36 x 116.64 um outline
and a 650 ps budget on every port. Internal paths met timing. Every failing
endpoint started at a lookup input:

::

  Setup WNS            -93.7 ps
  Setup TNS            -3070.5 ps
     -93.7   10  lk_set[5] -> u_fill_table.tag_hit[4]$_DFF_P_/D
     -85.5    8  lk_set[5] -> u_tag0.u_ram/addr_in[5]

The lookup's set goes from the pin through the tag port's select and the
collar mux to the tag SRAMs' address, and through a 16-row compare to the
fill table's match flops, in the cycle it arrives. The RTL does this on
purpose, since the SRAM's input register counts as the receiving register.
With 650 ps outside, the path had 320 ps inside, and it needs about 380.

The lookup inputs now have a 500 ps budget (470 ps inside), stated in the
bank's SDCs and in ``signoff/rc_bank.toml``. The front end sends the
lookups from flip-flops, so the top keeps room for its wires. The same run
gave 48.7% utilization against 54%, so the outline was reduced (see the
record of the second placement).

============  ===========  ==========  ==========
Run           Lookups in   WNS (ps)    TNS (ps)
============  ===========  ==========  ==========
bank-place-1  650 ps       -93.7       -3070.5
bank-place-2  500 ps       -3.8        -3.8
============  ===========  ==========  ==========

The tag-to-address path, the plan's critical path, had 151 ps of slack
with ideal clocks. Its three buffers between the tag column and
``u_data0`` take 250 ps of the path.
