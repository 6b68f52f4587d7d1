// Receive-transport events: port registers in clk_rx, an 8-entry asynchronous
// FIFO into clk_core, and the decoder. Far-end acks and configuration
// accesses leave as one-cycle pulses and are always taken. Only an owed ack
// waiting for ev_owed_ready can hold the FIFO.
module rx_events (
  input  logic        clk_rx,
  input  logic        clk_core,
  input  logic        rst_rx_n,
  input  logic        rst_core_n,
  input  logic        rst_n,

  // Bits 59:48 carry nothing in any event kind and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rxt_event_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rxt_event_valid,
  output logic        rxt_event_ready,

  output logic        ev_ack_valid,
  output logic [11:0] ev_ack_seq,

  output logic        ev_owed_valid,
  input  logic        ev_owed_ready,
  output logic [7:0]  ev_owed_hop,
  output logic [15:0] ev_owed_seq,

  output logic        ev_cfg_wr_valid,
  output logic        ev_cfg_rd_valid,
  output logic [15:0] ev_cfg_addr,
  output logic [31:0] ev_cfg_data,
  output logic [7:0]  ev_cfg_tag,

  output logic [15:0] stat_event_drop
);

  localparam int FIFO_DEPTH = 8;
  localparam int EVENT_BITS = 52;

  localparam logic [3:0] KIND_ACK       = 4'h1;
  localparam logic [3:0] KIND_OWED      = 4'h2;
  localparam logic [3:0] KIND_CFG_WRITE = 4'h3;
  localparam logic [3:0] KIND_CFG_READ  = 4'h4;

  logic port_rst_n;
  logic port_room;

  logic [EVENT_BITS-1:0] event_data_q;
  logic        event_valid_q;

  logic        wr_open;
  logic        wr_full;
  logic [3:0]  wr_level;
  logic [EVENT_BITS-1:0] head;
  logic        head_empty;
  logic        head_pop;

  logic [3:0] head_kind;
  logic       owed_free;
  logic       is_ack;
  logic       is_owed;
  logic       is_cfg_write;
  logic       is_cfg_read;
  logic       is_bad;

  // Port reset and ready
  assign port_rst_n = rst_rx_n & rst_core_n;

  // Room for the event in the port register, the one that may be taken at
  // this edge and the one that the next edge may take.
  assign port_room = wr_open & ({1'b0, wr_level} + {4'b0, event_valid_q} + {4'b0, rxt_event_ready} < 5'(FIFO_DEPTH));

  // The ready register is the last stage of the port reset synchronizer, so
  // ready falls at the second clk_rx edge after either reset pin falls.
  sync_2ff u_port_sync (
    .clk   (clk_rx),
    .rst_n (port_room),
    .d     (port_rst_n),
    .q     (rxt_event_ready)
  );

  // Port registers
  always_ff @(posedge clk_rx) begin
    event_valid_q <= rxt_event_valid & rxt_event_ready;
  end

  always_ff @(posedge clk_rx) begin
    if (rxt_event_valid && rxt_event_ready) begin
      event_data_q <= {rxt_event_data[63:60], rxt_event_data[47:0]};
    end
  end

  // Crossing into clk_core
  async_fifo #(
    .WIDTH (EVENT_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .rst_n    (port_rst_n),
    .wr_clk   (clk_rx),
    .wr_en    (event_valid_q),
    .wr_data  (event_data_q),
    .wr_open  (wr_open),
    .wr_full  (wr_full),
    .wr_level (wr_level),
    .rd_clk   (clk_core),
    .rd_en    (head_pop),
    .rd_data  (head),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_open  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_empty (head_empty)
  );

  // Decoder
  assign head_kind    = head[51:48];
  assign is_ack       = ~head_empty & (head_kind == KIND_ACK);
  assign is_owed      = ~head_empty & (head_kind == KIND_OWED);
  assign is_cfg_write = ~head_empty & (head_kind == KIND_CFG_WRITE);
  assign is_cfg_read  = ~head_empty & (head_kind == KIND_CFG_READ);
  assign is_bad       = ~head_empty & ~is_ack & ~is_owed & ~is_cfg_write & ~is_cfg_read;
  assign owed_free    = ~ev_owed_valid | ev_owed_ready;
  assign head_pop     = rst_n & ~head_empty & (~is_owed | owed_free);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ev_ack_valid    <= 1'b0;
      ev_cfg_wr_valid <= 1'b0;
      ev_cfg_rd_valid <= 1'b0;
    end else begin
      ev_ack_valid    <= is_ack;
      ev_cfg_wr_valid <= is_cfg_write;
      ev_cfg_rd_valid <= is_cfg_read;
    end
  end

  always_ff @(posedge clk_core) begin
    if (is_ack) begin
      ev_ack_seq <= head[11:0];
    end

    if (is_cfg_write || is_cfg_read) begin
      ev_cfg_addr <= head[47:32];
      ev_cfg_data <= head[31:0];
      ev_cfg_tag  <= head[23:16];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ev_owed_valid <= 1'b0;
    end else if (owed_free) begin
      ev_owed_valid <= is_owed;
    end
  end

  always_ff @(posedge clk_core) begin
    if (is_owed && owed_free) begin
      ev_owed_hop <= head[47:40];
      ev_owed_seq <= head[15:0];
    end
  end

  // Drop counter
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_event_drop <= '0;
    end else if (is_bad && stat_event_drop != 16'hFFFF) begin
      stat_event_drop <= stat_event_drop + 16'd1;
    end
  end

  always @(posedge clk_rx) begin
    if (wr_open) begin
      assert (!(event_valid_q && wr_full));
    end
  end

endmodule
