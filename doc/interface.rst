Interface of the PCIe tunnel scheduler
======================================

The block ``pts`` takes PCIe flits from the PCIe adapter, display packets
from the display source and events from the receive transport, and sends
128-bit words to the PHY. This document gives everything that is seen at
the ports, and the control-packet register map. The specification gives the
reasons behind the figures. It describes release 1.5. The register table's
access column notes where releases 1.0 and 1.1 differ, and the release note
gives the two faults of release 1.4 that release 1.5 mends.

Ports
-----

Every port is registered next to its pin. Sizes are in bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - size
     - clock
     - meaning
   * - clk_core
     - in
     - 1
     - \-
     - 937.5 MHz core clock from the transmit PLL
   * - clk_tx
     - in
     - 1
     - \-
     - 312.5 MHz, clk_core divided by three in the PHY; its rising edge
       coincides with every third rising edge of clk_core
   * - clk_pcie
     - in
     - 1
     - \-
     - 500 MHz from the PCIe adapter, asynchronous to clk_core
   * - clk_rx
     - in
     - 1
     - \-
     - 468.75 MHz recovered by the receive transport, asynchronous
   * - rst_core_n, rst_tx_n, rst_pcie_n, rst_rx_n
     - in
     - 1
     - async
     - active-low resets, one per clock domain
   * - phy_tx_data
     - out
     - 128
     - clk_tx
     - link word
   * - phy_tx_header
     - out
     - 32
     - clk_tx
     - tunnel header, valid with phy_tx_first, zero otherwise
   * - phy_tx_first
     - out
     - 1
     - clk_tx
     - first word of a packet
   * - phy_tx_valid
     - out
     - 1
     - clk_tx
     - the word carries a packet; an idle word has every PHY output at 0
   * - rxt_event_data
     - in
     - 64
     - clk_rx
     - event from the receive transport
   * - rxt_event_valid, rxt_event_ready
     - in, out
     - 1, 1
     - clk_rx
     - event handshake
   * - disp_pkt_data
     - in
     - 64
     - clk_core
     - display packet
   * - disp_pkt_valid, disp_pkt_ready
     - in, out
     - 1, 1
     - clk_core
     - display handshake
   * - pcie_beat_data
     - in
     - 256
     - clk_pcie
     - one beat of a 256-byte flit
   * - pcie_beat_queue
     - in
     - 4
     - clk_pcie
     - tunnel queue of the flit
   * - pcie_beat_first
     - in
     - 1
     - clk_pcie
     - first beat of a flit
   * - pcie_beat_valid, pcie_beat_ready
     - in, out
     - 1, 1
     - clk_pcie
     - beat handshake
   * - scan_en, test_mode
     - in
     - 1, 1
     - \-
     - scan shift enable and test mode, both 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - \-
     - scan chain ends; scan_out is 0 in functional mode until the chains
       are stitched

A transfer on a valid/ready port happens at a rising clock edge where both
valid and ready are 1. The sender holds its data stable while valid is 1 and
ready is 0. Ready may change in any cycle and does not depend on valid in the
same cycle.

PCIe ingress
------------

A flit is 8 beats. Beat 0 has pcie_beat_first = 1 and beats 1 to 7 have it
at 0. pcie_beat_queue is taken from beat 0 and must be repeated on beats 1
to 7. Bytes 32b to 32b+31 of the flit are beat b, byte 0 in bits 7:0.

A flit is malformed, and is dropped whole, when

* a beat with pcie_beat_first = 0 arrives with no flit open (the beat is
  dropped),
* a beat with pcie_beat_first = 1 arrives while a flit is open (the open flit
  is dropped and the new beat starts a flit), or
* beats 1 to 7 carry a queue other than beat 0's.

Each dropped flit or lone beat adds one to FLIT_DROP_COUNT. A flit whose
queue changes at beat k is dropped at that beat, and its beats k+1 to 7 are
lone beats: a bad queue on beat 3 adds 5 in all. A flit that is
not dropped is queued on its tunnel queue and sent exactly once on the link,
then resent only by replay. Flits of one queue leave in the order in which
they arrived.

