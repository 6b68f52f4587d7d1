Specification of the PCIe tunnel scheduler
==========================================

The PCIe tunnel scheduler (level and top module ``pts``) owns the 40 Gb/s
return direction of one USB4 v2 port in the 120/40 Gb/s asymmetric mode.
PCIe flits come in from the PCIe adapter as 256-bit beats, wait in a banked
queue buffer, and leave as 128-bit words to the PHY, interleaved with display
packets, coalesced acknowledgments and configuration responses. Every flit
that we send stays in the buffer until the far end acknowledges it, and is
sent again by go-back-N replay when its acknowledgment is late.

The block is one flat level in ASAP7 with 23 SRAM macros at five banks
(19 at the planned four) and about 50,000 placed instances. Almost everything runs on clk_core at 937.5 MHz. What is
seen at the ports and in the configuration registers is fixed by
:doc:`interface`, and the module names and the signals between units by
:doc:`microarchitecture`. This page gives the reasons behind those figures,
the sizes and margins, the clocking and the floorplan.

Data flow
---------

Take one PCIe flit through the block. The adapter sends its 8 beats on
pcie_beat_data at up to one beat per clk_pcie cycle. The port registers in
clk_pcie write each beat with its queue number and first flag into the
ingress FIFO, which hands it to clk_core. The flit checker drops malformed
flits, and the queue manager takes a free slot on beat 0 and writes beat b
to line 8 * slot + b of the queue buffer. After beat 7 the slot is linked to
the tail of its tunnel queue, and only then can the scheduler see it.

The scheduler decides one packet at a time. Display packets with a calendar
credit go first, and deficit round robin shares the rest between the 16
PCIe queues and the ack requester. When a PCIe queue is granted, its head
slot is read beat by beat, the framer splits each beat into two link words
and puts the tunnel header beside the first one, and the words cross to
clk_tx through a holding register. The replay unit records the
flit's sequence number, slot and send time.

The receive transport sends events on rxt_event_data. A far-end ack frees
every flit in flight up to its sequence number. The slots go back to the
free list in sequence order, each once no read of it is under way, so a slot
behind one that is still being read waits for that read. An owed ack goes
into the deferred-ack table, and the window sweep turns each hop's owed acks
into one coalesced-ack word per window. Configuration reads and writes reach
the register block, and a read answer is sent as a one-word packet.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - clock
     - job
   * - u_pcie_ingress
     - clk_pcie, clk_core
     - port registers, 8-entry ingress FIFO, flit checker
   * - u_rx_events
     - clk_rx, clk_core
     - port registers, 8-entry event FIFO, event decoder
   * - u_display_in
     - clk_core
     - port register, 4-entry display FIFO
   * - u_queue_buffer
     - clk_core
     - bank arbiter and four bank columns of fakeram_256x64 macros
   * - u_queue_manager
     - clk_core
     - free list, 16 queues as linked lists, slot allocation
   * - u_replay
     - clk_core
     - replay table (fakeram7_128x64), sequence numbers, timeout, go-back-N
   * - u_ack_unit
     - clk_core
     - far-end acks and slot release
   * - u_deferred_ack
     - clk_core
     - deferred-ack table (two fakeram7_256x32), sweep, coalesced-ack FIFO
   * - u_scheduler
     - clk_core
     - calendar, display credits, deficit round robin over 17 requesters
   * - u_framer
     - clk_core
     - tunnel header, 256-to-128 split, holding register
   * - u_tx_stage
     - clk_tx
     - PHY port registers and phase toggle
   * - u_config
     - clk_core
     - configuration registers and the read-response register

The replay table holds, for each flit in flight, its slot, queue, sequence
number and send time. Send times come from a free-running core-cycle counter
that is at least one bit wider than REPLAY_TIMEOUT, so the age of the oldest
flit is one subtraction with no wrap ambiguity.

Grant to lane
-------------

A packet reaches the PHY register at most 12 core cycles after the cycle in
which it was granted. The PCIe flit sets the bound because its first beat
comes out of an SRAM. Counting the grant as cycle 0, each stage loads its
register at the end of the cycle shown.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - register
   * - 0
     - grant
     - scheduler grant registers, sources popped
   * - 1
     - descriptor lookup
     - head slot of the queue, or the replay entry read ahead
   * - 2
     - read request
     - bank arbiter request register
   * - 3
     - column address
     - address register in the bank column
   * - 4
     - SRAM access
     - macro output, then read capture register in the bank column
   * - 5 and 6
     - read data
     - rd_data valid in cycle 6
   * - 7
     - framer word and holding register
     - the holding register loads at the end of cycle 7
   * - 8
     - PHY port register
     - clk_tx register at the clk_tx edge that starts cycle 9

Decisions are taken only in the core cycle that ends at a clk_tx edge, so the
holding register is always loaded one core cycle before a clk_tx edge and
never in a cycle in which the tx registers capture it. The first word is in
the PHY register 9 core cycles after the start of the grant cycle, three
cycles inside the bound, for flits, replayed flits and one-word packets
alike. The scheduler makes each decision 3 x (words of the packet before)
cycles after the last one, so the lane stays full and a granted packet never
waits in the framer. The framer asserts the bound on every packet.

Bank conflicts can't stretch this. Reads are always accepted by the bank
arbiter and return exactly READ_LATENCY (4) cycles after the request. When an
ingress write and a read want the same bank in one cycle, the read goes
first and the write waits a cycle in the queue manager, where the ingress
FIFO absorbs it. A replayed flit meets the same bound because the replay
unit reads its entry before the grant.

Sizes and margins
-----------------

Queue buffer and flight limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank is four fakeram_256x64 macros side by side, so one bank address holds
one 256-bit beat and the buffer holds BANK_COUNT x 256 beats. A 256-byte
flit is 8 beats, so there are BANK_COUNT x 32 slots. Beat b of slot s is line
i = 8s + b, placed in bank i mod BANK_COUNT at address i div BANK_COUNT. A
flit therefore streams across all banks, and a write meets a read on one
bank for one cycle at most.

.. list-table::
   :header-rows: 1

   * - BANK_COUNT
     - queue macros
     - slots
     - capacity
   * - 3
     - 12
     - 96
     - 24 KB
   * - 4 (planned)
     - 16
     - 128
     - 32 KB
   * - 5
     - 20
     - 160
     - 40 KB

