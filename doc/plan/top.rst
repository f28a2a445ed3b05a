Top level
=========

The top level ``elvas_rc`` places the four banks and the front end, and
holds the logic that joins them: the gather that packs the banks' sectors
onto the output, the fill broadcast that hands AXI read data to the banks
and the front end, the register stages of the bus spine, the register port
with its crossing into the core clock, the command sequencer and the memory
BIST controller. Everything except the register port runs on ``clk``.

============================  ===========  ================================================
Module                        Clock        Contents
============================  ===========  ================================================
``rc_top_reset``              both         Reset synchronizers, the top's reset register,
                                           one reset register per partition
``rc_gather``                 ``clk``      Queue, packing decisions, lane packing, output
                                           and skid registers
``rc_top_walk``               ``clk``      Group FIFO, head group, block FIFO and walk,
                                           inside the gather
``rc_top_rsp_buffer``         ``clk``      One response buffer per bank, inside the gather
``rc_fill_bcast``             ``clk``      AXI R channel register and ARID decode
``rc_top_stage``              ``clk``      Spine register stage of one bus
``rc_top_rsp_stage``          ``clk``      Spine register stage of a far bank's responses,
                                           which keeps a beat while the buffer is full
``rc_top_reg``                ``clk``      Small register with reset (credits, BIST copies)
``rc_reg_port``               ``reg_clk``  Four-phase register port, held access
``rc_reg_core``               ``clk``      Registers, frame table access, commands
``rc_bist_ctrl``              ``clk``      March C- sequencer and fail bit capture
============================  ===========  ================================================

Resets
------

``rst_n`` and ``reg_rst_n`` each go through an ``rc_reset_sync``, which
asserts at once and releases on the second rising edge of its clock. The
core synchronizer's output gates the ports and feeds one register for the
top's own logic and one register per partition, whose output is that
partition's ``rst_n``. The register port uses the ``reg_clk`` synchronizer
alone. In test mode both synchronizers hold their reset off. The two
flip-flops of the core synchronizer form chain 124, those of the register
port synchronizer chain 125.

The top's logic and the partitions see the reset one edge after the
synchronizer, and a partition acts on it one edge later still. So that no
transfer completes while a reset is low, every valid and ready at the ports
is gated with its domain's synchronizer output, which falls as soon as the
reset pin does. The internal side of each handshake uses the same gated
signal.

================  ==============  ================================================
Port              Gated with      Internal side
================  ==============  ================================================
``req_ready``     core reset      ``req_valid`` towards the front end
``out_valid``     core reset      ``out_ready`` towards the gather
``axi_arvalid``   core reset      ``axi_arready`` towards the front end
``axi_rready``    core reset      R beat capture in the fill broadcast
``reg_ack``       register reset  Port state held in reset
================  ==============  ================================================

After the core reset ends the sequencer is in initialization. BUSY is set,
requests are refused and ``axi_rready`` is low. The sequencer counts 12
cycles, which covers the partitions' later release and the two registers
between a partition's ``cfg_busy`` and the sequencer, and then waits until
no partition reports ``cfg_busy``. Register accesses are served from the
end of those 12 cycles on, so a STATUS read during the tag walk returns
BUSY set.

Requests
--------

``req_valid``, ``req_ready`` and ``req_data`` pass between the port and the
front end, which captures the request at edge 0. The sequencer's
``req_open`` register and the core reset gate both ``req_ready`` and the
``req_valid`` that the front end sees, so a request is transferred exactly
when the front end takes it. ``req_open`` is high only while the sequencer
is ready, and falls at the edge that applies a command.

Gather
------

The gather turns the front end's group descriptors into a stream of
sectors in footprint order, and fills the output beats from that stream and
the banks' responses. Every decision that picks a sector for the next beat
sits in a flip-flop, so the cycle between a response's arrival and the
output register holds only the data selection.

Group FIFO and head group
  Eight entries (``GRP_CREDITS``) behind a head group register. A
  descriptor that finds the FIFO empty goes straight into the head
  register. Each entry also keeps, worked out on arrival, where each present
  block lands in the block FIFO and which block closes the group.