pcie_beat_ready is a register in clk_pcie. It is 1 at full rate while the
buffer has room: a burst of up to 64 flits into an empty buffer is taken at
one beat per clk_pcie cycle.

Receive-transport events
------------------------

Each event is one 64-bit word. Bits 63:60 give its kind.

.. list-table::
   :header-rows: 1

   * - kind
     - bits 63:60
     - fields
   * - far-end ack
     - 0x1
     - seq in 11:0
   * - owed ack
     - 0x2
     - hop in 47:40, seq in 15:0
   * - configuration write
     - 0x3
     - address in 47:32, data in 31:0
   * - configuration read
     - 0x4
     - address in 47:32, tag in 23:16
   * - malformed
     - any other
     - dropped, EVENT_DROP_COUNT + 1

Unused bits are ignored.

A far-end ack is cumulative. ``seq = a`` acknowledges every flit in flight
from the oldest unacknowledged one through sequence number a (modulo 4096).
An ack whose seq is not among the flits in flight, or that arrives while
CTRL.link_enable is 0, is ignored and adds one to STALE_ACK_COUNT.

An owed ack says that the far end sent a forward flit with sequence number
seq on hop ``hop``, and that the block owes it an acknowledgment. Owed acks
of one hop are coalesced by the window sweep, which visits one hop per step.
Its timer runs freely, and a step falls due every SWEEP_INTERVAL core
cycles. A step that falls due while an earlier one still waits is dropped.
A window is one pass of the sweep over the 256 hops, and within it the block
sends at most one coalesced ack for each hop, carrying the seq of the last
owed ack that it took for that hop and the number of owed acks that it
covers. Every owed ack is covered by exactly one coalesced ack. Two owed
acks on one hop in back-to-back cycles are both counted, in order. The count
saturates at 0xFFFF. Owed acks are taken at most once every two core cycles,
so the count is exact while SWEEP_INTERVAL is at most 511 and no sweep step
waits for room in the coalesced-ack FIFO.

rxt_event_ready is a register in clk_rx. Events are taken at full clk_rx rate
while the event FIFO has room; the decoder never waits on a configuration
read, so the event FIFO always drains.

Display packets
---------------

Each display packet is one 64-bit word, sent on the link as one packet word.
Packets leave in the order in which they arrived. disp_pkt_ready is a
register in clk_core.

PHY words
---------

The block sends one word in every clk_tx cycle. A word with
phy_tx_valid = 0 is idle, and its data, header and first are 0. A packet
starts with a word that has phy_tx_first = 1 and the tunnel header on
phy_tx_header.

.. list-table:: Tunnel header
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - type: 0x1 PCIe flit, 0x2 display, 0x3 coalesced ack,
       0x4 configuration response
   * - 27:24
     - tunnel queue (PCIe flit), else 0
   * - 23:12
     - sequence number (PCIe flit), else 0
   * - 11
     - 1 for a replayed PCIe flit, else 0
   * - 10:5
     - 0
   * - 4:0
     - packet length in words less one (15 for a PCIe flit, else 0)

.. list-table:: Packet words
   :header-rows: 1

   * - type
     - words
     - data
   * - PCIe flit
     - 16
     - word w carries flit bytes 16w to 16w+15, byte 16w in bits 7:0
   * - display
     - 1
     - the display packet in bits 63:0, every other bit 0
   * - coalesced ack
     - 1
     - hop in 7:0, count in 23:8 (saturating at 0xFFFF), seq in 47:32,
       every other bit 0
   * - configuration response
     - 1
     - data in 31:0, address in 47:32, tag in 55:48, every other bit 0

Sequence numbers are 12 bits. The first flit after the link is enabled takes
SEQ_NEXT, and each new flit takes the next number modulo 4096. Setting
CTRL.link_enable again without a SEQ_NEXT write continues the numbering. At
most 128 flits are in flight (sent and not acknowledged).

Scheduling
----------