At most 128 flits are in flight at every bank count. The replay table has 128
entries, and 128 is well under half of the 4096 sequence numbers, so a
cumulative ack can never be mistaken for one from the previous lap. A PCIe
queue is eligible only while flits in flight plus grants still in the
pipeline number fewer than 128. At three banks the 96 slots run out first,
and at five banks the 32 extra slots hold flits that are queued but not yet
sent. At the link rate one flit takes 16 words (51.2 ns), so 128 flits cover
6.5 us of acknowledgment round trip before the flight limit slows the link.

Bandwidth and bank occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingress takes one 256-bit beat per clk_pcie cycle, which is 128 Gb/s and
about 0.53 beats per core cycle. The link takes one 128-bit word per clk_tx
cycle (40 Gb/s), which is one 256-bit beat every six core cycles. Ingress is
faster than the link, so a burst fills the buffer while the link drains it.
A burst of 64 flits (512 beats) arrives in 1,024 ns, while the link sends 20.
Sent flits keep their slots until they are acknowledged, so the burst needs
64 free slots, which an empty buffer has at every bank count.

.. list-table:: Bank accesses per core cycle at peak
   :header-rows: 1

   * - BANK_COUNT
     - writes per bank
     - reads per bank
     - bank busy
   * - 3
     - 0.178
     - 0.056
     - 23%
   * - 4
     - 0.133
     - 0.042
     - 18%
   * - 5
     - 0.107
     - 0.033
     - 14%

Even if every read met a write on its bank, writes would still get five of
every six cycles, against the 0.53 that ingress needs.

FIFO depths
~~~~~~~~~~~

The ingress FIFO is 8 entries of 261 bits (beat, queue, first). It must keep
pcie_beat_ready high at full rate, so 8 entries must cover the time from a
beat being written until the writer sees its entry free again. We count the
worst case in clk_pcie edges, allowing one lost edge at each synchronizer and
one core cycle of bank-conflict stall.

.. list-table::
   :header-rows: 1

   * - step
     - worst time
   * - beat written at clk_pcie edge 0
     - 0
   * - write pointer through the two-stage synchronizer in clk_core
     - 3.2 ns (3 core cycles)
   * - read pointer register after the pop
     - 4.3 ns
   * - one cycle of bank-conflict stall
     - 5.3 ns
   * - read pointer through the synchronizer in clk_pcie (edges 4 and 5)
     - 10 ns
   * - pcie_beat_ready register (edge 6)
     - 12 ns
   * - the entry is written again (edge 7)
     - 14 ns

The round trip is 7 clk_pcie cycles, so 8 entries keep ready high with one to
spare. The event FIFO (8 x 64 bits, clk_rx into clk_core) has the same round
trip in clk_rx cycles, and its reader is slower anyway because owed acks wait
for the deferred-ack table. It needs depth only to absorb bursts, since
rxt_event_ready holds the transport off.

The display FIFO is 4 deep. With the reset calendar (0x01010101 in both
halves, one display entry in eight words), two display packets can arrive
while a 16-word flit is on the lane. Two more are in the port register and in
the ready loop when disp_pkt_ready falls. A calendar with more display entries
lets the FIFO fill during a flit and briefly holds disp_pkt_ready low, which
the handshake allows.

Deferred-ack table
~~~~~~~~~~~~~~~~~~

The table is one single-port memory of 256 records of 64 bits. u_table_lo
holds bits 31:0 and u_table_hi bits 63:32, with one record per hop.

.. list-table:: Record
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - seq, of the last owed ack taken
   * - 31:16
     - count of owed acks, saturating at 0xFFFF
   * - 32
     - owed
   * - 63:33
     - 0

Two kinds of operation use it. EV is an owed-ack event for its hop. SW is a
sweep step on the record at the sweep pointer. A sweep step becomes pending
every SWEEP_INTERVAL core cycles, at most one is pending (a step that falls
due while one waits is not kept), and the pointer advances when a step
enters. A window is 256 steps.

Each operation passes three stages, R (read), M (merge) and W (write). The
single SRAM port serves one access per cycle, and the operation in W writes.
A new operation may enter R only in a cycle in which no operation is in W,
so at most two operations are in flight and the port pattern is R R W W. In
M, if the operation in W in the same cycle has the same hop, its merged value
replaces the SRAM data. This forwarding compare is the only bypass needed.
An operation that enters after the W of another has already written reads
the new value from the SRAM.

.. list-table:: Two events on hop 5 in back-to-back cycles
   :header-rows: 1

   * - cycle
     - t
     - t+1
     - t+2
     - t+3
     - t+4
   * - SRAM port
     - read A
     - read B
     - write A
     - write B
     - free
   * - A (EV hop 5)
     - R
     - M
     - W
     -
     -
   * - B (EV hop 5)
     -
     - R
     - M, takes A
     - W
     -

The merges are:

* EV sets owed to 1, seq to the event seq, and count to count + 1 with
  saturation.
* SW with owed set puts a coalesced-ack word (hop, count, seq) into the
  coalesced-ack FIFO and writes the record to zero. SW with owed clear
  writes the record back unchanged.

A SW enters R only if the coalesced-ack FIFO has room reserved for it, which
counts the SWs already in flight, so its word is never refused. When an EV
and a SW both wait, they alternate. The coalesced-ack FIFO is 8 entries.

The port serves two operations in four cycles. Forward flits arrive at most
once every 16 core cycles at 120 Gb/s (2,048 bits in 17.07 ns), so EVs need
one slot in 16 on average. With the reset SWEEP_INTERVAL of 4, sweeps need 4
in 16, and 3 are left for bursts. Even at SWEEP_INTERVAL 1 the alternation
gives EVs one operation every four cycles. Bursts wait in the event FIFO
behind ev_owed_ready.

Port budgets
~~~~~~~~~~~~

Every port is registered next to its pin, and every output comes straight
from a register. Sign-off counts port budgets from the mean clock arrival at
the port registers, so what is left inside covers the input wire and setup,
or the clock-to-output and the output wire. Port registers stay on the
unscheduled tree.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - left inside after 3% uncertainty
   * - pcie_beat_* in, pcie_beat_ready out
     - clk_pcie (2.0 ns)
     - 800 ps
     - 1,140 ps
   * - rxt_event_* in, rxt_event_ready out
     - clk_rx (2.133 ns)
     - 960 ps
     - 1,109 ps
   * - disp_pkt_* in, disp_pkt_ready out
     - clk_core (1.067 ns)
     - 530 ps
     - 505 ps
   * - phy_tx_* out
     - clk_tx (3.2 ns)
     - 1,760 ps
     - 1,344 ps

