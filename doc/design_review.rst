Elvas-RC design review
======================

The plan was reviewed against the statement of work before design work
began, by working concrete cases through it. A second review later added
R7 to R9, and R10 to R12 come from the sign-off and flat timing runs of
the routed top (route-2), and R13 from the bank's sign-off runs after the
fifth rebuild (runs record Fifth rebuild, continued). F1 to F4 come from
a review of the plan's response credits, collar select timing and fill
beat matching. Each row gives the failing case, its severity, the change
made to the plan, and the test or run that covers it. Bench runs are named
by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A lookup misses on a four-sector line and the fabric returns
       sector 2 first. A second lookup of that line, from an overlapping
       footprint, waits for all four sectors, but sector 2 never comes
       again, and the bank stops in lookup order. A one-sector line loses
       its beat the same way when the beat lands between the second
       lookup's tag read and its allocation.
     - A fill table in flip-flops (set, way, tag, count, arrival mask).
       A lookup of a pending line reads the data SRAMs as a hit does, takes
       the sectors already arrived and waits only for the rest. A beat that
       lands between that read and the allocation is forwarded.
     - Murphi cycle model (``make model``). Bench run ``+test=miss``.
   * - R2
     - medium
     - The partitions see the reset two edges late, so ``req_ready`` and
       ``axi_arvalid`` keep their old values for up to three edges after
       ``rst_n`` falls. A footprint is accepted and lost, and ARVALID is
       high during ARESETn.
     - Every valid and ready at the top's ports is forced low by its
       domain's asynchronously asserted reset.
     - Bench runs ``+test=reset_core`` and ``+test=reset_reg``, which check
       every handshake on every edge during either reset.
   * - R3
     - high
     - Two rows of 84 um data SRAMs do not fit a 150 um row of the L.
     - Each bank is one row of four mirrored sector pairs, about
       170 x 105 um, with the queue and control along the interface edge.
     - Placed floorplan of ``rc_bank`` (run bank-place-3, in the runs
       record Partition outlines at placement) and ``make rc_bank-check``
       in CI.
   * - R4
     - high
     - Over a partition the top can route only vertically (M7), and the far
       bank's 781 response and fill signals do not fit a 12 um channel.
     - A top-level bus spine along the lower side of the top arm, sized by
       its widest cut, holds the fill broadcast and the far banks' buses
       with their register stages.
     - Top-level global route with no overflow in the spine and flat
       timing on the far bank's buses. Not yet run. The count of the
       widest cut gives 1,828 nets and a 71 um spine (Elvas-RC design
       plan, section Spine of the top floorplan).
   * - R5
     - high
     - With mirroring only, one bank design cannot meet the corner region
       with both its bottom and its right edge.
     - Every partition's interface edge is horizontal and faces the spine.
       The top-row copies face down and ``u_bank1`` is mirrored to face up.
     - ``make elvas_rc-check`` on the placed top (run elvas_rc place-5):
       pin edges, orientations, channels and the notch keep-out pass. It
       runs outside CI, which does not place the top.
   * - R6
     - medium
     - At 3 to 5 W/mm2 in the banks the top grid reaches 2.4 to 2.7% of
       drop against its 2.0% share, and the plan gave no feed pitch.
     - The split stays 2.0% top and 1.0% partition. The M9 feed pitch is
       derived from the measured power, 40 um per rail or less.
     - ``signoff`` ir at every level with the stated feed points. The
       front end's own run gave 1.31% against its 1.0% share (an
       estimate on the SRAMs' typical power). The bank and the top are not
       yet run.
   * - R7
     - high
     - Tags name a block only by its reference slot and coordinates. When a
       slot receives a new frame, cached blocks and metadata of the old
       frame still match, so the old pixels are returned, or a refetched
       descriptor names sectors that the cached line never received.
     - INVAL_REF and INVAL_ALL commands in CONTROL drain traffic, clear the
       matching metadata and bank lines, and report completion through
       STATUS.BUSY. A slot must be invalidated before it is reused.
     - Bench run ``+test=registers`` rewrites a slot's memory, invalidates
       it, and checks that the new frame's data is returned.
   * - R8
     - high
     - The gather packs two sectors per beat across footprints, so the
       last, odd sector of a lone request waits for a sector that never
       comes, and an interpolator that waits for it hangs.
     - A valid bit per output lane. Lane 0 goes alone when the next sector
       is not available, and a beat stays unchanged until it is accepted.
     - Bench run ``+test=latency`` sends single one-sector footprints and
       waits for each. Every run checks the lane rules.
   * - R9
     - high
     - Two lookups of one absent block in consecutive cycles both miss,
       because the second reads the tag SRAM before the first's allocation
       is written, and the block is allocated in two ways. A later lookup
       then matches two ways.
     - Each lookup is compared with the misses ahead of it and with the
       fill table before it allocates, and joins a match. A lookup whose
       set's tags changed after its read repeats the read.
     - Murphi cycle model (``make model``). Bench run ``+test=miss``.
   * - R10
     - high
     - The fill broadcast's AXI read-data registers were placed in the strip
       above ``u_front`` next to the AXI pins. Their clock crossed the
       partition on one wire that no buffer could break, and came 136 ps
       after the inputs' reference at FF against 4 ps at SS. Hold buffers
       for FF then took the setup budget at SS (254 endpoints, -95.2 ps on
       route-2), and the same registers gave most of the top's port skew.
     - A placement region holds ``u_fill_bcast`` in the spine between
       ``u_bank0`` and ``u_bank3``. The read data crosses ``u_front`` on the
       upper layers ahead of the registers, inside its 450 ps budget.
     - ``signoff`` slack, clocks (port skew) and electrical at the top.
   * - R11
     - medium
     - The top balanced each partition's clock branch to the partition's mean
       insertion over all its registers. The port registers, which face the
       top's registers, lead that mean, so flat timing showed the banks'
       port registers 59.6 to 84.1 ps before the top's registers at SS,
       against 30 ps.
     - Each partition's views carry the mean clock arrival of its port
       registers at SS, and the top balances its branch to that figure.
       Each scan chain ends at the flop nearest its ``scan_out`` pin that
       hangs on an ungated leaf, and starts next to its ``scan_in`` pin,
       which narrows the port registers' spread.
     - ``make elvas_rc-flat`` (boundary offsets), ``signoff`` clocks (port
       skew) at every level.
   * - R12
     - medium
     - The top's power sources were one point at each bump's centre, while
       the bump pitch was sized from a data point with the feed points on
       the straps under a 16 um pad. A point source overstates the drop
       next to each bump.
     - Each bump feeds its M9 strap at five points 3.6 um apart, which a
       16 um pad covers.
     - ``signoff`` ir at the top and ``make elvas_rc-grid-drop``.
   * - R13
     - low
     - The bank's fill gate (``u_fill_gate.u_icg``) sits behind three delay
       buffers on its branch, and its branch leads the registers' mean at SS
       and trails it at FF. After four ECO rounds the bank's only miss was
       setup -1.3 ps at SS from ``fill_valid`` into the gate's enable, of
       which 81.2 ps was the RVT gate's own setup time.
     - The gate takes its LVT flavour on the routed database (same layout,
       a new GDS; ``make rc_bank-eco-vt``), which ``make signoff`` now runs
       after the bank's ECO rounds. The branch itself is unchanged.
     - ``signoff`` slack at the bank (bank-r5-eco-4v: setup +0.9 ps, hold
       +8.0 ps).
   * - F1
     - medium
     - The gather packs sectors in footprint order, so sectors from another
       bank can put a bank's two-sector beat across two output beats (its
       first sector in lane 1 of one, its second in lane 0 of the next).
       The slot is then held a cycle longer and its credit returns a cycle
       later, so the far banks' response credit loop is six cycles.
       Repeated 2x1 footprints at even x and odd y whose bank-2 block has
       one sector and bank-3 block three, each followed by two single
       bank-3 blocks of four sectors, then carry two sectors in 84.5% of
       the cycles with five credits (bench, commit f5c9f30), against 99%.
     - Six response credits for every bank. Bank 0's response buffer
       holds six beats. A far bank's holds five, and its spine stage keeps
       a sixth while they are full (Elvas-RC design plan, section Spine
       stages of the top level).
     - The ``latency`` run's straddled far-bank stream.
   * - F2
     - medium
     - The statement of work gives the top about 12,000 cells of its own.
       The plan's counts put it far above that, mostly in the response
       buffers and the spine stages, and the plan did not say so.
     - The plan states the top's size against the statement of work and
       its cause, the per-bank response buffers that the credit loop needs
       and the spine stages (Elvas-RC design plan, section Sizes). The far
       banks' spine stages keep their sixth beat, so their buffers hold
       five beats, and the top stays within sign-off's size bar (1.5 times
       the locked 30,000 cells).
     - Sign-off's size check.
   * - F3
     - low
     - A read issued before ``rst_n`` is answered late, and its ARID has
       been taken again by a read made after the reset. When the late
       beat arrives after the new miss has committed but before the new
       read's address handshake, the bank takes it as the new read's
       answer, since ARID has no spare bit to tell the two apart. The
       interface promised that such a beat is dropped.
     - Documents only. The interface (section Resets and initialization)
       and the cache bank (section Fill beats) state that a beat whose
       ARID names a sector that the design is waiting for is taken as that
       sector's answer, and that a beat whose ARID names no awaited sector
       is dropped. The fabric must still drop its outstanding reads with
       ``rst_n``.
     - The ``reset_core`` run's late-beat case (a beat for a sector that
       has arrived is dropped). The reused-ID window is not tested.
   * - F4
     - low
     - The front end's plan lets the walk's writes follow a ``cfg_inval``
       pulse when ``bist_mode`` is low at the port only in the cycle of the
       pulse. With the collar select timed over two cycles, the walk's
       first write can then fall in the cycle after the select changes.
     - ``bist_mode`` must be low at a partition's port at least two cycles
       before a ``cfg_inval`` pulse, and the top keeps the 12-cycle BIST
       tail between them (Elvas-RC design plan, section BIST broadcast).
     - The partitions' assertion in every RTL run.