Packets are chosen one at a time, with a decision at every link word
boundary that does not fall inside a PCIe flit, idle words included. The
64-entry calendar (CALENDAR_LO and CALENDAR_HI, entry e in bit e mod 32)
advances one entry per link word; each entry whose bit is 1 grants a display
credit, up to 16 credits. The calendar stands still, and no credit builds,
while rst_tx_n is low. A decision that finds credits but no display packet
waiting drops all credits, so credits are dropped on an idle link too. At
each decision a waiting display packet with a credit is sent first.

Otherwise deficit round robin chooses among the 16 PCIe queues that hold a
complete flit and the ack requester, which holds the coalesced acks and the
configuration response. Each requester's quantum is in link words
(QUEUE_QUANTUM, ACK_QUANTUM); a PCIe flit costs 16 and every other packet 1.
Within the ack requester a configuration response goes first. A PCIe queue is
eligible only while CTRL.link_enable is 1 and fewer than 128 flits are in
flight, granted, or acknowledged with their slots not yet back on the free
list, and not while a SEQ_NEXT write is being applied.

A flit is resent by go-back-N. When the oldest flit in flight has waited
REPLAY_TIMEOUT core cycles since it was last sent, the block resends every
flit in flight in sequence order, with the replay bit set and the same
sequence numbers. The PCIe queues are held meanwhile and the ack requester
keeps its share. A far-end ack that arrives during a replay acknowledges as
usual, and acknowledged flits are not resent. No replay starts while
CTRL.link_enable is 0, and a replay already under way runs to its end.

From the decision to the first word of a packet at the PHY register is at
most 12 clk_core cycles.

Configuration registers
-----------------------

Registers are 32 bits wide and word addressed. A read of an unmapped address
returns 0, and a write to it or to a read-only register is ignored. A read
response is sent once per read. Only one read can be outstanding: a read that
arrives while a response is still waiting to be sent is discarded and adds
one to READ_DROP_COUNT.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ID
     - RO
     - 0x50545301
     - block identifier
   * - 0x0001
     - CTRL
     - RW
     - 0
     - bit 0 link_enable
   * - 0x0002
     - SEQ_NEXT
     - RW
     - 0
     - 11:0, sequence number of the next new flit; written only while
       link_enable is 0, ignored otherwise. A read returns the sequence
       number of the next new flit, which is the value written until a new
       flit takes it.
   * - 0x0003
     - REPLAY_TIMEOUT
     - RW
     - 0x1000
     - 23:0, core cycles
   * - 0x0004
     - SWEEP_INTERVAL
     - RW
     - 4
     - 15:0, a sweep step falls due every SWEEP_INTERVAL core cycles
       (minimum 1)
   * - 0x0005
     - ACK_QUANTUM
     - RW
     - 4
     - 7:0, words; 0 is not allowed
   * - 0x0010 to 0x001F
     - QUEUE_QUANTUM[q]
     - RW
     - 16
     - 7:0, words, for queue q (minimum 16)
   * - 0x0020
     - CALENDAR_LO
     - RW
     - 0x01010101
     - calendar entries 0 to 31
   * - 0x0021
     - CALENDAR_HI
     - RW
     - 0x01010101
     - calendar entries 32 to 63
   * - 0x0030
     - IN_FLIGHT
     - RO
     - 0
     - 7:0, flits in flight
   * - 0x0031
     - FLIT_DROP_COUNT
     - RO in 1.0, write clears from 1.1
     - 0
     - 15:0, malformed flits and beats dropped
   * - 0x0032
     - EVENT_DROP_COUNT
     - RO in 1.0, write clears from 1.1
     - 0
     - 15:0, malformed events dropped
   * - 0x0033
     - READ_DROP_COUNT
     - RO in 1.0, write clears from 1.1
     - 0
     - 15:0, configuration reads discarded
   * - 0x0034
     - REPLAY_COUNT
     - RO in 1.0, write clears from 1.1
     - 0
     - 15:0, timeouts that started a go-back-N replay, including one whose
       flits are all acknowledged before the first of them is resent
   * - 0x0035
     - STALE_ACK_COUNT
     - RO in 1.0, write clears from 1.1
     - 0
     - 15:0, far-end acks ignored

