// Deferred-ack table: one 64-bit record per hop in two 256 x 32 SRAMs, kept
// by a read (R), merge (M), write-back (W) pipeline. An owed ack (EV) marks
// its hop owed, keeps its seq and counts it. A sweep step (SW) visits the next
// hop and, if it is owed, sends one coalesced ack for it and clears the record.
// A new op enters R only in a cycle with no op in W, and an op in M takes the
// value of an op in W on the same hop, so back-to-back ops on one hop see
// each other.
module deferred_ack (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        ev_owed_valid,
  output logic        ev_owed_ready,
  input  logic [7:0]  ev_owed_hop,
  input  logic [15:0] ev_owed_seq,

  input  logic [15:0] cfg_sweep_interval,

  output logic        cack_valid,
  input  logic        cack_ready,
  output logic [63:0] cack_word
);

  localparam int CACK_DEPTH = 8;

  // Record layout
  localparam int SEQ_LSB   = 0;
  localparam int COUNT_LSB = 16;
  localparam int OWED_BIT  = 32;

  logic        init_active_q;
  logic [7:0]  init_addr_q;

  logic [15:0] sweep_timer_q;
  logic        sweep_tick;
  logic        sweep_pending_q;
  logic [7:0]  sweep_ptr_q;
  logic        sweep_room;
  logic        sweep_ready;
  logic        prefer_sweep_q;

  logic        can_issue;
  logic        issue_ev;
  logic        issue_sw;
  logic [7:0]  issue_hop;

  logic        m_valid_q;
  logic        m_sweep_q;
  logic [7:0]  m_hop_q;
  logic [15:0] m_seq_q;

  logic        merge_valid_q;
  logic        merge_emit_q;
  logic [7:0]  merge_hop_q;
  logic [32:0] merge_record_q;

  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  // Record bits 63:33 are always written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        forward_hit;
  logic [32:0] record_in;
  logic [15:0] count_in;
  logic [15:0] count_next;
  logic [32:0] record_ev;

  logic [39:0] cack_mem_q [CACK_DEPTH];
  logic [3:0]  cack_wr_q;
  logic [3:0]  cack_rd_q;
  logic [3:0]  cack_level;
  logic        cack_push;
  logic        cack_pop;
  logic [39:0] cack_head;

  // Table clear after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_active_q <= 1'b1;
      init_addr_q   <= '0;
    end else if (init_active_q) begin
      init_active_q <= init_addr_q != 8'hFF;
      init_addr_q   <= init_addr_q + 8'd1;
    end
  end

  // Sweep timer and pointer. An interval of 0 behaves as 1.
  assign sweep_tick = {1'b0, sweep_timer_q} + 17'd1 >= {1'b0, cfg_sweep_interval};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sweep_timer_q   <= '0;
      sweep_pending_q <= 1'b0;
      sweep_ptr_q     <= '0;
    end else begin
      sweep_timer_q <= sweep_tick ? 16'd0 : sweep_timer_q + 16'd1;

      if (sweep_tick) begin
        sweep_pending_q <= 1'b1;
      end else if (issue_sw) begin
        sweep_pending_q <= 1'b0;
      end

      if (issue_sw) begin
        sweep_ptr_q <= sweep_ptr_q + 8'd1;
      end
    end
  end

  // Issue into R. A sweep step needs a free coalesced-ack entry for every
  // sweep step already in M or W that may still push one.
  assign cack_level  = cack_wr_q - cack_rd_q;
  assign sweep_room  = {1'b0, cack_level} + {4'b0, m_valid_q & m_sweep_q} + {4'b0, merge_valid_q & merge_emit_q} < 5'(CACK_DEPTH);
  assign sweep_ready = sweep_pending_q & sweep_room;
  assign can_issue   = ~init_active_q & ~merge_valid_q;

  assign ev_owed_ready = can_issue & ~(sweep_ready & prefer_sweep_q);
  assign issue_ev      = ev_owed_valid & ev_owed_ready;
  assign issue_sw      = can_issue & sweep_ready & (prefer_sweep_q | ~ev_owed_valid);
  assign issue_hop     = issue_sw ? sweep_ptr_q : ev_owed_hop;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prefer_sweep_q <= 1'b0;
      m_valid_q      <= 1'b0;
    end else begin
      if (issue_ev) begin
        prefer_sweep_q <= 1'b1;
      end else if (issue_sw) begin
        prefer_sweep_q <= 1'b0;
      end

      m_valid_q <= issue_ev | issue_sw;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_ev || issue_sw) begin
      m_sweep_q <= issue_sw;
      m_hop_q   <= issue_hop;
      m_seq_q   <= ev_owed_seq;
    end
  end

  // Table port. W writes, R reads, and the clear writes zeros.
  assign table_ce    = init_active_q | merge_valid_q | issue_ev | issue_sw;
  assign table_we    = init_active_q | merge_valid_q;
  assign table_addr  = merge_valid_q ? merge_hop_q : (init_active_q ? init_addr_q : issue_hop);
  assign table_wdata = (init_active_q | merge_emit_q) ? 64'd0 : {31'd0, merge_record_q};

  sram_256x32 u_table_lo (
    .clk   (clk_core),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata[31:0]),
    .rdata (table_rdata[31:0])
  );

  sram_256x32 u_table_hi (
    .clk   (clk_core),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata[63:32]),
    .rdata (table_rdata[63:32])
  );

  // Merge. An op in W on the same hop has not reached the SRAM yet, so its
  // value replaces the read data. A record that W is clearing reads as zero.
  assign forward_hit = merge_valid_q & (merge_hop_q == m_hop_q);
  assign record_in   = forward_hit ? (merge_emit_q ? 33'd0 : merge_record_q) : table_rdata[32:0];
  assign count_in    = record_in[COUNT_LSB +: 16];
  assign count_next  = (count_in == 16'hFFFF) ? count_in : count_in + 16'd1;
  assign record_ev   = {1'b1, count_next, m_seq_q};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= m_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (m_valid_q) begin
      merge_emit_q   <= m_sweep_q & record_in[OWED_BIT];
      merge_hop_q    <= m_hop_q;
      merge_record_q <= m_sweep_q ? record_in : record_ev;
    end
  end

  // Coalesced-ack FIFO
  assign cack_push  = merge_valid_q & merge_emit_q;
  assign cack_valid = cack_level != 4'd0;
  assign cack_pop   = cack_valid & cack_ready;
  assign cack_head  = cack_mem_q[cack_rd_q[2:0]];
  assign cack_word  = {16'd0, cack_head[39:24], 8'd0, cack_head[23:8], cack_head[7:0]};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cack_wr_q <= '0;
      cack_rd_q <= '0;
    end else begin
      if (cack_push) begin
        cack_wr_q <= cack_wr_q + 4'd1;
      end
      if (cack_pop) begin
        cack_rd_q <= cack_rd_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (cack_push) begin
      cack_mem_q[cack_wr_q[2:0]] <= {merge_record_q[SEQ_LSB +: 16], merge_record_q[COUNT_LSB +: 16], merge_hop_q};
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) begin
      assert (!((issue_ev || issue_sw) && merge_valid_q));
      assert (!(cack_push && cack_level == 4'(CACK_DEPTH)));
      // A record that is not owed holds nothing
      assert (!(merge_valid_q && !merge_record_q[OWED_BIT] && merge_record_q != 33'd0));
    end
  end

endmodule