Block FIFO
  Eight entries of one present block each (bank, error block, sector count,
  block index, tag, and whether it closes the footprint). The head group is
  split into its one to four blocks in one cycle when four entries are free,
  and ``grp_credit`` pulses in the next cycle.

Walk
  Reads the two oldest blocks and describes the next two sectors of the
  stream, moving across a block boundary within the cycle. Each sector
  carries a chain flag, set when the sector before it came from the same
  bank and neither is an error block. The two sectors wait in the item
  register until the queue takes them. Error blocks carry a count of 1 in
  the descriptor, so they give one sector each.

Queue and decisions
  Four sectors in order. Registers next to the queue hold, for the next
  cycle, whether its oldest and second oldest sector can be sent and a
  one-hot select over each bank's buffer entries for each lane. They
  are worked out for each of the three outcomes of the current cycle (no
  sector sent, one, two) and the outcome picks one. The oldest sector can
  be sent when it is an error block or its bank holds a sector. The second
  can be sent when it is an error block, or its bank holds two sectors
  (chained) or one (not chained).

Response buffers
  One per bank, with slots of one beat (514 bits) each, so a beat is stored
  as it arrives: ``RSP_CREDITS`` (6) slots for bank 0 and one fewer for each
  far bank, whose spine stage keeps the sixth beat. Entry 2s+l is lane l of
  slot s, so bank 0's buffer has 12 sector entries and a far bank's 10. The
  gather tracks each bank's oldest sector as a one-hot position over its
  entries, and ``rsp_credit`` pulses once per beat whose last sector has
  left, with an owed count for two beats ending in one cycle. For each far
  bank the gather also counts the beats in the buffer and registers
  ``rsp_room`` while fewer than five are held. The buffer takes the stage's
  beat only while ``rsp_room`` is high.

Lane packing
  Lane 0 takes the oldest sector when it can be sent, and lane 1 the second
  when both can. Otherwise lane 0 goes alone. Each lane is a one-hot AND-OR
  over the 42 buffer entries, so two sectors from two banks leave in one
  cycle.

Output and skid registers
  The packing sends a beat whenever the skid register is empty. The beat
  goes into the output register when that is empty or being accepted, and
  into the skid register otherwise. While ``out_valid`` is high and
  ``out_ready`` low the output register holds the beat and every sideband
  field. The skid register refills the output register before any new beat,
  so ``out_ready`` only enables registers and the decisions never wait for
  it. An error block's lane carries zero data, length 1 and ``out_err``. A
  bank sector's ``out_err`` is its ``rsp_err``. The fields of lane 1 are
  zero when only lane 0 is valid. The sideband registers reset to zero, the
  data registers do not.

Hit latency
~~~~~~~~~~~

The first beat of a request whose first block and its metadata are cached
is in the output register at edge 8 when the block is in bank 0 and at
edge 10 when it is in a bank behind a spine stage. ``out_valid`` is
therefore sampled high 9 or 11 cycles after the request edge, against the
specification's 12. On the descriptor side the head group register takes
the descriptor at edge 4, the block FIFO at edge 5, the item register at
edge 6 and the queue at edge 7, in time for a bank 0 response at edge 7. A
descriptor that leaves the front end later than its lookups delays bank 0
by as many cycles, and the far banks only beyond two.

======  =================================  ====================================
Edge    Bank 0                             Banks 1 to 3
======  =================================  ====================================
3       Lookup and descriptor leave        Lookup and descriptor leave
4       Tag SRAMs take the set             Lookup in the spine stage
5       Data SRAMs take {set, way}         Tag SRAMs take the set
6       Line in the response register      Data SRAMs take {set, way}
7       Beat in the response buffer        Line in the response register
8       Beat in the output register        Beat in the spine stage
9       ``out_valid`` sampled high         Beat in the response buffer
10                                         Beat in the output register
11                                         ``out_valid`` sampled high
======  =================================  ====================================

Fill broadcast
--------------