Counters saturate. Bits outside a register's field are ignored on write and
read as 0. A value written below a register's minimum acts as the minimum,
and a read of a RW register other than SEQ_NEXT returns its field as
written. A write takes effect at the next decision that uses the register;
a packet already chosen keeps the values it was chosen with.

The five status counters (0x0031 to 0x0035) are 0 after rst_core_n, count
up by one and stop at 0xFFFF. In release 1.0 they are read-only, and only
rst_core_n clears them. From release 1.1 a configuration write of any value
to one of them clears that counter, and the data is not used. ID and
IN_FLIGHT stay read-only, and writes to them are still ignored. Reset
values, saturation and reads are the same in every release.

A clear takes effect at the clk_core edge at which every other register
write is loaded. If we call edge 0 the edge at which the event decoder takes
the configuration write from the event FIFO, that is edge 2. An event that
the counter counts at edge 2 is counted after the clear, so the counter
reads 1 after that edge (0 if there is none), and no event is lost to the
clear itself. Events counted at edge 1 or before are cleared, and those from
edge 3 on add to the new count. A read taken after the write sees the clear.

.. list-table:: Edge at which each counter counts its event
   :header-rows: 1

   * - counter
     - event
     - counted at
   * - FLIT_DROP_COUNT
     - flit or lone beat dropped by the flit checker
     - the edge of the drop, which has no fixed relation to the event FIFO
   * - EVENT_DROP_COUNT
     - malformed event taken from the event FIFO at edge k
     - edge k
   * - READ_DROP_COUNT
     - configuration read taken at edge k and discarded
     - edge k + 2
   * - REPLAY_COUNT
     - go-back-N replay started
     - the edge at which the replay starts, with no fixed relation to the
       event FIFO
   * - STALE_ACK_COUNT
     - far-end ack taken at edge k and ignored
     - edge k + 3

A clear therefore splits the discarded reads exactly at the write in the
order of the event FIFO. Two other cases depart from that order. Both need
events taken in consecutive core cycles, as when the FIFO drains after an
owed ack has held it. A malformed event taken at edge 1, right behind the
write, is counted before the clear and is not in the new count. A far-end
ack taken at edge -1, right ahead of the write, is counted after the clear,
so STALE_ACK_COUNT reads 1 if that ack was ignored.

Link start and restart
----------------------

After rst_core_n the link is disabled: new PCIe flits are queued but not
sent, and far-end acks are ignored. The far end restarts its receiver, waits
until no flit sent before the reset can still arrive, writes SEQ_NEXT with
the sequence number it expects, and then sets CTRL.link_enable. Without the
wait, a late flit from before the reset would be taken under a number that
the block gives again to a new flit. Display packets, coalesced acks and configuration responses
are sent while the link is disabled.

Resets
------

Each reset pin asserts asynchronously and must stay low for at least 64 ns
with every clock running. A clock may stop while its reset is low, and the
64 ns then count from the time every clock runs again. No port accepts a transfer while the logic behind
it is in reset. The ready output falls within three cycles of its own clock
after the reset pin falls, before any logic behind it clears. Ready falls from
a register that is clocked in the port's own clock, because a ready that
fell asynchronously would reach the neighbouring block at any time in its
clock cycle. A transfer taken in those first cycles is taken before the
logic clears, and is then lost with whatever else the reset clears (the
FIFO behind the port, and with rst_core_n the queues and tables). For
example, after rst_core_n falls at most three PCIe beats and three events
can still be taken, and the beats that the adapter sends after the reset to
complete a flit cut this way are lone beats.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what keeps running
   * - rst_pcie_n
     - PCIe port and ingress FIFO; beats in the FIFO and a partial flit are
       lost, and a partial flit already open in clk_core adds one to
       FLIT_DROP_COUNT
     - flits already queued are sent
   * - rst_rx_n
     - receive port and event FIFO; events in the FIFO are lost
     - everything else
   * - rst_tx_n
     - PHY registers; the core stops choosing packets and holds
       disp_pkt_ready at 0; packets already chosen and not fully sent are
       dropped, and sending starts again at a packet boundary
     - queues keep filling; a dropped PCIe flit stays in flight and is
       replayed on timeout; a dropped display packet, coalesced ack or
       configuration response is lost
   * - rst_core_n
     - everything in clk_core, with the link disabled as above; all three
       ready outputs fall; a packet cut on the PHY is left short and idle
       words follow
     - nothing in clk_core

