Elvas-RC verification
=====================

The top-level testbench ``elvas_rc_tb`` drives ``elvas_rc`` through its
ports only, as the interface specification describes them, and checks
every beat that comes out against a reference model. It is written from
the specification, and the partitions are tested where they stand, inside
the top.

=============================  ================================================================
Module                         Role
=============================  ================================================================
``elvas_rc_tb``                Clocks, resets, ``out_ready``, the test sequences, the watchdog
``rc_ref_model``               Expected sector stream of every footprint, AXI address rules
``rc_tb_protocol_check``       Lane and hold rules, AXI handshakes, reset rules, register port
``rc_axi_slave``               AXI read slave that reorders, interleaves, delays and errs
``rc_tb_req_driver``           Footprint requests, held until taken
``rc_tb_reg_master``           Four-phase register accesses on ``reg_clk``
``rc_tb_pkg``                  Memory contents, metadata codes, address formulas, register map
``fakeram7_64x28`` and others  Behavioral SRAM models with fault injection (``tb/models``)
=============================  ================================================================

Running the testbench
---------------------

You run every test with the sign-off command from the repository root::

    signoff run signoff/elvas_rc.toml --only design,bench --out build/signoff-bench

The runs are the ``plusargs`` entries of the ``bench`` entry in
``design.json``, and each is named after its plusargs. The sign-off
command appends ``+period_ns`` (the ``clk`` period, 1.0). The bench reads
these plusargs:

==================  ===============================================================
Plusarg             Meaning
==================  ===============================================================
``+test=NAME``      The run to perform (table below)
``+seed=N``         Seed of the memory contents and of the first random draws
``+period_ns=P``    Period of ``clk`` in ns
``+fault=K:P,K:P``  SRAM instances, or partitions, and the fault kind of each (below)
``+fault_paths``    Prints the path that every SRAM model matches faults against
==================  ===============================================================

Every run prints ``progress:`` lines as it goes, ``FIGURE name value``
lines for its measurements, and ends with ``BENCH PASS``. The first failed
check prints ``BENCH FAIL`` with the reason, the cycle and the time, and
stops the run. A run that passes its cycle limit (400,000) or sees no
output beat for 20,000 cycles while blocks are expected fails as a
watchdog.

Stimulus
--------

``clk`` toggles every half of ``+period_ns``. ``reg_clk`` has a period of
5.014 ns, 0.28% slow, so that its phase walks across ``clk`` by 14 ps per
cycle and every register access meets the synchronizers at another phase.
Both resets fall and rise between clock edges.

Memory contents are a hash of the byte address, so the bench and the
model agree without a table. The sector at address ``a`` holds four 64-bit
hashes of ``a`` and the seed. A metadata entry is a hash of its line
address and entry index, mapped to code 1 to 4 or to a bad code (0, 5 to
15) with weights that each run chooses. An error answer carries the
sector's contents with a fixed pattern flipped, so the model can tell
which beat reached the output.

The frame table gives each slot ``r`` a data base of
``r * 2^36 + 2^35`` plus a random offset, with a row shift of 20 or 21,
and a metadata base of ``r * 2^32 + 2^31`` plus a random offset, with a
row shift of 15 to 20. No two blocks in flight then share an address. The
data of slot 15 and the metadata of slot 14 sit just below 2^40 and wrap
to low addresses. Every write carries random values in the bits that have
no storage, and the reserved bits of every request are random.

The AXI slave takes each address with a chosen ``axi_arready`` rate and
answers it after a random latency. Among the reads that are due it picks
one at random or the newest, so beats of one line come back in any order
and interleave with other lines. A directed test can hold all data or
metadata reads and release them one by one, or force an error answer on a
chosen read. In runs with random errors, the first answer to a chosen
share of addresses is SLVERR or DECERR in turn, and later answers are
OKAY.

Checks
------

The reference model expands every accepted footprint into its blocks in
footprint order (groups in raster order, blocks x first, sectors in
ascending order) with the frame table that was written. It checks each
lane of each accepted beat for tag, block index, sector, length, last,
error flag and data. An error block is one sector of zero data with
length 1 and ``out_err`` set.