The R channel is taken when ``axi_rvalid`` and ``axi_rready`` are both
high. At that edge one register captures RDATA, ARID bits 9:0 and RRESP
bit 1, and a valid bit per destination decoded from ARID. Bank 0 and the
front end take their beats from this register. Banks 1 and 2 share one
spine stage behind it, and bank 3 has its own.

==========================  ======================================
ARID                        Destination
==========================  ======================================
bit 12 low                  ``fill_`` of bank ARID[11:10], with
                            set ARID[9:4], way ARID[3:2], sector
                            ARID[1:0]
bit 12 high                 ``mfill_`` of the front end, with set
                            ARID[6:1] and way ARID[0]
==========================  ======================================

``fill_err`` and ``mfill_err`` are RRESP bit 1. STATUS.AXI_ERR is set by
every beat with that bit set, data or metadata. STATUS.META_ERR is set by
every descriptor that reaches the gather with an error block in it, so a
group returned as error blocks after a metadata read error sets it as well.

Spine stages
------------

The hub with the gather sits at the inner corner, below the spine. From
the floorplan estimates (banks about 170 um wide, the front end about
95 um), bank 0 and the front end lie within a bank's width of the hub and
of each other. Banks 1 and 2 are about 200 um from the hub and about
300 um from the front end, and bank 3 is about 300 um from the hub. Every
bus of banks 1, 2 and 3 therefore gets one register stage in the spine:

=================  ==============  ==================================
Bus                Direction       Stage
=================  ==============  ==================================
``lk_``            front to bank   One per bank
``fr_``            bank to front   One per bank
``rsp_``           bank to gather  One per bank, which keeps a beat
                                   while the buffer is full
``fill_``          top to bank     One shared by banks 1 and 2, one
                                   for bank 3
Credits            both            One per bank (``lk_credit``,
                                   ``fr_credit``)
=================  ==============  ==================================

``rsp_credit`` has no stage. It is one wire per bank, registered at the
gather and in the bank, and the bank's input budget of 650 ps covers the
top's wiring (section Port budgets of the partition floorplans). A stage
on it would add a cycle to the response credit loop below.

Every stream across a stage uses credits, so the stages change timing and
never correctness. The valid bits reset, and the payload registers load
only with a transfer. The stages on a bus and on its credit add two cycles
to the lookup or fill request credit loop of their bank.

A bank's response credit loop is the number of cycles from a beat leaving
the bank's response register to the bank sending its next beat on the
credit that this beat returns. For bank 0 it is four cycles:

#. at edge 1 the beat is written into its slot of the response buffer,
#. at edge 2 the gather sends the beat's sectors and registers
   ``rsp_credit``,
#. at edge 3 the bank registers the credit,
#. at edge 4 the bank sends a beat on it, since a credit can be spent in
   the cycle it arrives.

Banks 1 to 3 take five cycles, one more for the spine stage on the
response bus.

The gather packs sectors in footprint order, so sectors from another bank
can put a bank's two-sector beat across two output beats. The beat's first
sector then leaves as lane 1 of one output beat and its second as lane 0
of the next, its slot is held a cycle longer and its credit returns a
cycle later. The loop is then five cycles for bank 0 and six for banks 1
to 3. A bank that sends one beat per cycle needs as many credits as its
longest loop has cycles, so ``RSP_CREDITS`` is 6 for every bank (the four
copies are one design).

Repeated 2x1 footprints at even x and odd y whose bank-2 block has one
sector and whose bank-3 block has three, each followed by two single
bank-3 blocks of four sectors, make such a stream, the bench's straddled
far-bank stream. A stream that takes all its sectors from one bank (single
blocks of four sectors, for example) also gets two sectors per cycle.

A bank's credits are the places its beats can occupy. Bank 0's six places
are the six slots of its buffer. A far bank's are the five slots of its
buffer and its spine stage, which keeps its beat while the five slots are
full and passes it to the buffer at the first edge at which ``rsp_room``
is high. The stage is never asked to take a second beat. The credit of a
freed slot is registered at the gather at the edge that frees the slot,
which also registers ``rsp_room``, and the bank registers it one edge
later, so the bank's next beat reaches the stage two edges after the kept
beat has moved on. An assertion in ``rc_top_rsp_stage`` (simulation only)
checks this in every bench run. The kept beat waits only behind five beats
of its own bank. Every throughput stream of the bench's ``latency`` run
carries two sectors in 100% of its cycles with this arrangement.

