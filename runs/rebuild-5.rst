Fifth rebuild: make signoff from a fresh clone
==============================================

The machine of the fourth rebuild was replaced before its top's results
were read, and every database was lost with it. ``make signoff`` was
started as one command at 14:57 UTC in a fresh clone of commit 75924f0 with
an empty ``build/`` (a link to an empty folder). Against the fourth
rebuild's scripts it changes two things:

=========  =====  ===========================================  ==========================================
Commit     UTC    Change                                       First stage that read it
=========  =====  ===========================================  ==========================================
75924f0    14:57  The top's gate-level checks run beside its    The top's whole sign-off run
                  whole sign-off run, which they do not read;
                  flat timing and the grid's own drop check
                  follow it (``flow/signoff.sh``)
8926e91    15:02  Bank ECO: an SRAM input takes its hold        Bank's first ECO round (pulled into the
                  delay cell where setup keeps 70 ps, not 100,  clone before it started)
                  and each SRAM pin left out is printed
=========  =====  ===========================================  ==========================================

Partitions
----------

Both partitions built side by side from synthesis (bank at 8 threads,
front end at 6). The front end had its routed views at 15:28 (31 min),
the bank at 15:59 (1 h 02 min); the top started at 15:59.

The bank's sign-off timing on its routed database (``signoff run
signoff/rc_bank.toml --only timing -D variant=base``, the ECO's first
step) read setup -54.8 ps at SS (21 endpoints, ``u_wait_queue.pair_select``
into ``rsp_data``) and hold -5.0 ps at FF (14 endpoints, ``fill_data[231]``
into ``fill_data_q[231]``).

Causes read on the bank's routed database
-----------------------------------------

Two of the bank's misses in the fourth rebuild come from clock branches
whose delay is made of other parts than the registers' mean, so that they
lead the mean at one corner and trail it at another. The paths below were
read with OpenSTA on the routed database and sign-off's own parasitics
(``build/rc_bank/signoff-base-timing``), with the bank's ``func.sdc``.

``fill_data`` inputs. The input budget is set at the registers' mean
arrival (``at_mean_arrival clk``). ``fill_data_q[215]`` sits on the fill
gate's branch (three ``delaybuf`` buffers, the ICG ``u_fill_gate`` and its
own tree):

=========  ===============  ==================  ==============
Corner     Mean arrival     ``fill_data_q``     Offset
=========  ===============  ==================  ==============
SS         427.4 ps         394.1 ps            -33.3 ps
FF         219.0 ps         268.5 ps            +49.5 ps
=========  ===============  ==================  ==============

Hold at FF therefore asks for about 50 ps on each input path, and the
flow's hold repair gave it two HB4xp67 cells: 34.3 and 38.3 ps at FF but
106.4 and 115.4 ps at SS, where the register's clock comes early. The
input path reads +5.4 ps of setup at SS and +36.7 ps of hold at FF on
``fill_data_q[215]``; the fourth rebuild's final miss (-7.8 ps at
``fill_data_q[1]``) is the same path after the ECO's routing.

SRAM address hold. ``u_tag3.u_ram``'s clock comes from ``clkbuf_sram_*``,
which ``flow/lib/clock_post.tcl`` hangs on a tree net chosen to match the
registers' mean on estimated wires. Its three rounds did not settle (the
group of four SRAM clock pins at (164.7, 104.0) um read 64.7, 25.8 and
-37.3 ps off the mean in its three rounds, and ``u_tag3`` ended at +23.8 ps
on the flow's estimate), and the net it took lies
far from the group, so the buffer's input wire is long (0.3538 ns of slew
at ``clkbuf_sram_1/A`` at FF in the shift mode). On sign-off's parasitics
the SRAM's clock is 56.8 ps before the mean at SS (370.6 against
427.4 ps) and 35.2 ps after it at FF (254.2 against 219.0 ps). The
address path from ``lk_set[0]`` then keeps +22.4 ps of setup at SS, while
hold at FF reads +18.9 ps before the ECO. The ECO's own timing read hold
+11.9 to +16.1 ps at ``u_tag3``'s six address pins after its repair, with
setup of 24.0 to 50.2 ps, so its delay cell step left them out at the
70 ps floor as well as at 100 ps::

  ECO: SRAM pin u_tag3.u_ram/addr_in[0] left without a delay cell: hold 11.9 ps, setup 24.249825 ps

The floor change therefore does not reach this pin; the fix lies in the
SRAM clock's branch (a nearby tree net and a buffered, not wired, span),
which needs the bank's clock tree built again.