=============================  ===========================================================================
Group                          Rule
=============================  ===========================================================================
Output stream                  Every sector as expected, footprints in request order, nothing extra
Lanes                          ``out_lane`` is 01 or 11, fields of an invalid lane 1 are zero
Hold                           A beat not accepted stays unchanged, with ``out_valid`` high
Read address                   ``arlen`` 0, ``arsize`` 5 and ``arburst`` INCR on every edge, valid or
                               not. Addresses 32-byte aligned and held stable until ``axi_arready``, no
                               ID reused while outstanding
Read targets                   A data read names a sector of a block in flight, with the bank, set and
                               sector of its ID. A metadata read names the line of a block in flight
                               and has ID bits 11:7 clear. No address is read twice at once
Reads per block                Directed tests count reads: one per sector for a block twice in flight,
                               none for lines that an invalidation of another slot must keep or that
                               share a set with a pending line, and metadata reads where the
                               replacement rule decides
Reset                          No handshake on any edge while ``rst_n`` or ``reg_rst_n`` is low, and
                               ``req_ready``, ``out_valid``, ``axi_arvalid``, ``axi_rready`` and
                               ``reg_ack`` low within 50 ps of the fall
Initialization                 ``req_ready`` and ``axi_rready`` low for at least 64 cycles after ``rst_n``
                               rises, no output before, and ``axi_rready`` high on every edge after
BIST outputs                   ``bist_done`` and ``bist_fail`` low from each ``rst_n`` until a BIST run,
                               and held on every edge from the end of a run to the next BIST_START
Hit latency                    In the ``latency`` run, at most 9 cycles when the first block is in bank
                               0 and 11 when it is in a bank behind a spine stage, the figures of the
                               plan's hit latency budget
Register port                  ``reg_ack`` rises only with ``reg_req`` high, falls only after
                               ``reg_req`` falls, holds ``reg_rdata``, and does not rise while ``rst_n``
                               is low
=============================  ===========================================================================