Register port
-------------

``rc_reg_port`` runs on ``reg_clk``. When ``reg_req`` is high and the port
is idle, it registers ``reg_we``, ``reg_addr[15:2]`` and ``reg_wdata`` and
raises its request level. The core side synchronizes that level with
``rc_sync``, samples the held fields while it is high, does the access,
registers the read data and raises its acknowledge level. The port
synchronizes the acknowledge, registers the read data into ``reg_rdata``
and raises ``reg_ack``. When ``reg_req`` falls, ``reg_ack`` and the request
level fall together, and the port takes no new access until the core's
acknowledge has fallen too.

===============================  ======================================
Access                           From ``reg_req`` high to ``reg_ack``
===============================  ======================================
ID, STATUS, BIST_FAIL, CONTROL   About 5 ``reg_clk`` cycles
Frame table                      About 6 ``reg_clk`` cycles
===============================  ======================================

``reg_ack`` falls at the first ``reg_clk`` edge that samples ``reg_req``
low.

==================  ==================  ==================  ====================================
Signal              From                To                  Scheme
==================  ==================  ==================  ====================================
Request level       ``reg_clk`` flop    ``clk``             ``rc_sync``
Held fields         ``reg_clk`` flops   ``clk`` flops       Stable while the synchronized
                                                            request is high
Acknowledge level   ``clk`` flop        ``reg_clk``         ``rc_sync``
Read data           ``clk`` flops       ``reg_clk`` flops   Stable while the synchronized
                                                            acknowledge is high
==================  ==================  ==================  ====================================

The held fields are ``reg_we``, ``reg_addr[15:2]`` and ``reg_wdata``.

A frame table access sends ``cfg_valid`` for one cycle with ``cfg_we``,
``cfg_addr = {addr[7:4], addr[3:2]}`` and ``cfg_wdata``, and takes
``cfg_rdata`` at the end of the second cycle after it.

Under ``rst_n`` alone the core side is held in reset with its acknowledge
low. The port keeps its request level, and the core does the access in full
once it has left reset and counted its 12 cycles. Under ``reg_rst_n`` alone
the port drops its request and ``reg_ack`` at once. The core finishes the
access it has started, if any, and lowers its acknowledge when it sees the
request gone. After the reset ends the port first waits for that
acknowledge to be low and then takes the next access. A reset of the
register port lasts at least four ``reg_clk`` cycles, far longer than any
core access, so the port never mistakes an old acknowledge for a new one.

Registers and commands
----------------------

``rc_reg_core`` holds ID, STATUS, the BIST results and the command
sequencer. Word addresses are decoded in full, bits 1:0 of ``reg_addr``
are ignored, and addresses 0x0100 to 0x01FF go to the frame table.

A CONTROL write with a command bit set while the sequencer is ready
latches the command (BIST_START over INVAL_ALL over INVAL_REF), and at the
same edge BUSY is set and ``req_open`` falls. A command written while BUSY
is set is ignored. CLEAR_ERR clears AXI_ERR and META_ERR at that edge, with
or without a command.

===============  ==============================================================
State            Action
===============  ==============================================================
Initialization   After reset: 12 cycles, then until no ``cfg_busy``
Ready            Requests accepted, BUSY clear
Drain            Until 12 consecutive cycles with no footprint outstanding, every
                 ``cfg_idle`` high and no ``cfg_busy``
BIST             March test, until the controller finishes
Invalidate       ``cfg_inval`` for one cycle to all five partitions, with
                 ``cfg_inval_all`` (INVAL_ALL and BIST_START) or ``cfg_inval_ref``
Walk             12 cycles, then until no ``cfg_busy``, then Ready
===============  ==============================================================