A coalesced ack or configuration response lost to a reset is the only case in
which an owed ack is not covered or a read gets no response.

Ready after a reset
~~~~~~~~~~~~~~~~~~~

After the release, ready rises as soon as the FIFO directly behind the port
is out of reset. The one exception is rxt_event_ready after rst_core_n,
which waits until the deferred-ack table clear has ended, so that no event
is taken while the table is clearing.

The table gives, for each port and each reset released alone, the rising
edge of the port's own clock at which ready rises. Edge 1 is the first
rising edge after the reset pin rises, and ready is 1 from that edge on.
Each range allows for synchronizers that sample the release one edge late.
The FIFO ports have two of them in series, one in clk_core and one in the
port's own clock, and the display port has one. A reset that is not listed
against a port does not reach it, so rst_tx_n and rst_rx_n leave
pcie_beat_ready as it is, rst_tx_n and rst_pcie_n leave rxt_event_ready, and
rst_pcie_n and rst_rx_n leave disp_pkt_ready. When resets that reach one
port overlap, ready rises in the latest of their windows, each counted from
its own release. For example, rst_rx_n released during the deferred-ack
table clear that follows rst_core_n leaves rxt_event_ready low until the
clear has ended.

.. list-table::
   :header-rows: 1

   * - port
     - reset released
     - ready rises at
     - a transfer taken before the logic behind the port has cleared
   * - pcie_beat_ready
     - rst_pcie_n
     - clk_pcie edge 4 to 7
     - waits for nothing, because the ingress FIFO is the only logic that
       clears
   * - pcie_beat_ready
     - rst_core_n
     - clk_pcie edge 4 to 7
     - waits for nothing in practice. The core leaves reset at clk_core
       edge 8 or 9 with the free list full and reserves a slot one edge
       later, which is before the first beat can reach the clk_core side of
       the FIFO. A beat that came earlier would wait at the FIFO head.
   * - rxt_event_ready
     - rst_rx_n
     - clk_rx edge 4 to 7
     - waits for nothing, because the event FIFO is the only logic that
       clears
   * - rxt_event_ready
     - rst_core_n
     - clk_rx edge 4 or 5 after clk_core edge 266 or 267
     - none is taken before the clear ends. The clear ends at clk_core edge
       264 or 265 (8 or 9 edges of core reset, then 256 records at one a
       cycle), and the event FIFO's read side opens two clk_core edges
       later.
   * - disp_pkt_ready
     - rst_core_n
     - clk_core edge 10 or 11
     - waits for nothing, because the display FIFO leaves reset two edges
       before ready rises
   * - disp_pkt_ready
     - rst_tx_n
     - clk_core edge 4 or 5 if the display FIFO has room, else once a packet
       has left it
     - packets already in the display FIFO are kept, and they and the new
       ones wait for the scheduler to grant again after the release

After rst_core_n, rxt_event_ready rises 288 to 292 ns after the release
(clk_core edge 266 or 267, then four or five clk_rx edges), and an owed ack
taken at the first edge at which it is high goes to a clear table and is
applied in order with the events that follow it. Events offered before then
simply wait at the port. For example, take an owed ack for hop 150 offered
from the first clk_rx cycle after the release, followed by a write of
SEQ_NEXT and a second owed ack for hop 150. None is taken until ready rises
after the clear, all three are then taken in order, and both owed acks
leave in one coalesced ack with a count of 2 when the sweep reaches the
hop.