The display port is the tight one, with about 500 ps inside, so its input
register must sit at the pin with no logic in front of it.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - clk_core
     - transmit PLL
     - 3.2/3 ns (937.5 MHz)
     - all but the three below
   * - clk_tx
     - PHY, clk_core divided by three
     - 3.2 ns
     - PHY port registers, phase toggle
   * - clk_pcie
     - PCIe adapter, asynchronous
     - 2.0 ns
     - PCIe port and FIFO write side
   * - clk_rx
     - receive transport, asynchronous
     - 2.1333 ns
     - receive port and FIFO write side

clk_tx is synchronous to clk_core. Its rising edge coincides with every
third clk_core edge at the pins, and both clocks are declared from time zero.
The clk_core period is written in the SDC as exactly 3.2/3 ns. A rounded
1.0667 ns would make three core periods 0.1 ps longer than one tx period,
the timer would find no common period, and a tx-to-core path would be timed
against 0.1 ps. With the exact figure, every path between the two is timed
against one core period and needs no exception.

The phase toggle is a clk_tx register that flips on every tx edge. The core
samples it each cycle and so knows which core cycle ends on the next tx edge.
The framer loads the one-entry holding register only in the core cycle
before a tx edge, never in the cycle in which the tx registers take it. The clk_core and
clk_tx registers on this boundary must be within 80 ps of each other.

clk_pcie and clk_rx cross into clk_core only through the two asynchronous
FIFOs (Gray pointers, two-stage synchronizers) and through the reset
handshake flags. Each crossing is bounded by set_max_delay of one clk_core
period with set_false_path -hold beside it. No clock groups are used.

.. list-table:: Crossings
   :header-rows: 1

   * - from
     - to
     - through
     - carries
   * - reset pins (rst_core_n, rst_tx_n, rst_pcie_n, rst_rx_n)
     - each domain that they reset
     - the core reset delay line, the tx reset synchronizers, each port's
       ready synchronizer and each FIFO side's run synchronizer
     - the reset as a level
   * - FIFO write pointers (clk_pcie, clk_rx)
     - clk_core
     - ``u_wr_gray_sync``, two stages a bit
     - Gray-coded pointer
   * - FIFO read pointers (clk_core)
     - clk_pcie, clk_rx
     - ``u_rd_gray_sync``, two stages a bit
     - Gray-coded pointer
   * - write side run flags (``u_wr_run_sync`` stage 2)
     - clk_core
     - ``u_rd_peer_sync``
     - the write side runs
   * - read side run flags (``u_rd_run_sync`` stage 2, clk_core)
     - clk_pcie, clk_rx
     - ``u_wr_peer_sync``
     - the read side runs. For the event FIFO it also carries the end of
       the deferred-ack table clear, which the read side waits for.
   * - FIFO words (``mem_q``)
     - clk_core
     - none, qualified by the synchronized write pointer
     - event and beat data

Skew schedule
~~~~~~~~~~~~~

Three kinds of path were expected not to close on balanced clocks: the SRAM
read through the bank mux, the deferred-ack read and merge, and the 17-way
grant, which updates its own pointer. We build the trees to a schedule of
register groups, each with an offset and its reason, kept in the committed
schedule file. The offsets were set from placed timing, and only the SRAM
clock pins needed one.

* The 23 SRAM clock pins at five banks are early by 75 ps at SS. Clock
  buffers at FF are about 0.55 times as slow, which would shrink the offset
  to about 41 ps there. The routed tree of run 9 kept more of it, 54.7 ps at
  FF, which only adds to the hold margin. With roughly 35 ps of launch path,
  the macros' 50 ps hold and 10 ps of uncertainty leave about +16 ps on the
  41 ps estimate, and +5 ps with the 20 ps tolerance against us. The read
  paths gain the same 75 ps.
* The deferred-ack merge stage, the scheduler grant registers and the
  deficit registers are at zero offset, because placed timing closed their
  paths without one.
* The deficit registers must never share a late offset given to the grant
  registers. A path between two registers of one group gains nothing, and
  the grant-to-deficit path loses what the deficit-to-grant path gains, so
  the two are checked together. The round-robin pointer's own loop closes at
  zero offset.
* A late offset may not exceed 350 ps less 20 ps less the latest unscheduled
  latency of its clock. With an LVT tree near 300 ps that leaves about
  30 ps, so most of the skew comes from pulling launching groups early on a
  branch near the root.

Offsets are set at SS and their FF values are checked for hold. The SRAM
timing rests on the typical-only fakeram views, so every figure that
involves a macro is an estimate.

Floorplan
---------

Outline
~~~~~~~

The core is sized for 53% utilization of standard cells plus macros, with a
1.4:1 outline and the long edge south. For a cell area C and macro area M,
the core area is (C + M) / 0.53, its width is sqrt(1.4 x area) and its
height is the width divided by 1.4.

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - size (um)
     - count at 4 banks
     - area (um2)
   * - fakeram_256x64
     - 16.72 x 42
     - 16
     - 11,236
   * - fakeram7_256x32
     - 8.36 x 42
     - 2
     - 702
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 1
     - 361

The macro row is four queue columns of two macros and a 14 um channel each
(47.44 um), plus the deferred-ack column of two fakeram7_256x32 and a 14 um
channel (30.72 um). The table uses the first cell-area estimate of
6,500 um2.

.. list-table:: First estimate, before synthesis
   :header-rows: 1

   * - BANK_COUNT
     - macro area (um2)
     - core (um)
     - macro row width (um)
     - row height (um)
   * - 3
     - 9,490
     - 205.5 x 146.8
     - 189.76
     - 84
   * - 4
     - 12,299
     - 222.8 x 159.2
     - 220.48
     - 84
   * - 5
     - 15,108
     - 238.9 x 170.7
     - 220.48
     - 126

At four banks the row fits with only 2.4 um to spare, and it fits at all
only while the cell area is at least 6,100 um2 (from 220.48 squared divided
by 1.4, times 0.53, less the macro area). The first synthesis gave 5,128 um2
at four banks, so the row does not fit there, and BANK_COUNT is 5, which
also gives the count nearest 50,000 placed instances.