A footprint is outstanding from its request edge until the beat holding its
last sector is accepted. A beat can end two footprints. The 12 quiet cycles
of the drain cover the two registers between a partition's flags and the
sequencer and any signal still in a spine stage.

STATUS.IDLE is set when no footprint is outstanding and every partition
reports ``cfg_idle``. STATUS.BUSY is set in every state but Ready.

Memory BIST
-----------

``rc_bist_ctrl`` steps March C- over 256 addresses, one operation per
cycle, and registers each operation onto the broadcast. A copy of the
broadcast register next to each partition drives its ``bist_`` inputs, so
all 52 arrays see an operation three edges after the sequencer issues it.

The controller moves from IDLE through a one-cycle SELECT state to MARCH,
and after the last operation to a 12-cycle TAIL. It raises ``bist_mode`` in
SELECT, one cycle before the first operation, and lowers it after the
first cycle of the tail, one cycle after the last operation. ``bist_ce`` is
high only in MARCH, so it is low in both of those cycles, as the
partitions' two-cycle select path requires (section BIST broadcast of the
design plan).

=======  ==========  ===================  ==========
Element  Order       Operations           Cycles
=======  ==========  ===================  ==========
0        ascending   write 0              256
1        ascending   read 0, write 1      512
2        ascending   read 1, write 0      512
3        descending  read 0, write 1      512
4        descending  read 1, write 0      512
5        ascending   read 0               256
=======  ==========  ===================  ==========

``bist_clear`` is high whenever no run is in progress, including reset, so
the collars' fail bits are clear when a run starts. A BIST_START write
clears BIST_DONE and the 52 result bits at once. During the run and for 12
cycles after its last operation the top registers the partitions'
``bist_fail`` outputs in instance order. Then BIST_DONE and the
``bist_done`` pin are set, BIST_RUN clears, the results hold until the next
BIST_START or reset, and the sequencer clears every line. BIST_FAIL and
``bist_fail`` are set when any result bit is set.

With nothing in flight, ``bist_done`` rises at the 2,588th edge after the
edge that applies the CONTROL write: 13 cycles of drain, one for the start
to reach the controller, the select cycle, 2,560 operations, the 12-cycle
tail and one to set ``bist_done``. The testbench, which counts from the
first edge that samples ``req_ready`` low to the first that samples
``bist_done`` high, reads the same 2,588 cycles. Traffic in flight adds its
drain time.

Scan
----

==============  ========================================================
Chains          Contents
==============  ========================================================
28b to 28b+27   Bank b
112 to 123      Front end
124             Core reset synchronizer (two flip-flops)
125             Register port reset synchronizer (two flip-flops)
126             The register port's flip-flops (``reg_clk``), stitched by the flow
127 to 186      The top's other flip-flops (``clk``), stitched by the flow
==============  ========================================================

``scan_out[186:126]`` is driven low in the RTL. The top has about 16,050
flip-flops of its own, most of them in the response buffers (23 beats of
514 bits, 11,822 flip-flops), the spine stages and the output and skid
registers. At 300 flip-flops per chain they need at least 54 chains, and
``TOP_SCAN_CHAINS`` is 63: the two reset synchronizers' chains (124 and
125), one chain for the register port (126) and 60 on ``clk`` (127 to
186), about 270 flip-flops each. The flow stitches the 61 chains
from 126 on. Every chain stays in one clock domain. With the partitions'
chains the design has ``SCAN_CHAINS = 4 x 28 + 12 + 63 = 187``, the width
of ``scan_in`` and ``scan_out``.

Clock gating
------------

Every wide register with an enable is clocked through ``rc_clock_gate``
with ``scan_en`` as its test enable: the response buffer slots, the group
FIFO entries and head group, the block FIFO entries, the item register, the
two lanes of the output register, the skid register, the payload of every
spine stage, the fill broadcast register, the held access on each side of
the register crossing, the frame table access register and the BIST result
register.

Verification status
-------------------

The top is tested with the partitions' RTL in place by the project's
testbench (Elvas-RC verification), and on its final netlists by the
gate-level checks and sign-off's netlist runs. Its layout and sign-off
results, and what is open, are given in the README.