Where the specification lets the timing decide, the model accepts either
outcome. A sector may carry ``out_err`` only if an error answer to its
address was seen, and only for requests accepted up to a window after that
answer (400 cycles, or the slave's largest latency plus 64 cycles). A
block may come back as an error block after a metadata error answer only
for requests accepted up to 64 cycles after it. Later requests must get
good data, which proves that the line was not kept. A directed test can
require the error instead, for every request that waited.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - Stimulus and checks
     - Figures
   * - ``workload``
     - Warms a 16x16 block window (8x8 footprints), then 300 footprints of
       whole groups inside it with ``out_ready`` high. No AXI read may be
       made, and fewer than 1,980 sectors per 1,000 cycles fail. This is also
       the power activity run
     - ``hit_sectors_per_kcycle``, ``hit_stream_start_ns``, ``hit_stream_end_ns``
   * - ``latency``
     - Single hits in an idle cache (STATUS.IDLE read first): 12 random
       footprints, then 17 lone one-sector blocks in each bank, so that the
       head of every wait queue passes each of its entries. Each hit is held
       to the latency budget of its first block's bank, and the run fails
       above 12 cycles. Then six streams of 300 hits on four-sector blocks,
       sent back to back: each bank alone, random banks, and 3x3 footprints
       at odd x and y. Last, the straddled far-bank stream: 100 rounds of a
       2x1 footprint at even x and odd y whose bank-2 block has one sector
       and bank-3 block three, followed by two single bank-3 blocks of four
       sectors. Every stream must make no AXI read and carry two sectors in
       at least 99% of the cycles from its first to its last beat. Then, in
       each bank, 16 rounds in which eight lone one-sector hits and eight
       four-sector hits wait 60 cycles behind a low ``out_ready``. The
       four-sector blocks' drains must carry two sectors in at least 99% of
       their cycles, so every wait queue entry is seen as a beat's second
       sector
     - ``hit_latency_cycles``
   * - ``miss``
     - Orderings that the bank models and the design review's R1 guard
       against: an early sector and a join, an error sector and a join, an
       error line read again, a second line of a set while the first is
       pending, the first and the last again in every bank. Late joins with
       the last beat 0 to 15 cycles after the second request. One absent
       block two and three times back to back, two groups of one absent
       metadata line (one metadata read), two absent blocks of one set,
       overlapping footprints, five misses on one set (the fifth allocates
       nothing until a way completes), one-sector lines with 300 to 500 cycle
       answers. Then, bank by bank: 20 one-sector misses, four to a set, with
       the data reads held until all 16 fill table rows are taken and then
       answered in row order, and again in reverse order. 200 lookups of
       lines of one to four sectors crowd four sets (2% error answers). Then,
       for every row from 0 to 14 after INVAL_ALL, a line of up to four
       sectors in that row and in way 3 of a set whose ways 0 to 2 hold
       one-sector lines. Those lines must hit while way 3 is pending, a fifth
       line must take another way, and the long line gets two joins, one
       after a single good sector and one after the others but the last
       arrived with errors. Then 160 random footprints, some across the wrap
       at 8191
     -
   * - ``meta``
     - Four tiles of each of the 64 metadata sets touched in turn, where
       every miss must replace the way that was not used last (the plan's
       metadata replacement rule), counted in metadata reads. A metadata error answer
       while a group waits (its blocks must be error blocks), the line read
       again, then 120 footprints over many tiles with 6% metadata error
       answers. AXI_ERR, then CLEAR_ERR
     -
   * - ``backpressure``
     - Mixed traffic (10% bad codes, 1% error answers, wrapping slot) under
       ``out_ready`` at 30%, 85%, 5% and 90% with long stalls, and a command
       during the traffic of each phase
     -
   * - ``bist``
     - BIST in an idle cache with intermittent faults in ``u_bank3.u_data5``
       and ``u_front.u_mtag0``, which must fail. The warmed window must then
       be read again. BIST with traffic in flight, written together with
       INVAL_ALL and CLEAR_ERR, where every instance must pass and
       ``bist_fail`` must fall. BIST_START written while an INVAL_ALL waits
       must be ignored
     - ``bist_cycles``
   * - ``bist_fault``
     - Two BIST runs with every fault kind of the SRAM models: stuck bits in
       banks 1 to 3, and one kind in each SRAM of bank 0 but ``u_tag0`` and
       ``u_data0`` and in ``u_mtag1`` and ``u_mdata1``. Exactly those 48
       instances fail the first run and the four others (one of each type)
       pass. The second run fails the same instances but the intermittent
       one. Then ``rst_n`` clears the results and the outputs
     -
   * - ``reset_core``
     - ``rst_n`` alone with reads outstanding and beats waiting, 0.6 ns after
       a register write starts. The write waits with ``reg_ack`` low and is
       done after the reset. The request presented when ``rst_n`` falls is
       withdrawn by the bench, and one queued during the reset is served. A
       stale R beat is dropped, and the frame table and STATUS read as
       cleared. Then ``rst_n`` in the middle of a BIST run. Last, the
       late-beat case: the four data reads of a block are held through
       ``rst_n``, slot 0 is programmed again with other data, the same block
       misses again, and a second beat with sector 1's ARID (the old read's
       data) follows that sector's own beat. Three hits on the block must
       return the new data. Then the same second beat for a line in each
       fill table row from 0 to 14 of every bank, the rows below taken by
       held one-sector misses. The fill and a later hit on each line must
       return the first beat's data
     -
   * - ``reset_reg``
     - ``reg_rst_n`` alone, nine times, before the acknowledge, with it high
       and after the request fell, with traffic running. An ID read started
       in the first cycle after the reset must complete, and the cut write is
       either done or not
     -
   * - ``registers``
     - ID, CONTROL, STATUS and unlisted addresses, writes to read-only and
       unlisted addresses, address bits 1:0, frame table read-back. INVAL_REF
       of a rewritten slot next to a second slot whose metadata lines avoid
       set 0 (no read of the second slot, a new metadata read for the first).
       Four slots in every way of one window, then INVAL_REF of a rewritten
       slot and of a second slot, each of which must leave the other slots
       cached with no data read. INVAL_ALL alone and over INVAL_REF, a command
       during traffic, AXI_ERR, META_ERR and CLEAR_ERR
     -
   * - ``errors``
     - A forced SLVERR that two requests wait for (both get the error), the
       line read again, then 120 footprints with 20% bad codes and error
       answers of both kinds. AXI_ERR, META_ERR, then CLEAR_ERR
     -
   * - ``miss_rate``
     - 40 footprints of 8x8 blocks that all miss, slave latency 60 to 140
       cycles
     - ``miss_sectors_per_kcycle``