.. list-table:: Measured outline
   :header-rows: 1

   * - run
     - BANK_COUNT
     - cell area (um2)
     - core (um)
     - row fits
   * - run 1 (runs/r01_bank_count.rst)
     - 4
     - 5,128
     - 214.7 wide
     - no, the row is 222.41 um
   * - run 3 (runs/r03_place_met.rst)
     - 5
     - 5,541
     - 233.7 x 168.5
     - yes, 11.1 um to spare

Area figures from synthesis use the typical-only SRAM views for the macros
and count as estimates until they are confirmed by a placed run.

Macros
~~~~~~

The macros fill the north half. The queue buffer is cut into four bit-sliced
columns, and column k holds bits 64k to 64k+63 of every bank. Each column has
ceil(BANK_COUNT/2) rows of up to two macros facing a channel. The left macro
is mirrored (MY) and the right one is R0, so the M4 pins of both face the
channel. Banks fill the rows from the north, left before right. The column's
read mux, read capture register, write-data register and address registers
are one instance (``gen_column[k].u_column``) fenced into its channel, so the
1,024-bit bank mux never leaves the macros and only 256 selected bits travel
south. The backs of neighbouring columns sit close under a hard placement
blockage. A channel must be at least 14 um wide, because shorter row
segments get no tap cells from the flow.

The deferred-ack pair faces its own channel at the west end of the row, with
the replay macro below the pair and its pins on the same channel, above the
PHY and receive-transport pins that they serve. The replay macro sits 4.32 um
(two steps of the 2.16 um macro grid) below u_table_lo. Abutting, the lowest
read-data pin of u_table_lo came within M4 spacing of the replay macro's
edge, and a single step left a short row under u_table_hi with no strap. At three banks the east position of
each column's south row is empty. u_table_lo takes that of column 0,
u_table_hi that of column 1, and the replay macro that of column 2, each R0
with its pins on the column's channel, and the row narrows to the four
columns. At five banks each column has three rows, 126 um of a 171 um core,
which leaves a 45 um band for the logic.

Logic band and pins
~~~~~~~~~~~~~~~~~~~

The south band holds the logic under its pins, from west to east: tx_stage
and framer, rx_events and ack_unit, scheduler, config and display_in,
queue_manager, and pcie_ingress. All four wide interfaces share the south
edge in the frozen order of floorplan/pin_order.txt (PHY, receive transport,
display, PCIe, west to east, bit 0 westmost), 557 pins on M5 at about
0.4 um each. clk_core, clk_tx, rst_core_n, rst_tx_n and the test pins are on
the north edge near its centre, clk_rx and rst_rx_n on the west edge near its
south end, and clk_pcie and rst_pcie_n on the east edge near its south end.
Macro, pin and region placement is scripted by query from the instance
names, and a CI check holds the placed design to it.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and a mesh on M8
and M9, whose M9 straps are the block's supply pins. Macros join it through
M5 straps over their M4 pins. Strap widths and pitches come from static IR
analysis at SS against 3% per rail, with each fakeram_256x64 at 3 mW and
each of the other three macros at 1.5 mW (52.5 mW of macros at four banks).

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a fix found after
tape-out can be made in the metal layers alone. They are added as a
placement ECO on the release 1.2 database (the 1.1 function) and change no
function. This section is the plan, written before the run, and
``eco/spares/clusters.txt`` is its cluster table, generated by
``flow/spares_plan.py`` from the cells of that database. Release 1.2 has
47,724 logic cells of 7,042 um2 (every standard cell but fill, tap and tie
cells).

Mix
~~~

The spares come in clusters of 13 cells, so that a fix of one or two
register bits finds every function it needs in one place. The mix follows
the changes that this block has needed. The counter-clear ECO of release 1.1
added 312 gates for 80 register bits: 141 AND and OR gates of two to five
inputs, 96 AO, OA, AOI and OAI gates, 54 NAND and NOR gates, 16 inverters and
4 XNOR gates, and no flop. The QUEUE_QUANTUM floor, added after RTL freeze,
is per entry a zero test of four bits and a select between the written
value and 16. A fix of the first kind is far too large for spares, so the
clusters are sized for fixes of the second kind.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - width (um)
     - use
   * - DFFHQNx2
     - 1
     - 1.134
     - a new state bit or pipeline stage. Its reset, if any, goes through a
       spare gate, as in the rest of the design.
   * - AND2x2, OR2x2
     - 1 each
     - 0.324
     - enables and merges, the largest group in the 1.1 ECO
   * - AO21x2, OA21x2
     - 1 each
     - 0.378
     - and-or terms, the second group
   * - NAND2x2, NOR2x2
     - 1 each
     - 0.540
     - any function, and the zero test of a few bits
   * - AOI21x1, OAI21x1
     - 1 each
     - 0.432
     - inverted and-or terms
   * - AO22x2
     - 1
     - 0.540
     - a 2:1 select with the inverter, since the kit has no mux cell
   * - XOR2x2
     - 1
     - 0.594
     - a compare, parity or counter bit
   * - BUFx4
     - 1
     - 0.378
     - a net that must reach a neighbouring cluster or a far pin
   * - INVx2
     - 1
     - 0.216
     - polarity

Every cell is LVT, as the logic around it, and at drive 2 or more where the
kit allows it. AOI21 and OAI21 come at drive 1, the largest that the kit
has for them. Half of the clusters have another within 16
um and all within 52 um (Manhattan, between centres). Drive 2 serves a net
to the nearest cluster, and a longer one takes the BUFx4.

The block gets 64 clusters: 832 spare cells of 107.3 um2, which is 1.7% of
the logic cells and 1.5% of their area, and 128 tie cells of 5.6 um2. That
is within the usual 1 to 2% of logic area. Utilization rises by 0.3 points.

Where the clusters go
~~~~~~~~~~~~~~~~~~~~~

52 clusters are shared out among the units in proportion to their cells, by
largest remainder. Inside a unit they sit at the centres of a k-means
grouping of its cells, each moved to the nearest cell of the unit so that
it lands on rows. Twelve more go beside the registers that a fix is most
likely to touch: two at the configuration registers, one at each of the
five status counters, three at the scheduler's deficit, calendar and credit
registers, and two in the ack unit. Each cluster is placed inside a window
of 10.8 um by 4.32 um (16 rows) around its centre, on free sites only.