Partition verdicts
------------------

Front end: five ECO rounds, 15:28 to 17:02. Its whole run, at 17:02 to
about 17:25, gives the same verdict and figures as the fourth rebuild's,
so the flow repeats exactly at its pinned threads::

  SIGNOFF PASS rc_front: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +7.0 ps at SS, hold +3.8 ps, cell area 2,465.3 um2, wire
147,660 um and power 36.08 mW (run front-r5-eco-5). ``make handoff-rc_front``
then wrote its 13 views with their manifest (``HANDOFF PASS rc_front: 13
views``).

Bank: its first ECO round (15:59 to 16:58) read setup -54.8 ps and hold
-5.7 ps before repair, -0.1 and +4.3 ps after, as in the fourth rebuild.
Its second round waited for the top's detailed route (the memory lock,
17:57) and read -24.0 and -13.7 ps before repair and -3.7 and +4.1 ps
after. Its detailed route stopped once on DRT-1231, this time at
``u_wait_queue.g_entry[0].data_q[43]/D`` (net ``u_wait_queue.lane_data[811]``),
which the retry routed again. The round's delay-cell step left nine tag
SRAM address pins out, with hold of 8.3 to 18.2 ps and setup of 51.5 to
67.6 ps, all below the 70 ps floor (``u_tag3.u_ram/addr_in[0]``: hold
10.9 ps, setup 67.6 ps). Its whole run (18:40 to 19:05)::

  SIGNOFF OPEN rc_bank (not signed off): 25 passed; open: slack, electrical

* setup -9.3 ps at SS, 4 endpoints (``fill_data[1]`` to ``fill_data_q[1]``,
  -17.3 ps in all);
* hold at FF -0.1 ps in func (``u_fill_table.rewrite_set[0]``), -1.4 ps in
  bist and -2.1 ps in shift (``bist_addr_q[0]``), each 1 endpoint, into
  ``u_tag3.u_ram/addr_in[0]`` (the fourth rebuild: -3.7, -5.6 and -6.2 ps);
* slew 32 pins at FF (none at SS or TT), worst 0.3357 ns at ``_21242_/A2``
  on ``net5952``, a read-data select that one BUFx24 (``place5953``) drives
  to 64 AO221 gates, and the scan enable at 0.3242 ns.

Cell area 4,706.5 um2, wire 428,924 um, power 92.92 mW (run
bank-r5-eco-2). Every miss lies under a row of ``signoff/pending``, so the
verdict is OPEN, not PASS.

Top
---

The top's stages to global route took 39 minutes (15:59 to 16:38); its
detailed route waited for the bank's first ECO round (the memory lock)
and ran from 16:58 to 17:57 with no violations. Sign-off's timing of the
routed database (``--only timing -D top_variant=base``, the ECO's first
step) read setup -57.2 ps at SS (62 endpoints, ``u_gather.sel0`` into the
gather's output lanes), hold -9.0 ps at FF (41 endpoints, ``u_bank3``'s
credit and request outputs into the far link stages) and 333 slew pins at
SS (worst 0.5318 ns), and passed port skew and clock-pin slew. Its
crossing and abstract checks (``--only crossings,macros``) passed too, so
those two pending rows were taken out before the whole run, with the port
skew and clock slew rows.

