Units and their connections
===========================

This page fixes the module and instance names of the RTL and the signals
between units, so that units can be written side by side. Everything in
clk_core unless noted. Widths use SLOT_BITS = 8 (up to 160 slots at
BANK_COUNT 5).

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance in pts
     - module
     - contents
   * - u_pcie_ingress
     - pcie_ingress
     - port registers (clk_pcie), 8 x 261-bit asynchronous FIFO, flit
       checker
   * - u_rx_events
     - rx_events
     - port registers (clk_rx), 8 x 64-bit asynchronous FIFO, event decoder
   * - u_display_in
     - display_in
     - port register, 4-entry FIFO
   * - u_queue_buffer
     - queue_buffer
     - bank arbiter, ``gen_column[k].u_column`` (bank_column, k = 0 to 3),
       each with ``gen_bank[b].u_ram.u_macro`` (fakeram_256x64 through
       sram_256x64)
   * - u_queue_manager
     - queue_manager
     - free list, 16 linked lists, slot allocation
   * - u_replay
     - replay
     - ``u_table.u_macro`` (fakeram7_128x64 through sram_128x64), sequence
       numbers, timeout, go-back-N stream
   * - u_ack_unit
     - ack_unit
     - far-end ack processing, slot release
   * - u_deferred_ack
     - deferred_ack
     - ``u_table_lo.u_macro`` and ``u_table_hi.u_macro`` (fakeram7_256x32
       through sram_256x32), read-merge-write, sweep, coalesced-ack FIFO
   * - u_scheduler
     - scheduler
     - calendar, display credits, deficit round robin
   * - u_framer
     - framer
     - headers, 256-to-128 split, word FIFO, holding register
   * - u_tx_stage
     - tx_stage
     - PHY port registers and phase toggle (clk_tx)
   * - u_config
     - config_regs
     - registers, read responses
   * - u_core_reset, u_tx_reset, ...
     - reset_sync
     - reset synchronizers

Library wrappers: ``sync_2ff`` (two-stage synchronizer), ``reset_sync``,
``clock_gate`` (ICGx1 with its test enable on scan_en), ``async_fifo``,
``sram_256x64``, ``sram_256x32``, ``sram_128x64``. Behavioural models of the
three macros are in models/.

Ingress to queue manager
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ing_valid, ing_ready
     - pcie_ingress, queue_manager
     - beat handshake
   * - ing_data[255:0], ing_queue[3:0], ing_beat[2:0]
     - pcie_ingress
     - beat, its queue and its index in the flit
   * - ing_abort
     - pcie_ingress
     - with ing_valid: no data; the open flit is cancelled and its slot freed

The queue manager allocates a slot on beat 0, writes beat b to line
8 * slot + b, and links the slot to its queue after beat 7.

Queue manager, queue buffer and framer
--------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - buf_wr_valid, buf_wr_ready, buf_wr_slot, buf_wr_beat, buf_wr_data
     - queue_manager
     - beat write into the buffer
   * - buf_wr_block[4:0], buf_wr_residue[2:0]
     - queue_manager
     - the slot split as BANK_COUNT x block + residue, registered where the
       slot is taken, so the write path needs no division
   * - qm_flit_ready[15:0]
     - queue_manager
     - queue q holds a complete flit not yet granted
   * - qm_head_slot[16][SLOT_BITS]
     - queue_manager
     - head slot of each queue
   * - sched_pop_valid, sched_pop_queue[3:0]
     - scheduler
     - the head flit of the queue was granted; the queue advances
   * - rd_req_valid, rd_req_slot, rd_req_beat[2:0]
     - framer
     - beat read; always accepted, reads have priority over writes
   * - rd_data_valid, rd_data[255:0]
     - queue_buffer
     - read data, exactly READ_LATENCY cycles after the request
   * - free_valid, free_slot
     - ack_unit
     - the slot returns to the free list

READ_LATENCY is 4. A request presented in cycle t is registered by the bank
arbiter at the end of t, the column address register loads at the end of
t+1, the SRAM takes the address at the end of t+2, the column read capture
register loads at the end of t+3, and rd_data is valid throughout cycle t+4.
A write waits while its bank is being read. buf_wr_ready depends only on
registers.

Receive events
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ev_ack_valid, ev_ack_seq[11:0]
     - rx_events
     - far-end ack, always taken
   * - ev_owed_valid, ev_owed_ready, ev_owed_hop[7:0], ev_owed_seq[15:0]
     - rx_events, deferred_ack
     - owed ack
   * - ev_cfg_wr_valid, ev_cfg_rd_valid, ev_cfg_addr[15:0],
       ev_cfg_data[31:0], ev_cfg_tag[7:0]
     - rx_events
     - configuration write or read, always taken
   * - stat_event_drop[15:0], stat_flit_drop[15:0]
     - rx_events, pcie_ingress
     - saturating counters for the status registers
   * - clear_event_drop, clear_flit_drop
     - config_regs
     - release 1.1 only: a write to EVENT_DROP_COUNT or FLIT_DROP_COUNT,
       decoded from the configuration event register, clears the counter

Only ev_owed_ready can hold the event FIFO.

Deferred acks, display and configuration
----------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - cack_valid, cack_ready, cack_word[63:0]
     - deferred_ack, scheduler
     - coalesced-ack FIFO head, popped on its grant
   * - disp_valid, disp_ready, disp_data[63:0]
     - display_in, scheduler
     - display FIFO head, popped on its grant
   * - cfg_sweep_interval[15:0]
     - config_regs
     - to deferred_ack
   * - tx_reset_active
     - pts
     - rst_tx_n synchronized into clk_core; display_in holds
       disp_pkt_ready at 0 while it is 1

Link control
------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - slot_tick
     - framer, scheduler
     - the core cycle after a clk_tx edge, from the tx_toggle sample
   * - sched_grant_{flit,replay,display,cack,response}, sched_grant_queue
     - scheduler, framer and replay
     - one-cycle grant pulses
   * - seq_next, replay_{slot,queue,seq}, replay_ready, replay_entry_valid,
       replay_active, flit_window_open, replay_start
     - replay, scheduler, framer, ack_unit, config_regs
     - sequence numbers, the replay stream and the in-flight window
   * - seq_oldest, release_seq, release_rebase, in_flight, stale_ack
     - ack_unit, replay and config_regs
     - acknowledged range and counts
   * - release_read_{valid,index,accept,done,slot}
     - ack_unit, replay
     - slot lookups on the replay table port, at lowest priority
   * - read_busy, read_slot
     - framer, ack_unit
     - the slot that the framer is reading
   * - hold_{data,header,first,valid}, tx_toggle
     - framer, tx_stage
     - holding register and phase toggle across clk_core and clk_tx
   * - link_enable, seq_load_{valid,value}, replay_timeout, ack_quantum,
       queue_quantum, calendar, cfg_resp_{valid,word,pop}
     - config_regs, other units
     - register values and the configuration response

The holding register has one entry. Grants are taken only in the core cycle
that starts at a clk_tx edge and the pipeline has a fixed length, so the
register is always loaded one core cycle before a clk_tx edge and never in a
cycle in which the tx registers capture it.

Grant-to-lane pipeline
----------------------

Cycle 0 grant, 1 descriptor lookup (head slot or replay entry), 2 read
request, 3 arbiter register, 4 column address register and SRAM access,
5 column read capture, 6 rd_data, 7 beat register and holding register,
and the clk_tx port register at the clk_tx edge that starts cycle 9. The
latency is therefore 9 core cycles for every packet, and the framer asserts
the 12-cycle bound on every packet.
