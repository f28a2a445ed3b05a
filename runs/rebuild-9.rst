Ninth rebuild: the fill beat, response credit and collar select repairs
=======================================================================

The RTL and constraints changed at every level: the bank's fill table drops
a beat for a sector that has already arrived, the response credits cover
each bank's credit loop, and the BIST collar select is timed as a two-cycle
path instead of being held by case analysis. Every level is therefore laid
out again. The machine was replaced since the eighth rebuild, so ``make
signoff`` ran in a fresh clone with an empty ``build/`` (a link to an empty
folder under ``/var/cache``).

First start: the floorplan's SDC could not be read back
-------------------------------------------------------

The first start (commit 5299ae5, 16:11 UTC on 2026-12-24) stopped both
partitions at macro placement, 3 minutes in::

  [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
  Error: 2_1_floorplan.sdc, 3164 STA-0562

The flow's constraints named the collar select's two-cycle path from the
register that captures ``bist_mode``. The scan swap after the floorplan
replaces every flip-flop by a new instance of the same name, so the
exception was left with no startpoint, and the SDC that the floorplan
writes held ``set_multicycle_path -setup -from`` with nothing after
``-from``. Commit f5c9f30 names the path by the register's output net,
which the swap keeps (``-through [get_nets {_00126_}]`` in the bank's
written SDC). A floorplan of the bank alone then passed macro placement and
the grid.

Response credits: five, then six
--------------------------------

The second start (f5c9f30, 16:26) ran with five response credits per bank.
A review of the changed plan then found a stream that five credits do not
carry: when an odd sector of another bank lies ahead, each two-sector beat
of a far bank leaves over two output beats, its slot is held a cycle longer
and the credit loop is six cycles. The bench's new straddled far-bank
stream read 84.5% two-sector cycles on five credits (BENCH FAIL) and 100.0%
on six. The run was stopped at 16:34, and the third start took commit
7fb7863 (six credits, the top's ``clk`` scan chains 54 to 60).

==========================  =====================  =====================
Top's synthesis             Five credits           Six credits
==========================  =====================  =====================
Flip-flops                  15,505                 17,589
``synth_cells``             42,920                 48,970
Size check (limit 45,000)   PASS                   FAIL, 45,208
==========================  =====================  =====================

The size check counts cells besides buffers and ties, against 1.5 times the
planned 30,000. The miss is a row of ``signoff/pending``.

Third start
-----------

``make signoff`` at 16:35:43 UTC in a fresh clone of 7fb7863.