Distances below are Manhattan distances from each register to the nearest
cluster centre, from the plan report of ``flow/spares_plan.py`` on the
release 1.2 database.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clusters
     - largest distance (um)
     - 95% of registers within (um)
   * - u_pcie_ingress
     - 10,984
     - 2,680
     - 15
     - 22.3
     - 16.0
   * - u_queue_manager
     - 8,539
     - 1,892
     - 11
     - 30.8
     - 15.1
   * - u_queue_buffer
     - 5,609
     - 1,305
     - 7
     - 61.0
     - 29.1
   * - u_framer
     - 3,006
     - 703
     - 4
     - 27.2
     - 18.2
   * - u_rx_events
     - 2,947
     - 613
     - 5
     - 18.3
     - 13.4
   * - u_scheduler
     - 2,343
     - 324
     - 6
     - 17.2
     - 13.7
   * - u_deferred_ack
     - 2,099
     - 435
     - 3
     - 21.8
     - 16.5
   * - u_display_in
     - 1,403
     - 331
     - 2
     - 19.1
     - 15.9
   * - u_config
     - 1,246
     - 417
     - 6
     - 21.1
     - 12.6
   * - u_replay
     - 1,132
     - 191
     - 1
     - 20.6
     - 16.8
   * - u_tx_stage
     - 489
     - 163
     - 1
     - 26.4
     - 23.4
   * - u_ack_unit
     - 487
     - 70
     - 3
     - 17.3
     - 14.0
   * - u_core_reset
     - 16
     - 8
     - 0
     - 19.9
     - 19.7
   * - u_tx_reset
     - 4
     - 2
     - 0
     - 1.3
     - 1.2
   * - u_tx_reset_core
     - 4
     - 2
     - 0
     - 3.9
     - 2.4

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - extra clusters
     - largest distance (um)
     - 95% within (um)
   * - config_regs
     - 369
     - 2
     - 21.1
     - 12.6
   * - read_drop_count
     - 16
     - 1
     - 4.3
     - 3.5
   * - replay_count
     - 16
     - 1
     - 4.2
     - 4.2
   * - stale_ack_count
     - 16
     - 1
     - 3.2
     - 3.1
   * - flit_drop_count
     - 16
     - 1
     - 3.7
     - 3.4
   * - event_drop_count
     - 16
     - 1
     - 4.9
     - 4.5
   * - deficit_calendar
     - 207
     - 3
     - 17.2
     - 14.3
   * - ack_unit
     - 70
     - 2
     - 17.3
     - 14.0

The queue buffer's logic lies in the channels between the bank macros, 126
um tall, so its farthest registers lie farthest from any cluster. A fix
there reaches the column's cluster with a BUFx4. The three reset units have
no cluster of their own and use their neighbours'.

Ties and clocks
~~~~~~~~~~~~~~~

Every spare input is tied low. Each cluster has two TIELOx1 cells, and the
cluster's 29 inputs are shared between them from west to east, 15 and 14,
all inside the window, so no tie net is longer than about 15 um. Outputs
are left open. A tie cell serves only spares of its own cluster.

Each spare flop's clock pin is connected in this release to the clock net
of the nearest register of its unit that is not behind a clock gate (48 on
clk_core, 12 on clk_pcie, 3 on clk_rx and 1 on clk_tx, on 58 of the 359
register clock nets), and its D input is tied low. We connect the clock now
for two reasons. A metal-only change that uses a spare flop then adds no
sink to a clock net, so the clock tree, insertion, skew and the skew
schedule signed off here still hold, and only the flop's D and Q nets
change. And a flop whose clock pin is tied is reported by the timer's
check_setup as an unclocked register, which sign-off does not accept. The
cost is 64 more clock sinks, a little more clock power, and a clock tree
that changes in this release, so insertion, skew and the schedule are
measured again on the new database.

The spare flop has no scan input, so it is in no scan chain. A fix that
uses it adds a register that scan cannot load or observe.

A later metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

A change that uses the spares may disconnect a spare input from its tie
net, connect inputs and outputs to the design's nets, and route those nets
on M2 to M7 with vias V1 to V6. It must leave every cell in place (fill,
tap and tie cells too), the cells' own layers up to M1, and the power grid
(the M1 and M2 rails, the straps on M5 to M9 and their vias). The spare
list of the hand-off and ``eco/spares/clusters.txt`` give what is free, and
its sign-off configuration keeps ``base_layers`` under [frozen].

Goals of the spares sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - basis
   * - cells_added
     - at most 960
     - 832 spares and 128 ties
   * - cells_moved, cells_removed, cells_resized
     - 0
     - spares go only on free sites, and no repair runs
   * - nets_rerouted
     - at most 1,146
     - 128 tie nets and 58 clock nets gain pins. The router also moves
       neighbouring wires near a new cell's pins, for which one net is
       allowed a new cell (960).

The signoff command's [frozen] table keeps ports, pins, pin order, outline,
placement, the netlist and the clock tree of release 1.2. The spares and
their ties are its only exception. Fill cells are not placed cells there,
so the fill removed under the spares needs no exception.

Metal-only fix of release 1.4
-----------------------------

Release 1.4 makes rxt_event_ready wait for the deferred-ack table clear
after rst_core_n (Resets, below) with three spare cells of release 1.3 and
new wires, and no other change to the release 1.3 database. This section is
the plan, written before the run. The RTL change is ``eco/event_ready/rtl.patch``
on top of the release 1.1 copy, and ``eco/event_ready/connections.txt`` lists
the pin moves in the layout.

Logic
~~~~~

The event FIFO's read side runs once its run synchronizer
(``u_rx_events.u_fifo.u_rd_run_sync``, in clk_core) has seen the port reset
released. In 1.4 its first stage takes the port reset AND table_clear_done,
so the read side also waits for the clear, and the write side, whose peer
synchronizer (``u_wr_peer_sync``, in clk_rx) watches the read side's run
flag, opens two clk_rx edges later. The port's ready synchronizer is held
clear while the write side is closed, so ready rises two clk_rx edges after
the write side opens. table_clear_done is the complement of
``u_deferred_ack.init_active_q``, a register output. No new crossing is
made: the table clear reaches clk_rx through the existing crossing from the
read side's run flag into ``u_wr_peer_sync`` (Clocking, crossings table).
The new path from ``init_active_q`` to the first synchronizer stage lies in
clk_core and is timed at one period, with no exception.

