// PCIe tunnel scheduler, one USB4 port's 40 Gb/s return direction
module pts #(
  parameter int BANK_COUNT = 5
) (
  input  logic         clk_core,
  input  logic         clk_tx,
  input  logic         clk_pcie,
  input  logic         clk_rx,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,
  input  logic         rst_pcie_n,
  input  logic         rst_rx_n,

  // PHY
  output logic [127:0] phy_tx_data,
  output logic [31:0]  phy_tx_header,
  output logic         phy_tx_first,
  output logic         phy_tx_valid,

  // receive transport
  input  logic [63:0]  rxt_event_data,
  input  logic         rxt_event_valid,
  output logic         rxt_event_ready,

  // display
  input  logic [63:0]  disp_pkt_data,
  input  logic         disp_pkt_valid,
  output logic         disp_pkt_ready,

  // PCIe adapter
  input  logic [255:0] pcie_beat_data,
  input  logic [3:0]   pcie_beat_queue,
  input  logic         pcie_beat_first,
  input  logic         pcie_beat_valid,
  output logic         pcie_beat_ready,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SLOT_BITS = 8;

  // Resets
  // The core reset asserts eight core cycles after the pin (7.5 ns), which is
  // after every port ready register has fallen in its own clock (at most
  // 6.4 ns). tx_reset_active is rst_tx_n synchronized into clk_core.
  logic rst_n;
  logic tx_rst_n;
  logic tx_reset_core_n;
  logic tx_reset_active;

  reset_delay #(
    .STAGES (8)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_n)
  );

  reset_sync u_tx_reset (
    .clk       (clk_tx),
    .rst_in_n  (rst_tx_n),
    .rst_out_n (tx_rst_n)
  );

  reset_delay #(
    .STAGES (2)
  ) u_tx_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_tx_n),
    .rst_out_n (tx_reset_core_n)
  );

  assign tx_reset_active = !tx_reset_core_n;

  // The scheduler and framer take the tx reset from one register, so that
  // both act on it at the same edge.
  logic tx_flush;

  always_ff @(posedge clk_core) begin
    tx_flush <= tx_reset_active;
  end

  // Scan chains are stitched after placement
  logic unused_test_inputs;

  assign unused_test_inputs = ^{scan_in, test_mode};
  assign scan_out = '0;

  // PCIe ingress and queues
  logic                 ing_valid;
  logic                 ing_ready;
  logic [255:0]         ing_data;
  logic [3:0]           ing_queue;
  logic [2:0]           ing_beat;
  logic                 ing_abort;
  logic [15:0]          stat_flit_drop;
  logic                 buf_wr_valid;
  logic                 buf_wr_ready;
  logic [SLOT_BITS-1:0] buf_wr_slot;
  logic [4:0]           buf_wr_block;
  logic [2:0]           buf_wr_residue;
  logic [2:0]           buf_wr_beat;
  logic [255:0]         buf_wr_data;
  logic [15:0]          qm_flit_ready;
  logic [SLOT_BITS-1:0] qm_head_slot [16];
  logic                 sched_pop_valid;
  logic [3:0]           sched_pop_queue;
  logic                 rd_req_valid;
  logic [SLOT_BITS-1:0] rd_req_slot;
  logic [2:0]           rd_req_beat;
  logic                 rd_data_valid;
  logic [255:0]         rd_data;
  logic                 free_valid;
  logic [SLOT_BITS-1:0] free_slot;

  pcie_ingress u_pcie_ingress (
    .clk_pcie        (clk_pcie),
    .clk_core        (clk_core),
    .rst_pcie_n      (rst_pcie_n),
    .rst_core_n      (rst_core_n),
    .rst_n           (rst_n),
    .pcie_beat_data  (pcie_beat_data),
    .pcie_beat_queue (pcie_beat_queue),
    .pcie_beat_first (pcie_beat_first),
    .pcie_beat_valid (pcie_beat_valid),
    .pcie_beat_ready (pcie_beat_ready),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_queue       (ing_queue),
    .ing_beat        (ing_beat),
    .ing_abort       (ing_abort),
    .stat_flit_drop  (stat_flit_drop)
  );

  queue_manager #(
    .BANK_COUNT (BANK_COUNT),
    .SLOT_BITS  (SLOT_BITS)
  ) u_queue_manager (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .ing_queue       (ing_queue),
    .ing_beat        (ing_beat),
    .ing_abort       (ing_abort),
    .buf_wr_valid    (buf_wr_valid),
    .buf_wr_ready    (buf_wr_ready),
    .buf_wr_slot     (buf_wr_slot),
    .buf_wr_block    (buf_wr_block),
    .buf_wr_residue  (buf_wr_residue),
    .buf_wr_beat     (buf_wr_beat),
    .buf_wr_data     (buf_wr_data),
    .qm_flit_ready   (qm_flit_ready),
    .qm_head_slot    (qm_head_slot),
    .sched_pop_valid (sched_pop_valid),
    .sched_pop_queue (sched_pop_queue),
    .free_valid      (free_valid),
    .free_slot       (free_slot)
  );

  queue_buffer #(
    .BANK_COUNT (BANK_COUNT),
    .SLOT_BITS  (SLOT_BITS)
  ) u_queue_buffer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .rd_req_valid  (rd_req_valid),
    .rd_req_slot   (rd_req_slot),
    .rd_req_beat   (rd_req_beat),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .buf_wr_valid  (buf_wr_valid),
    .buf_wr_ready  (buf_wr_ready),
    .buf_wr_slot   (buf_wr_slot),
    .buf_wr_block  (buf_wr_block),
    .buf_wr_residue(buf_wr_residue),
    .buf_wr_beat   (buf_wr_beat),
    .buf_wr_data   (buf_wr_data)
  );

  // Receive events
  logic        ev_ack_valid;
  logic [11:0] ev_ack_seq;
  logic        ev_owed_valid;
  logic        ev_owed_ready;
  logic [7:0]  ev_owed_hop;
  logic [15:0] ev_owed_seq;
  logic        ev_cfg_wr_valid;
  logic        ev_cfg_rd_valid;
  logic [15:0] ev_cfg_addr;
  logic [31:0] ev_cfg_data;
  logic [7:0]  ev_cfg_tag;
  logic [15:0] stat_event_drop;

  rx_events u_rx_events (
    .clk_rx          (clk_rx),
    .clk_core        (clk_core),
    .rst_rx_n        (rst_rx_n),
    .rst_core_n      (rst_core_n),
    .rst_n           (rst_n),
    .rxt_event_data  (rxt_event_data),
    .rxt_event_valid (rxt_event_valid),
    .rxt_event_ready (rxt_event_ready),
    .ev_ack_valid    (ev_ack_valid),
    .ev_ack_seq      (ev_ack_seq),
    .ev_owed_valid   (ev_owed_valid),
    .ev_owed_ready   (ev_owed_ready),
    .ev_owed_hop     (ev_owed_hop),
    .ev_owed_seq     (ev_owed_seq),
    .ev_cfg_wr_valid (ev_cfg_wr_valid),
    .ev_cfg_rd_valid (ev_cfg_rd_valid),
    .ev_cfg_addr     (ev_cfg_addr),
    .ev_cfg_data     (ev_cfg_data),
    .ev_cfg_tag      (ev_cfg_tag),
    .stat_event_drop (stat_event_drop)
  );

  // Configuration
  logic        link_enable;
  logic        seq_load_valid;
  logic [11:0] seq_load_value;
  logic [23:0] replay_timeout;
  logic [15:0] cfg_sweep_interval;
  logic [7:0]  ack_quantum;
  logic [7:0]  queue_quantum [16];
  logic [63:0] calendar;
  logic        cfg_resp_valid;
  logic [63:0] cfg_resp_word;
  logic        cfg_resp_pop;
  logic [7:0]  in_flight;
  logic [11:0] seq_next;
  logic        replay_start;
  logic        stale_ack;

  config_regs u_config (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ev_cfg_wr_valid    (ev_cfg_wr_valid),
    .ev_cfg_rd_valid    (ev_cfg_rd_valid),
    .ev_cfg_addr        (ev_cfg_addr),
    .ev_cfg_data        (ev_cfg_data),
    .ev_cfg_tag         (ev_cfg_tag),
    .in_flight          (in_flight),
    .seq_next           (seq_next),
    .stat_flit_drop     (stat_flit_drop),
    .stat_event_drop    (stat_event_drop),
    .replay_start       (replay_start),
    .stale_ack          (stale_ack),
    .link_enable        (link_enable),
    .seq_load_valid     (seq_load_valid),
    .seq_load_value     (seq_load_value),
    .replay_timeout     (replay_timeout),
    .cfg_sweep_interval (cfg_sweep_interval),
    .ack_quantum        (ack_quantum),
    .queue_quantum      (queue_quantum),
    .calendar           (calendar),
    .cfg_resp_valid     (cfg_resp_valid),
    .cfg_resp_word      (cfg_resp_word),
    .cfg_resp_pop       (cfg_resp_pop)
  );

  // Display and coalesced acks
  logic        disp_valid;
  logic        disp_ready;
  logic [63:0] disp_data;
  logic        cack_valid;
  logic        cack_ready;
  logic [63:0] cack_word;

  display_in u_display_in (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_n           (rst_n),
    .tx_reset_active (tx_reset_active),
    .disp_pkt_data   (disp_pkt_data),
    .disp_pkt_valid  (disp_pkt_valid),
    .disp_pkt_ready  (disp_pkt_ready),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_data       (disp_data)
  );

  deferred_ack u_deferred_ack (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .ev_owed_valid      (ev_owed_valid),
    .ev_owed_ready      (ev_owed_ready),
    .ev_owed_hop        (ev_owed_hop),
    .ev_owed_seq        (ev_owed_seq),
    .cfg_sweep_interval (cfg_sweep_interval),
    .cack_valid         (cack_valid),
    .cack_ready         (cack_ready),
    .cack_word          (cack_word)
  );

  // Link control
  logic                 slot_tick;
  logic                 flit_window_open;
  logic                 replay_active;
  logic                 replay_ready;
  logic                 replay_entry_valid;
  logic [SLOT_BITS-1:0] replay_slot;
  logic [3:0]           replay_queue;
  logic [11:0]          replay_seq;
  logic                 grant_flit;
  logic                 grant_replay;
  logic                 grant_display;
  logic                 grant_cack;
  logic                 grant_response;
  logic [3:0]           grant_queue;
  logic                 read_busy;
  logic [SLOT_BITS-1:0] read_slot;
  logic [11:0]          seq_oldest;
  logic [11:0]          release_seq;
  logic                 release_rebase;
  logic                 release_read_valid;
  logic [6:0]           release_read_index;
  logic                 release_read_accept;
  logic                 release_read_done;
  logic [SLOT_BITS-1:0] release_read_slot;

  scheduler u_scheduler (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .tx_flush             (tx_flush),
    .slot_tick            (slot_tick),
    .link_enable          (link_enable),
    .calendar             (calendar),
    .ack_quantum          (ack_quantum),
    .queue_quantum        (queue_quantum),
    .qm_flit_ready        (qm_flit_ready),
    .flit_window_open     (flit_window_open),
    .replay_active        (replay_active),
    .replay_ready         (replay_ready),
    .disp_valid           (disp_valid),
    .cack_valid           (cack_valid),
    .cfg_resp_valid       (cfg_resp_valid),
    .disp_ready           (disp_ready),
    .cack_ready           (cack_ready),
    .cfg_resp_pop         (cfg_resp_pop),
    .sched_pop_valid      (sched_pop_valid),
    .sched_pop_queue      (sched_pop_queue),
    .sched_grant_flit     (grant_flit),
    .sched_grant_replay   (grant_replay),
    .sched_grant_display  (grant_display),
    .sched_grant_cack     (grant_cack),
    .sched_grant_response (grant_response),
    .sched_grant_queue    (grant_queue)
  );

  replay #(
    .SLOT_BITS (SLOT_BITS)
  ) u_replay (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .link_enable         (link_enable),
    .replay_timeout      (replay_timeout),
    .seq_load_valid      (seq_load_valid),
    .seq_load_value      (seq_load_value),
    .grant_flit          (grant_flit),
    .grant_replay        (grant_replay),
    .grant_queue         (grant_queue),
    .read_slot           (read_slot),
    .seq_oldest          (seq_oldest),
    .release_seq         (release_seq),
    .release_rebase      (release_rebase),
    .release_read_valid  (release_read_valid),
    .release_read_index  (release_read_index),
    .release_read_accept (release_read_accept),
    .release_read_done   (release_read_done),
    .release_read_slot   (release_read_slot),
    .seq_next            (seq_next),
    .flit_window_open    (flit_window_open),
    .replay_active       (replay_active),
    .replay_ready        (replay_ready),
    .replay_entry_valid  (replay_entry_valid),
    .replay_slot         (replay_slot),
    .replay_queue        (replay_queue),
    .replay_seq          (replay_seq),
    .replay_start        (replay_start)
  );

  ack_unit #(
    .SLOT_BITS (SLOT_BITS)
  ) u_ack_unit (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .link_enable         (link_enable),
    .ev_ack_valid        (ev_ack_valid),
    .ev_ack_seq          (ev_ack_seq),
    .seq_next            (seq_next),
    .seq_load_valid      (seq_load_valid),
    .seq_load_value      (seq_load_value),
    .seq_oldest          (seq_oldest),
    .release_seq         (release_seq),
    .release_rebase      (release_rebase),
    .in_flight           (in_flight),
    .stale_ack           (stale_ack),
    .release_read_valid  (release_read_valid),
    .release_read_index  (release_read_index),
    .release_read_accept (release_read_accept),
    .release_read_done   (release_read_done),
    .release_read_slot   (release_read_slot),
    .read_busy           (read_busy),
    .read_slot           (read_slot),
    .replay_entry_valid  (replay_entry_valid),
    .replay_slot         (replay_slot),
    .free_valid          (free_valid),
    .free_slot           (free_slot)
  );

  // Framer and PHY port
  logic         tx_toggle;
  logic [127:0] hold_data;
  logic [31:0]  hold_header;
  logic         hold_first;
  logic         hold_valid;

  framer #(
    .SLOT_BITS (SLOT_BITS)
  ) u_framer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .tx_flush        (tx_flush),
    .tx_toggle       (tx_toggle),
    .slot_tick       (slot_tick),
    .grant_flit      (grant_flit),
    .grant_replay    (grant_replay),
    .grant_display   (grant_display),
    .grant_cack      (grant_cack),
    .grant_response  (grant_response),
    .grant_queue     (grant_queue),
    .qm_head_slot    (qm_head_slot),
    .seq_next        (seq_next),
    .replay_slot     (replay_slot),
    .replay_queue    (replay_queue),
    .replay_seq      (replay_seq),
    .disp_data       (disp_data),
    .cack_word       (cack_word),
    .cfg_resp_word   (cfg_resp_word),
    .rd_req_valid    (rd_req_valid),
    .rd_req_slot     (rd_req_slot),
    .rd_req_beat     (rd_req_beat),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .read_busy       (read_busy),
    .read_slot       (read_slot),
    .hold_data       (hold_data),
    .hold_header     (hold_header),
    .hold_first      (hold_first),
    .hold_valid      (hold_valid)
  );

  tx_stage u_tx_stage (
    .clk_tx        (clk_tx),
    .rst_n         (tx_rst_n),
    .hold_data     (hold_data),
    .hold_header   (hold_header),
    .hold_first    (hold_first),
    .hold_valid    (hold_valid),
    .tx_toggle     (tx_toggle),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_header (phy_tx_header),
    .phy_tx_first  (phy_tx_first),
    .phy_tx_valid  (phy_tx_valid)
  );

endmodule