Every run prints ``FIGURE cycles`` with its length and ends by checking
that nothing more comes out, no read is outstanding and STATUS shows IDLE
without BUSY.

Figures
-------

=============================  ==================================================================================
Figure                         Definition
=============================  ==================================================================================
``hit_sectors_per_kcycle``     Sectors of the measured stream times 1,000, over the cycles from its first to its
                               last beat, both included
``hit_latency_cycles``         Largest count of edges from the request's transfer to the edge that takes its
                               first beat (``out_ready`` is high, so that is the first edge with ``out_valid``)
``bist_cycles``                Edges from the first edge with ``req_ready`` low after the CONTROL write starts
                               (the core taking the command) to the first edge with ``bist_done`` high. The run
                               also prints the count from the write's acknowledge
``miss_sectors_per_kcycle``    As ``hit_sectors_per_kcycle``, over the miss stream
``hit_stream_start_ns``        Time of the first and last beat of the measured hit stream, for a power window
``hit_stream_end_ns``
=============================  ==================================================================================

The bench fails a run for a hit latency above 12 cycles, a hit stream
below 1,980 sectors per 1,000 cycles or a BIST above 20,000 cycles, the
limits of the specification. The miss figure has no limit.

SRAM models
-----------

The three models in ``tb/models`` have the kit's ports. A read with
``ce_in`` high and ``we_in`` low registers the word on the rising edge. A
write replaces the word and leaves ``rd_out`` as it was, and so does a
cycle with ``ce_in`` low. Every word starts as all ones, so a tag word that
the initialization walk misses looks valid with an all-ones tag (slot 15,
block coordinates 8176 and up), which the wrapping traffic requests.

``+fault=KIND:PATH,KIND:PATH`` gives a fault to every instance whose path
holds one of the names as whole hierarchy levels, so ``u_bank2.u_data5``
names one SRAM and ``u_bank1`` all twelve of that bank. A name without a
kind gets ``sa1``. Before the comparison, netlist escapes are removed, a
level that a partition's flattened netlist names ``u_u_data5`` is read as
``u_data5``, and a generate block's ``g_data[5].u_data`` is written
``u_data5``. An instance
named twice is an error. Every instance runs the same code, and nothing
else depends on the instance.

=============  ==============================================================  ===============================
Kind           Fault                                                           Found by
=============  ==============================================================  ===============================
``sa1``        Read bit 0 stuck at one                                         Every read of 0
``sa0``        Read bit 0 stuck at zero                                        Every read of 1
``tf``         A write of 1 over a stored 0 in bit 0 is lost                   A read of 1 after its write
``once``       The first write of all ones over a word of all zeros loses      The first BIST run only
               bit 0, once in a simulation
``af``         A write to an address with its top bit set also writes the      Descending elements
               word with that bit clear
``rise_up``    A write that raises bit 0 of word 1 sets bit 0 of word 2        Ascending read 0, write 1
``fall_up``    A write that clears bit 0 of word 1 clears bit 0 of word 2      Ascending read 1, write 0
``rise_down``  A write that raises bit 0 of word 1 sets bit 0 of word 0        Descending read 0, write 1
``fall_down``  A write that clears bit 0 of word 1 clears bit 0 of word 0      Descending read 1, write 0
=============  ==============================================================  ===============================

Each of the four coupling kinds is found by exactly one element of March
C-, so a march that runs any element in the wrong direction leaves its
instance passing. Functional data is never a solid word, so the ``once``
fault shows only under BIST. It can therefore sit in the ``bist`` run,
where traffic follows, and the run's second BIST must pass and clear the
fail bit. The testbench reads the kinds from the same plusarg and expects
exactly the named instances to fail.

Results
-------