Spares used
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - spare
     - cluster (unit)
     - connection
     - why
   * - spare_50_inv (INVx2)
     - spare_50 (u_deferred_ack)
     - A from ``u_deferred_ack.g_0/Y`` (init_active_q), Y gives
       table_clear_done
     - the nearest cluster to the flop, 17.5 um away. The flop's own output
       net, which already carries table_clear_done, runs on M5, and a new
       load would have to route it again. The net of g_0, which inverts it,
       lies on M1 to M3.
   * - spare_50_buf (BUFx4)
     - spare_50 (u_deferred_ack)
     - drives table_clear_done to spare_04, 143 um away (Manhattan)
     - a net of that length needs the strongest spare driver, beside its
       source
   * - spare_04_and2 (AND2x2)
     - spare_04 (u_rx_events)
     - A from ``u_rx_events.u_fifo.u_rd_run_sync.g_2/Y`` (the port reset),
       B table_clear_done, Y to the first stage's D
     - the nearest cluster to the synchronizer, 14.7 um away

Seven nets change pins: the three new nets between the spares and the
flop, the tie nets spare_50_lo1 and spare_04_lo0, each of which loses a
spare input, the net of ``g_0`` with its new load, and the AND gate
``g_2``'s output, whose load moves from the flop to the spare AND gate.

Layers
~~~~~~

The fix may change M1 (only where a via lands on a cell pin and where tie
wires are taken off), V1, M2, V2, M3, V3 and M4. It must leave V4, M5, V5,
M6, V6, M7, V7, M8, V8 and M9, every cell and the cells' own layers as in
1.3. The stage therefore routes only on M2 to M4. Every changed net must
have its 1.3 wires on M4 or below, or the stage stops, since it routes
those nets again from scratch. The router works on a scratch copy of the
design in which every other net is held as special wiring, so it can
neither rip up nor move any other net, and the changed nets' wires are
then copied into the 1.3 database.

Goals of the fix's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - basis
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - a metal-only change, fill and tie cells included
   * - nets_rerouted
     - at most 7
     - the seven changed nets. Every other net is held during the route,
       so no allowance is needed.

The signoff command's [frozen] table keeps ports, pins, pin order, outline,
placement, the base layers and the clock tree of release 1.3, and lists V4
and every layer above under layers. Nothing is excepted.

Metal-only fix of release 1.5
-----------------------------

Release 1.5 mends two faults of the delivered function with new wires on
the release 1.4 database and no other change. A tx reset drops every packet
that the framer holds, one-word packets included, and every go-back-N
replay starts from ACK_QUANTUM as it stands. This section is the plan,
written before the run. The RTL change is ``eco/flush_replay/rtl.patch``
on top of the release 1.4 copy, and ``eco/flush_replay/connections.txt``
lists the pin moves in the layout.

Logic
~~~~~

In 1.4 the framer's descriptor stages dropped only flits on the tx flush.
A display packet, coalesced ack or configuration response that had been
granted, and so popped from its source, stayed in its stage and went out
after the reset. A configuration read taken during the reset then found no
response waiting and was answered too, so two responses came out. In 1.5
the flush clears every stage, so each stage's valid takes its old next
value AND NOT tx_flush. In the netlist each stage's hold term already has
that form, gated by the stage's flit flag (an OA211 for stages 0 and 1,
a NOR2 for stage 2). Tying the flit flag's input of those three gates low
leaves the term to tx_flush alone, so no logic cell is needed.

In 1.4 replay_turn and deficit_replay_ack kept their values from one replay
to the next. A replay that began with replay_turn at 1 granted the ack
requester first, until a count loaded from an earlier ACK_QUANTUM ran out.
In 1.5 replay_turn is 0 outside replay mode, so each replay starts with a
replayed flit or an ack visit, and both load deficit_replay_ack from the
current ACK_QUANTUM before ack_first reads it. replay_turn's next value is
the old one AND replay_mode. In the netlist the hold term of replay_turn is
a NAND2 of the flop's QN and the no-update condition, and its QN input
becomes QN OR NOT replay_mode, one spare OR2 of the flop's QN and
replay_mode's QN.

Spares used
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cell
     - connection
     - why
   * - spare_23_tie1 (TIELOx1), cluster spare_23 (u_framer)
     - its tie net also holds A1 of ``u_framer.g_2289`` and
       ``u_framer.g_2277`` low, in place of the QN nets of stage_flit[0]
       and stage_flit[1]
     - the cluster lies around the three stages' gates
   * - spare_23_inv (INVx2), cluster spare_23 (u_framer)
     - A from ``u_framer.g_280/Y`` (NOT tx_flush), Y to D of
       ``u_framer.g_2240``, in place of the NOR2 ``g_2239`` (tx_flush AND
       stage_flit[2])
     - tying g_2239's flit input instead would route again the
       stage_flit[2] net, which has 34 pins. The net of g_280's input
       runs on M5, so tx_flush is taken from its complement.
   * - spare_35_or2 (OR2x2), cluster spare_35 (u_scheduler)
     - A from replay_turn's QN, B from replay_mode's QN, Y to A of
       ``u_scheduler.g_1961``
     - the nearest cluster to the replay_turn flop and g_1961, 5 um from
       g_1961. spare_29's OR2 lies closer to replay_mode, but its tie net
       runs on M5.

The NOR2 ``g_2239`` keeps its inputs and drives nothing. Ten nets change
pins: the two new nets, both flit QN nets, the net of g_280's output, the
output of g_2239, replay_turn's and replay_mode's QN nets, spare_23_lo1,
which gains the two flit inputs and loses the inverter's input, and
spare_35_lo0, which loses the OR2's inputs.

Layers
~~~~~~

