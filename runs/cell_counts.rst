Cell counts at first synthesis and the wait-queue depth
=======================================================

Each level was mapped to ASAP7 as soon as its RTL compiled, with Yosys and
ABC against the kit's slow RVT Liberty and the SRAMs as black boxes. The
bank's ``WAIT_DEPTH`` was then set to bring the bank nearest the planned
20,000 cells, within the accepted 8 to 32.

Bank
----

The first mapping of the bank at the planned 16 entries gave 28,210
cells. Most of the excess was a multiplexer per queue entry that chose
between the line read and a forwarded fill beat. The queue was rebuilt with
one shared source per lane (the rotated line or the beat), and the line
rotation became a decoded select, with no function removed. The counts
after that change, with ``WAIT_DEPTH`` as the only difference:

============  =======
WAIT_DEPTH    Cells
============  =======
8             14,107
12            17,263
16            19,372
20            22,072
24            24,609
============  =======

``WAIT_DEPTH`` stays at 16, the nearest to 20,000. Depths must be a
multiple of four, because a line read is rotated into four queue lanes. The
flow's synthesis (speed-oriented ABC script, scan flops, repair) placed
22,625 cells in run bank-place-3.

Front end and top
-----------------

=========  ==============  =========  ============================================
Level      Planned cells   Mapped     Note
=========  ==============  =========  ============================================
rc_front   20,000          14,138     ABC speed script; 11,489 with the default
                                      script. 3,045 flip-flops, 96 clock gates
elvas_rc   12,000          29,500     13,420 flip-flops, 8,192 of them in the
                                      response buffers
=========  ==============  =========  ============================================

The front end is 30% under its planned size. Nothing was added to reach
it. The top is about 2.5 times its planned 12,000 cells. Its response
buffers hold ``RSP_CREDITS`` beats of 514 bits for each of the four banks,
which the credit loop through the spine stages needs for 1,980 sectors
per 1,000 cycles, and the spine stages add about 2,600 flip-flops. The
locked size bar of the top (1.5 times 24,000 cells) is not exceeded. The
front end placed 14,981 cells in run front-place-3.
