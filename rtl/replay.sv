// Replay unit: sequence numbers, send times and the go-back-N stream.
// Every granted flit writes its slot, queue, sequence number and send time
// to table entry seq mod 128 in the cycle after the grant. We keep the send
// time of the oldest flit in flight in a register, and once it is
// REPLAY_TIMEOUT cycles old we resend the flits in flight in sequence order,
// reading each entry before the scheduler grants it. The ack unit's slot
// lookups use the same single-port table at the lowest priority.
module replay #(
  parameter int SLOT_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_enable,
  input  logic [23:0]          replay_timeout,
  input  logic                 seq_load_valid,
  input  logic [11:0]          seq_load_value,

  // grant, valid in the grant cycle, and the slot one cycle later
  input  logic                 grant_flit,
  input  logic                 grant_replay,
  input  logic [3:0]           grant_queue,
  input  logic [SLOT_BITS-1:0] read_slot,

  // window from the ack unit
  input  logic [11:0]          seq_oldest,
  input  logic [11:0]          release_seq,
  input  logic                 release_rebase,

  // slot lookups for the ack unit
  input  logic                 release_read_valid,
  input  logic [6:0]           release_read_index,
  output logic                 release_read_accept,
  output logic                 release_read_done,
  output logic [SLOT_BITS-1:0] release_read_slot,

  output logic [11:0]          seq_next,
  output logic                 flit_window_open,
  output logic                 replay_active,
  output logic                 replay_ready,
  output logic                 replay_entry_valid,
  output logic [SLOT_BITS-1:0] replay_slot,
  output logic [3:0]           replay_queue,
  output logic [11:0]          replay_seq,
  output logic                 replay_start
);

  // Core time
  logic [24:0] time_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 25'd1;
    end
  end

  // Sequence numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_next <= '0;
    end else if (seq_load_valid) begin
      seq_next <= seq_load_value;
    end else if (grant_flit) begin
      seq_next <= seq_next + 12'd1;
    end
  end

  logic [11:0] flight_count;
  logic        flight_any;

  assign flight_count = seq_next - seq_oldest;
  assign flight_any   = flight_count != 12'd0;

  // The count runs from the oldest slot not yet released, because its table
  // entry is still needed for the release.
  logic [11:0] window_count;

  assign window_count = seq_next - release_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_window_open <= 1'b0;
    end else begin
      flit_window_open <= !release_rebase && window_count < 12'd128;
    end
  end

  // Table write, one cycle after the grant
  logic        write_valid;
  logic [11:0] write_seq;
  logic [3:0]  write_queue;
  logic [24:0] write_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= grant_flit || grant_replay;
    end
  end

  always_ff @(posedge clk) begin
    write_seq   <= grant_flit ? seq_next : replay_seq;
    write_queue <= grant_flit ? grant_queue : replay_queue;
    write_time  <= time_now;
  end

  // Table port
  // Priority: the write of a grant, the send time of a new oldest flit, the
  // next replay entry, then slot lookups for the release.
  logic        table_ce;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic        oldest_read_needed;
  logic        ahead_read_needed;
  logic        use_oldest;
  logic        use_ahead;
  logic        use_release;
  logic        returned_oldest;
  logic        returned_ahead;
  logic [11:0] replay_position;

  assign use_oldest  = !write_valid && oldest_read_needed;
  assign use_ahead   = !write_valid && !oldest_read_needed && ahead_read_needed;
  assign use_release = !write_valid && !oldest_read_needed && !ahead_read_needed && release_read_valid;

  assign release_read_accept = use_release;

  always_comb begin
    table_addr = release_read_index;
    if (write_valid) begin
      table_addr = write_seq[6:0];
    end else if (oldest_read_needed) begin
      table_addr = seq_oldest[6:0];
    end else if (ahead_read_needed) begin
      table_addr = replay_position[6:0];
    end
  end

  assign table_ce    = write_valid || oldest_read_needed || ahead_read_needed || release_read_valid;
  assign table_wdata = {15'd0, write_time, write_seq, write_queue, 8'(read_slot)};

  sram_128x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (write_valid),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_oldest   <= 1'b0;
      returned_ahead    <= 1'b0;
      release_read_done <= 1'b0;
    end else begin
      returned_oldest   <= use_oldest;
      returned_ahead    <= use_ahead;
      release_read_done <= use_release;
    end
  end

  assign release_read_slot = table_rdata[SLOT_BITS-1:0];

  logic unused_table_bits;

  assign unused_table_bits = ^table_rdata[63:49];

  // Send time of the oldest flit
  logic [11:0] oldest_tracked;
  logic [24:0] oldest_time;
  logic        oldest_time_valid;
  logic        oldest_read_pending;
  logic [1:0]  oldest_settle;

  assign oldest_read_needed = !oldest_time_valid && !oldest_read_pending && flight_any
                              && oldest_tracked == seq_oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_tracked      <= '0;
      oldest_time_valid   <= 1'b0;
      oldest_read_pending <= 1'b0;
      oldest_settle       <= '0;
    end else begin
      if (oldest_tracked != seq_oldest) begin
        oldest_tracked      <= seq_oldest;
        oldest_time_valid   <= 1'b0;
        oldest_read_pending <= 1'b0;
        oldest_settle       <= '0;
      end else if (write_valid && write_seq == seq_oldest) begin
        oldest_time_valid   <= 1'b1;
        oldest_read_pending <= 1'b0;
        oldest_settle       <= '0;
      end else if (returned_oldest && oldest_read_pending) begin
        oldest_time_valid   <= 1'b1;
        oldest_read_pending <= 1'b0;
        oldest_settle       <= '0;
      end else begin
        if (use_oldest) begin
          oldest_read_pending <= 1'b1;
        end
        if (oldest_settle != 2'd3) begin
          oldest_settle <= oldest_settle + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (oldest_tracked == seq_oldest && write_valid && write_seq == seq_oldest) begin
      oldest_time <= write_time;
    end else if (oldest_tracked == seq_oldest && returned_oldest && oldest_read_pending) begin
      oldest_time <= table_rdata[48:24];
    end
  end

  // Timeout
  // The age and its comparison are registered, so a start waits until the
  // oldest send time has been stable for two cycles.
  logic [24:0] oldest_age;
  logic        timeout_due;
  logic        timeout_start;

  always_ff @(posedge clk) begin
    oldest_age  <= time_now - oldest_time;
    timeout_due <= oldest_age >= {1'b0, replay_timeout};
  end

  assign timeout_start = !replay_active && link_enable && flight_any && oldest_time_valid
                         && oldest_settle >= 2'd2 && timeout_due;

  // Replay stream
  // An ack can move seq_oldest past the entry read ahead. We still let a
  // grant already decided on it go out, and drop the entry one cycle later
  // otherwise, so the scheduler never grants an empty stream.
  logic        ahead_valid;
  logic        ahead_acked;
  logic        ahead_read_pending;
  logic [11:0] position_offset;
  logic [11:0] ahead_offset;
  logic        position_behind;
  logic        ahead_in_window;

  assign position_offset = replay_position - seq_oldest;
  assign ahead_offset    = replay_seq - seq_oldest;
  assign position_behind = position_offset > flight_count;
  assign ahead_in_window = ahead_offset < flight_count;

  assign ahead_read_needed = replay_active && !ahead_valid && !ahead_read_pending
                             && replay_position != seq_next && !position_behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active      <= 1'b0;
      replay_start       <= 1'b0;
      replay_position    <= '0;
      ahead_valid        <= 1'b0;
      ahead_acked        <= 1'b0;
      ahead_read_pending <= 1'b0;
    end else begin
      replay_start <= timeout_start;
      ahead_acked  <= ahead_valid && !ahead_in_window;

      if (!replay_active) begin
        ahead_valid        <= 1'b0;
        ahead_read_pending <= 1'b0;
        if (timeout_start) begin
          replay_active   <= 1'b1;
          replay_position <= seq_oldest;
        end
      end else begin
        if (grant_replay) begin
          replay_position <= replay_seq + 12'd1;
          ahead_valid     <= 1'b0;
        end else if (ahead_valid && ahead_acked) begin
          ahead_valid <= 1'b0;
        end else if (returned_ahead && ahead_read_pending) begin
          ahead_valid        <= 1'b1;
          ahead_acked        <= 1'b0;
          ahead_read_pending <= 1'b0;
        end else if (!ahead_valid && !ahead_read_pending) begin
          if (position_behind) begin
            replay_position <= seq_oldest;
          end else if (replay_position == seq_next) begin
            replay_active <= 1'b0;
          end
        end

        if (use_ahead) begin
          ahead_read_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned_ahead && ahead_read_pending) begin
      replay_slot  <= table_rdata[SLOT_BITS-1:0];
      replay_queue <= table_rdata[11:8];
      replay_seq   <= table_rdata[23:12];
    end
  end

  assign replay_ready       = replay_active && ahead_valid && !ahead_acked;
  assign replay_entry_valid = ahead_valid;

  // Window checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (release_rebase || window_count <= 12'd128);
      assert (!(grant_replay && !ahead_valid));
    end
  end

endmodule