The rules of release 1.4 apply: the fix may change M1 (via landings and tie
wires taken off), V1, M2, V2, M3, V3 and M4, and must leave V4 and every
layer above, every cell and the cells' own layers as in 1.4. The stage
(``make flush``, the 1.4 stage's scripts with the 1.5 connections) routes
only on M2 to M4 with every other net held, and stops if a changed net has
wires above M4 in 1.4. Every net above was read from the routed database
on M1 to M4.

Goals of the fix's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - basis
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0
     - a metal-only change, fill and tie cells included
   * - nets_rerouted
     - at most 10
     - the ten changed nets. Every other net is held during the route, so
       no allowance is needed.

The signoff command's [frozen] table keeps ports, pins, pin order, outline,
placement, the base layers and the clock tree of release 1.4, and lists V4
and every layer above under layers. Nothing is excepted.

Resets
------

Each reset pin is active low, may fall at any time and must stay low for at
least 64 ns with every clock running. A clock may stop while its reset is
low, as when the PHY's PLL or the receive transport loses lock, and the
64 ns then count from the time every clock runs again. Only the reset
synchronizers have an asynchronous clear, and every other flop has a
synchronous reset.

For each port the sequence is the same. Both edges of the reset are
synchronized into the port's own clock by a two-stage synchronizer whose
last stage is the ready register, so ready falls at the second edge after
the pin falls (the third if the first edge samples it too late). The logic
behind the port clears only on a later edge, never on the edge where ready
falls, so a transfer taken at that edge still lands in running logic.

An asynchronous FIFO is reset as a whole from the combined reset of its two domains (the AND of the pins in
front of each side's synchronizer). The running side first blocks its reads
or writes, and each side sends a blocked flag to the other through a
two-stage synchronizer. A side clears its pointers and both pointer
synchronizers once it is blocked and sees the other side blocked. After the
pins rise, a side unblocks only when it is released and sees the other side
released, so neither pointer moves while the other side's synchronizer is
still held. Beats or events taken before ready fell are lost with the FIFO.

.. list-table::
   :header-rows: 1

   * - reset alone
     - ready outputs that fall
     - what clears
     - what keeps running
   * - rst_pcie_n
     - pcie_beat_ready
     - PCIe port registers and the ingress FIFO. An open flit is cancelled
       with ing_abort and its slot freed, and counts once in
       FLIT_DROP_COUNT.
     - every flit already linked to a queue is sent and acknowledged
   * - rst_rx_n
     - rxt_event_ready
     - receive port registers and the event FIFO, with the events in them
     - everything else. A lost far-end ack is covered by the next
       cumulative ack. A lost owed ack is never coalesced, and the far end's
       own replay covers it.
   * - rst_tx_n
     - disp_pkt_ready (held at 0 while tx_reset_active is 1)
     - PHY port registers and the phase toggle, so the PHY sees idle words.
       In clk_core the scheduler stops granting and the framer drops every
       packet already granted.
     - queues keep filling. A cut or dropped PCIe flit stays in flight and
       is replayed on timeout.
   * - rst_core_n
     - all three
     - everything in clk_core, the buffer contents and both FIFOs. The
       holding register clears, so the PHY sends idle words from the next
       tx edge.
     - clk_tx registers, the PCIe adapter and the transport side

After rst_tx_n the core waits for tx_reset_active to fall, relearns the
phase from the toggle, and starts again with a new packet (phy_tx_first).
Display packets, coalesced acks and read responses that were granted when
rst_tx_n arrived are lost.

Minimum length
~~~~~~~~~~~~~~

The pin must stay low until every clear that it starts has happened, because
the release runs through the same synchronizers and would otherwise overtake
the assertion. A port synchronizer takes up to three edges to lower ready
(two stages and an edge lost to sampling), the blocked flag three edges of
the other clock, and the clear one more. The longest chain of each reset:

.. list-table::
   :header-rows: 1

   * - reset
     - longest chain
     - time
   * - rst_core_n
     - 3 clk_rx cycles to ready low, 4 clk_core cycles to the core clear
     - 10.7 ns
   * - rst_pcie_n
     - 3 clk_pcie cycles to ready low, 4 clk_core cycles to the FIFO clear
     - 10.3 ns
   * - rst_rx_n
     - 3 clk_rx cycles to ready low, 4 clk_core cycles to the FIFO clear
     - 10.7 ns
   * - rst_tx_n
     - 3 clk_tx cycles through the synchronizer, one more to clear the PHY
       registers
     - 12.8 ns

64 ns is 20 clk_tx cycles, 30 clk_rx cycles, 32 clk_pcie cycles and 60
clk_core cycles, five times the longest chain.

Tables that take longer to clear don't lengthen the reset. After rst_core_n
the deferred-ack table writes zero to its 256 records, one per core cycle,
and the queue manager marks every slot free in the first cycle of the
reset. The replay table needs no clear, because only entries in flight are
ever read.

Each ready output rises a few cycles of its own clock after the release, as
soon as the FIFO directly behind its port is out of reset, with one
exception. After rst_core_n, rxt_event_ready waits for the deferred-ack
table clear. The read side of the event FIFO opens only once the clear has
ended, and the write side, which drives ready, opens two clk_rx edges after
the read side, as it always does. No event is therefore taken while the
table is clearing, and an owed ack taken at the first edge at which ready is
high finds the table clear. PCIe beats do not wait, because the free list is
full and a slot is reserved before the first beat reaches clk_core.

The timing after rst_core_n rises is as follows. The core leaves reset at
clk_core edge 8 or 9 and the clear ends at edge 264 or 265. The FIFO's read
side opens two edges later, at edge 266 or 267, and rxt_event_ready rises at
the fourth clk_rx edge after that, or the fifth if a synchronizer samples
the change one edge late. That is 288 to 292 ns after the release. When
resets that reach one port overlap, ready rises in the latest of their
windows, each counted from its own release. :doc:`interface` gives the ready
table.

Link start and restart
~~~~~~~~~~~~~~~~~~~~~~

After rst_core_n every flit in flight is gone, and the far end's sequence
numbers no longer match ours. The link therefore starts disabled, as
described in :doc:`interface`, section Link start and restart. New flits are
queued but not sent, and far-end acks are ignored and counted in
STALE_ACK_COUNT, so an old ack still on the link can't free a slot. The far
end restarts its receiver, writes SEQ_NEXT and sets CTRL.link_enable, and
the next new flit takes SEQ_NEXT.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ingress write and transmit or replay read on one bank in one cycle
     - the read goes first and the write waits one cycle. A slot is never
       read before its flit is complete, because it is linked to its queue
       only after beat 7 is written.
   * - far-end ack for a slot that is still being read
     - the flit leaves flight at once, but its slot returns to the free list
       only after the last read of it. Slots return in sequence order, so
       acknowledged slots behind it wait for that read too.
   * - two owed acks on one record in back-to-back cycles
     - both are counted in order, the second through the forwarding compare
   * - owed ack and sweep step on one record
     - whichever enters R first is merged first, and the other sees its
       result. No ack is lost or sent twice.
   * - owed ack and sweep step waiting together
     - they take turns
   * - far-end ack and timeout on one replay entry in one cycle
     - the ack is applied first, and the replay resends only the flits still
       in flight after it
   * - far-end ack during a replay
     - applied as usual, and acknowledged flits are skipped by the rest of
       the replay
   * - timeout while a replay runs
     - not checked until the replay ends, by which time every flit in flight
       has a new send time
   * - display credit and a waiting PCIe flit at one decision
     - the display packet goes first
   * - configuration write to a register in use
     - takes effect at the next decision that uses it. A packet already
       chosen keeps the values it was chosen with.
   * - SEQ_NEXT write while the link is enabled
     - ignored
   * - write to a status counter (0x0031 to 0x0035) and an event that the
       counter counts at the edge where the write is loaded
     - in release 1.0 the counters are read-only and the write is ignored.
       From release 1.1 the write clears the counter at the edge where every
       register write is loaded, and the event is counted after the clear,
       so the counter reads 1. The edge at which each counter counts its
       event is given in :doc:`interface`, section Configuration registers.
   * - write to ID or IN_FLIGHT
     - ignored in both releases
   * - configuration read while a response waits
     - the read is discarded and counted in READ_DROP_COUNT. The event FIFO
       keeps moving.
   * - configuration read during rst_tx_n, with a response granted before
       the reset
     - the granted response is lost with the reset, as are granted display
       packets and coalesced acks, and the read is answered after the
       release
   * - timeout after a replay that ended with the ack requester's turn
     - each replay starts with a replayed flit or an ack visit, and the ack
       requester's share in it counts from ACK_QUANTUM as it stands
   * - configuration response and coalesced ack in the ack requester
     - the response goes first
   * - choice between PCIe queues
     - by deficit round robin. The order between queues is otherwise free,
       and flits of one queue keep their order.
   * - reset of one domain while the others carry traffic
     - as in the reset table above

Protocol models
---------------

The link protocol (send, far-end ack, timeout, go-back-N replay and slot
release) and the deferred-ack pipeline are model-checked in Murphi with
``make model``, outside CI. The pipeline model follows the R, M and W stages
above cycle by cycle, with the forwarding compare as its only bypass.
:doc:`protocol_models` gives what each model checks, what it leaves out and
the sizes it runs at, and each counterexample found there becomes a
testbench case.

Verification
------------

The RTL asserts the grant-to-lane bound of 12 core cycles, that flits in
flight plus grants in the pipeline never exceed 128, and that a slot being
read is never on the free list. The self-checking testbench and its runs are
listed against the findings they cover in :doc:`design_review`.

The bench of the counter-clear ECO keeps the twelve items of 1.0, and its
config item runs the counter_clear trial after the config trial
(``+test=config +then=counter_clear``). Between the two, every reset falls
through the bench's reset calls, so that the model follows, and
counter_clear starts as it would from power-on. The trial clears each
status counter at an event from the ports where the timing allows it
(EVENT_DROP_COUNT and STALE_ACK_COUNT) and in mid-traffic, and then writes
clears of FLIT_DROP_COUNT and REPLAY_COUNT in most clk_rx cycles while
drops and replays are frequent.

The RTL runs of that bench which ``tb/bench.mk`` makes (``tb-all`` with the
ECO's design.json, and ``tb-selftest-eco``) also bind a check into
pcie_ingress and config_regs. Wherever a clear of FLIT_DROP_COUNT,
READ_DROP_COUNT or REPLAY_COUNT meets an event of that counter at one
clk_core edge, the counter must read 1 after the edge. The log gives how
often each counter met its clear, and counter_clear fails if
FLIT_DROP_COUNT or REPLAY_COUNT never did. READ_DROP_COUNT must never meet
it, because a discarded read is counted two edges after the decoder takes
it and the decoder takes the clearing write in a cycle of its own. The
check reaches inside the design, which the signoff command's bench may not
do, so it is not a bench file of design.json. It is not part of the
signoff command's bench, mutant, coverage or gate-level runs, and it could
not bind to a flat netlist, which has none of those modules.

The bench of release 1.4 keeps those items. Its reset_each item runs a new
event_ready trial after the reset trial (``+test=reset_each
+then=event_ready``), which releases rst_core_n in 16 clk_rx phases and on
both clk_core edges of a clk_rx cycle. In every trial, overlaps included, a
tracker holds rxt_event_ready to the later of the rst_core_n window
(clk_rx edge 4 or 5 after clk_core edge 266 or 267) and the rst_rx_n window
(clk_rx edge 4 to 7), and after each reset the bench offers an owed ack at
the first edge at which ready is high. The table-clear trial of reset_min
checks that nothing is taken before the clear ends and that two owed acks
for one hop, taken after it, leave in one coalesced ack with the second
one's seq. ``tb-selftest-event`` shows these checks failing on the 1.3 RTL
and on two bad inputs, with ready one clk_rx edge early and late.

The ready windows come from reading the RTL. A simulation without delays has
no synchronizer that samples the release one edge late, so it does not reach
their late edges. In run 18's signoff bench of release 1.5, reset_min raised
pcie_beat_ready at edge 4 or 5 after rst_core_n and 5 after rst_pcie_n,
rxt_event_ready at 5 after rst_rx_n, and disp_pkt_ready at 10 after
rst_core_n and 4 after rst_tx_n. In the twelve items, 306 releases of
rst_core_n, in every clk_rx phase that the bench sets, raised
rxt_event_ready at clk_rx edge 4 after clk_core edge 266, and in 65 more an
rst_rx_n release that came later raised it at edge 4 or 5 of its own window.
In the table-clear trials of reset_min the first event was taken at core
cycle 274 or 275 after the release and the first read, of SEQ_NEXT, was
answered at cycle 301 to 303.

The bench of release 1.5 chains two more trials. tx_flush (after
reset_fifo) takes a configuration read on an idle link, lowers rst_tx_n 0
to 24 core cycles after it, and takes a second read during the reset. The
first response must either wait over the reset, with the second read
discarded and counted, or be lost with the reset, with only the second
read answered, or leave before the reset, and a display packet or a
coalesced ack granted before the reset must never be sent after it.
replay_share (after replay) runs a replay at ACK_QUANTUM 237, then one at
ACK_QUANTUM 2 with a coalesced ack always waiting, at three values of
REPLAY_TIMEOUT, one for each decision phase. The first replayed flit must
reach the PHY within 69 core cycles of the timeout, that is a flit already
on the lane, a display packet with a credit and the ack share, at three
core cycles a word, and the 12-cycle bound, and at most ACK_QUANTUM + 1
ack-requester words may go ahead of it (one decision may be under way when
the timeout fires). Our RTL runs also bind a check that ack_first reads only
a deficit loaded in the same replay. ``tb-selftest-flush`` shows these
checks failing on the 1.4 RTL and on two bad inputs.