The table gives the RTL results of the runs as listed in ``design.json``,
from ``signoff run signoff/elvas_rc.toml --only
lock,design,bench,mutants,coverage`` on the testbench of commit 18c813d
(RTL of 7fb7863). The runs took 21.0 s of simulation together, the longest
(``miss``) 7.0 s. The bench check takes 2 to 8 minutes, most of it the
Verilator build, depending on the machine's load.

==================  ========  =======  =============================
Run                 Result    Cycles   Figures
==================  ========  =======  =============================
``workload``        pass      13,957   1,999 sectors per 1,000 cycles
``latency``         pass      29,064   11 cycles
``miss``            pass      216,929
``meta``            pass      87,823
``backpressure``    pass      130,287
``bist``            pass      23,950   2,588 cycles
``bist_fault``      pass      6,270
``reset_core``      pass      28,723
``reset_reg``       pass      46,763
``registers``       pass      31,260
``errors``          pass      41,764
``miss_rate``       pass      20,219   388 sectors per 1,000 cycles
==================  ========  =======  =============================

In ``signoff run --only coverage`` the runs reach every line of the RTL
(1,298 at commit 9a338bd) and 476 of its 478 branches, the far banks'
spine stages keeping a beat while their buffers are full among them. The two branches left are the scan
input of the reset synchronizer, which needs ``scan_en``, and an arm of
the gather's sector step that its own conditions exclude (a lone item that
is not the end of its block always has a second item).

Mutants
~~~~~~~

``signoff run --only mutants`` draws 30 mutants over all modules (bar 26)
and 20 in control logic (bar 14). The table gives the caught counts of the
testbench before the checks above were added and now, on the same RTL, for
three draws (``signoff run signoff/elvas_rc.toml --only mutants --seed N``).
One mutants check takes 9 to 10 minutes with four cores, and 12.5 minutes
when coverage runs beside it.

====  ==============  ===========  =================  ===============
Seed  All, before     All, now     Control, before    Control, now
====  ==============  ===========  =================  ===============
1     26 of 30        27 of 30     17 of 20           20 of 20
2     28 of 30        29 of 30     19 of 20           19 of 20
3     25 of 30        28 of 30     18 of 20           19 of 20
====  ==============  ===========  =================  ===============

The seed 3 draw failed its bar of 26 before. On the RTL of 7fb7863 and the
testbench of commit 18c813d the default draw catches 28 of 30 and 20 of
20 (15 minutes on four cores), and so it does on the RTL of 780de0c and
of 9a338bd (10 minutes on four cores). Its two survivors, the frame table word
gate on an inverted clock and a fill table's busy summary stuck at zero,
are in the table below. The survivors that are left change no port in a
way that the specification constrains:

====  ============================================  ========================================================
Seed  Mutant                                        Why no test sees it
====  ============================================  ========================================================
1     Fill broadcast valids lose their reset        ``axi_rready`` falls with the synchronized reset, one
                                                    edge before these registers are reset, so they load
                                                    zero anyway
1     Frame table word gate on an inverted clock    The word loads half a cycle early with the same data.
                                                    Only a request for that slot during the write could
                                                    see it, and the specification leaves that outcome free
1     A fill table's busy summary stuck at zero     A busy row always has a waiting queue entry, which
                                                    keeps the bank from reporting idle on its own
2     BIST broadcast copy to bank 0 not reset       The bank registers hold the collars in functional mode
                                                    through the reset in either case
2     Fill request fields loaded every cycle        The front end takes them only with ``fr_valid``
3     Front end busy terms dropped from its idle    Every request counts as outstanding in STATUS and in
      flag                                          the command drain until its last sector leaves
3     First stage of the core reset synchronizer    The reset ends one edge early, and the specification
      not reset                                     gives the initialization only as about 70 cycles
3     Frame table access fields loaded in every     The fields are stable for two cycles before the
      cycle but the first                           synchronized request starts the access
====  ============================================  ========================================================

Partitions
~~~~~~~~~~

The partitions are tested where they stand, through this testbench, with
``signoff run signoff/rc_bank.toml`` and ``signoff/rc_front.toml``. Their
configurations name ``+test=workload`` as their only run, so their
coverage and mutants checks see the workload alone, and the bank then
catches 11 of 30 mutants. With the twelve runs of this table in their
place (a scratch copy, ``--only design,bench,coverage,mutants``, seed 1)
both partitions pass coverage and mutants:

============  ========  ========  ========  ============================================
Partition     All       Control   Minutes   Survivors
============  ========  ========  ========  ============================================
``rc_bank``   28 of 30  20 of 20  8         A fill table row gate on an inverted clock
                                            (loads the same fields half a cycle early),
                                            the next-entry select of entry 4 (costs a
                                            cycle, never a sector)
``rc_front``  29 of 30  18 of 20  7.5       The idle flag stuck high, a frame table word
                                            write enable held on (rewrites the same
                                            word), the walk's early end of busy
                                            (``req_ready`` is closed at the top then)
============  ========  ========  ========  ============================================

Before the fill table sweeps and the metadata checks, the same scratch
runs caught 21 of 30 bank mutants and 27 of 30 and 16 of 20 in the front
end.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

To see the checks fail, one-line faults were put into a scratch copy of
the RTL and every run was repeated on each. All but one failed a run:

==========================================================  ==============================================
Fault                                                       First failing check
==========================================================  ==============================================
``req_ready``, ``axi_arvalid`` or ``reg_ack`` not forced    Reset rules (``bist_fault``, ``reset_core``,
low by the reset                                            ``reset_reg``)
A pending way hits                                          Data (``miss``)
Victim may be pending (two forms)                           ID reused while outstanding (``miss``)
A join ignores sectors already arrived                      Watchdog (``miss``)
A join drops the error flags                                Required error (``miss``)
Fill errors dropped                                         Required error (``miss``)
Error block in lane 1 without ``out_err``                   Error block (``meta``)
META_ERR set by AXI errors                                  STATUS (``registers``)
Register address bit 2 stuck                                Read target (``workload``)
Bank or metadata tag walk stops at set 31                   Data or length (``miss``, wrapping slot)
BIST march always ascending, or always descending           BIST_FAIL_HI/LO (``bist_fault``)
Either descending element run ascending                     BIST_FAIL_HI/LO (``bist_fault``)
Collar fail bits never cleared                              BIST_FAIL_HI/LO (``bist_fault``), STATUS
                                                            (``bist``)
``axi_rready`` high during initialization                   Initialization (every run)
``axi_arlen`` nonzero while ``axi_arvalid`` is low          Read address (every run)
Every command clears BIST_DONE                              BIST outputs (``bist``)
Metadata hits do not mark their way as used                 Metadata reads (``meta``)
Controller fail register not cleared by BIST_START          Not caught
==========================================================  ==============================================

The last fault shows only between the BIST_START write and the first
compare of the new run, and the specification does not say what
BIST_FAIL reads while a run is pending. The bench also runs on the
netlists: sign-off's gate-level simulation of each level, and the
project's own at-speed BIST, scan shift and four-state reset checks
(record Gate-level checks).

Limits
------

The bench does not check ``out_*`` while ``out_valid`` is low, or
``reg_rdata`` while ``reg_ack`` is low, since the specification leaves
them free. It does not check whether a metadata error answer sets
META_ERR. Whether a request that arrives while an error line is still
settling sees the error is left open by the error window, and so is
whether a group held behind a metadata miss on the same line becomes an
error block. The test ports are held at zero, and ``scan_out`` is not
read. BIST_FAIL, BIST_FAIL_LO and BIST_FAIL_HI are not read between a
BIST_START write and the end of its run, since the specification does not
say what they show then.

The ``latency`` run holds every hit to the plan's figure for its bank (9
or 11 cycles), which is tighter than the specification's 12. A change to
the plan's latency budget must therefore change the testbench too.

After ``rst_n`` the frame table reads zero, and a row shift below 5 gives
data addresses that are not 32-byte aligned. The request queued during
the reset in ``reset_core`` is therefore one row at ``y = 0``, whose
addresses stay aligned under the cleared table.

The late-beat case of ``reset_core`` sends its second beat after the
sector's own beat, when the bank drops it. A late beat that arrives after
a new miss on its sector has committed and before that sector's own beat
is taken as the sector's answer (Elvas-RC interface, section Resets and
initialization), and this window is not tested.