The ECO (18:40 to 19:58, on both partitions' ECO views) read setup
-57.2 ps and hold -9.0 ps before repair and -4.9 and +8.1 ps after, in its
own timing, as in the fourth rebuild. It upsized 261 signal buffers and
gave 18 clock buffers to port registers, many with no leaf within reach::

  ECO: 13 port registers on clknet_delay_1664 at 665.1 ps given buffer eco_port_clkbuf_18 on clknet_leaf_10_clk (about 25.7 ps off the mean 619.9 ps)

The whole run of the ECO variant (from 19:58, 12 threads) reads:

* setup -116.8 ps at SS, 26 endpoints: ``scan_in[94]`` to
  ``u_bank3/scan_in[10]`` ends in a span of 238 ps at 0.715 ns of slew;
* hold -42.0, -58.3 and -69.1 ps at SS, TT and FF (29, 42 and 72
  endpoints): ``u_fill_bcast.fill_data[22]`` to ``fill_data[5]/SI``, whose
  clock comes through ``eco_port_clkbuf_3`` in 105.7 ps at FF (22
  registers on one long routed net);
* port skew 107.2 ps at SS (79.5 at TT, 64.7 at FF) at
  ``u_fill_bcast.fill_err``, and clock-pin slew 174.1 ps at TT on
  ``u_fill_bcast.fill_data[134]``, both passed on the routed database;
* 165 slew pins at SS, worst 0.8902 ns at ``wire29737/A``;
* drop 5.77% (VDD, at ``u_bank2``) and 5.90% (VSS, at ``u_bank3``).

Size, structure, placement, crossings, design, grid, equivalence, bench,
coverage, parasitics, corners, macros, gate-level simulation, RTL,
mutants, exceptions, constraints, SDC, power, LVS, routing and DRC
passed. The run ended at 20:45 (47 minutes at 12 threads)::

  SIGNOFF FAIL elvas_rc (not signed off): 22 passed; failed: clocks; open: ir, slack, electrical, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat timing and the grid's own drop check started after it and had not
ended when this record was written.

The ECO's port-clock step is therefore off for the top
(``ECO_PORT_CLOCKS = 0`` in ``flow/elvas_rc/config.mk``), as it has been for
the bank since the second rebuild; that takes effect on the top's next ECO
and was not run here.

Gate-level checks
-----------------

``make checks CHECK_TOP_VARIANT=eco`` ran beside the top's whole run and
stopped on the scan map: the committed ``doc/scan_map.csv`` differed from
the new netlists in the top's 50 own chains (the top was placed again
since the second rebuild). ``make check-scan-map`` traced it again (``SCAN
MAP PASS``; bank chains 208 to 239 flops, front end 243 to 256, top 2 to
275), ``make bist-map`` traced the BIST map again (``BIST MAP PASS: 52
SRAMs``, the same map with new netlist checksums), and the checks were
started again by hand.

Run again by hand in the clone (``make checks CHECK_TOP_VARIANT=eco``,
20:22 to 20:39), on the final netlists of bank-r5-eco-2, front-r5-eco-5
and the top's eco variant, they passed: ``SCAN rc_bank PASS``, ``SCAN
rc_front PASS``, ``SCAN elvas_rc PASS``, ``RESET rtl PASS``, ``RESET
netlist PASS`` and ``BIST PASS`` (the BIST with and without the four
injected faults). The level checks that ``make signoff`` runs after them
(``make rc_bank-check rc_front-check elvas_rc-check``) passed in its own
run (``check: all targets met``).

Flat timing and the grid's own drop check
-----------------------------------------

``make elvas_rc-flat`` read the whole run's netlist and parasitics of the
top's eco variant with bank-r5-eco-2 and front-r5-eco-5. At SS it ended::

  Flat timing: worst setup slack -229.0 ps, worst hold slack -42.0 ps (151 s)
  FAIL setup slack -229.0 ps at SS
  FAIL hold slack -42.0 ps at SS
  Flat timing: worst setup slack into SRAM pins 22.1 ps, at u_front/u_mtag0.u_ram/addr_in[0]
  Flat timing: worst setup slack out of SRAM pins 11.0 ps, at u_bank0/u_tag3.u_ram/rd_out[10]
  Flat timing: u_bank0 clock 613.4 ps inside (1108 registers), 625.7 ps at the top (2552), offset -12.3 ps, widest pair 133.9 ps
  Flat timing: u_bank1 clock 602.0 ps inside (1108 registers), 625.4 ps at the top (886), offset -23.4 ps, widest pair 130.6 ps
  Flat timing: u_bank2 clock 598.4 ps inside (1108 registers), 617.9 ps at the top (886), offset -19.5 ps, widest pair 155.4 ps
  Flat timing: u_bank3 clock 586.9 ps inside (1108 registers), 616.6 ps at the top (886), offset -29.7 ps, widest pair 118.1 ps
  Flat timing: u_front clock 619.8 ps inside (1201 registers), 607.0 ps at the top (1454), offset +12.8 ps, widest pair 137.4 ps
  FLAT TIMING FAIL at SS: 4 failures

The boundary offsets are within 30 ps at every partition (-12.3 to -29.7
ps at the banks, +12.8 ps at the front end; the second rebuild read -59.6
to -84.1 and -40.0 ps). Setup and the SRAM-pin slacks fail, on the top's
ECO variant whose own sign-off failed (above). The TT and FF sessions and
the grid's own drop check (which had read the partitions' power, 92.92
and 36.08 mW, and fed VDD at 755 bumps) were ended by the end of the
session before their verdicts; neither has a figure on this rebuild.
