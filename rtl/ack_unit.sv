// Ack unit: far-end acks and the release of acknowledged slots.
// A cumulative ack inside the window moves seq_oldest past it, and any other
// ack is counted as stale. In the background we walk the acknowledged flits
// in sequence order, look up each slot in the replay table, and return it to
// the free list once no transmit or replay read of it remains. A SEQ_NEXT
// write restarts the window after the flits still in flight are released.
module ack_unit #(
  parameter int SLOT_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_enable,

  // far-end acks from rx_events
  input  logic                 ev_ack_valid,
  input  logic [11:0]          ev_ack_seq,

  // window
  input  logic [11:0]          seq_next,
  input  logic                 seq_load_valid,
  input  logic [11:0]          seq_load_value,
  output logic [11:0]          seq_oldest,
  output logic [11:0]          release_seq,
  output logic                 release_rebase,
  output logic [7:0]           in_flight,
  output logic                 stale_ack,

  // slot lookups in the replay table
  output logic                 release_read_valid,
  output logic [6:0]           release_read_index,
  input  logic                 release_read_accept,
  input  logic                 release_read_done,
  input  logic [SLOT_BITS-1:0] release_read_slot,

  // reads under way
  input  logic                 read_busy,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic                 replay_entry_valid,
  input  logic [SLOT_BITS-1:0] replay_slot,

  // free list
  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot
);

  // Ack register
  logic        ack_valid_q;
  logic [11:0] ack_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ev_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_seq_q <= ev_ack_seq;
  end

  // Window check
  logic [11:0] flight_count;
  logic [11:0] ack_offset;
  logic        ack_taken;

  assign flight_count = seq_next - seq_oldest;
  assign ack_offset   = ack_seq_q - seq_oldest;
  assign ack_taken    = ack_valid_q && link_enable && ack_offset < flight_count;
  assign in_flight    = flight_count[7:0];

  logic [11:0] release_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_oldest <= '0;
      stale_ack  <= 1'b0;
    end else begin
      stale_ack <= ack_valid_q && !ack_taken;
      if (seq_load_valid) begin
        seq_oldest <= seq_load_value;
      end else if (ack_taken) begin
        seq_oldest <= ack_seq_q + 12'd1;
      end
    end
  end

  // Release walk
  // Normally the walk follows seq_oldest. After a SEQ_NEXT write it first
  // finishes the old window up to the old seq_next and then jumps to the new
  // one. New flits wait for the jump, because their table entries could
  // overwrite entries not yet released.
  logic                 release_waiting;
  logic                 candidate_valid;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic                 candidate_busy;
  logic [11:0]          release_limit;
  logic                 release_pending;

  assign release_limit   = release_rebase ? release_end : seq_oldest;
  assign release_pending = release_seq != release_limit;

  assign release_read_valid = release_pending && !release_waiting && !candidate_valid;
  assign release_read_index = release_seq[6:0];

  assign candidate_busy = (read_busy && read_slot == candidate_slot)
                          || (replay_entry_valid && replay_slot == candidate_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_seq     <= '0;
      release_end     <= '0;
      release_rebase  <= 1'b0;
      release_waiting <= 1'b0;
      candidate_valid <= 1'b0;
      free_valid      <= 1'b0;
    end else begin
      free_valid <= 1'b0;

      if (seq_load_valid && !release_rebase) begin
        release_end    <= seq_next;
        release_rebase <= 1'b1;
      end else if (release_rebase && !release_pending && !release_waiting && !candidate_valid) begin
        release_seq    <= seq_oldest;
        release_rebase <= 1'b0;
      end

      if (release_read_accept) begin
        release_waiting <= 1'b1;
      end
      if (release_read_done) begin
        release_waiting <= 1'b0;
        candidate_valid <= 1'b1;
      end

      if (candidate_valid && !candidate_busy) begin
        candidate_valid <= 1'b0;
        free_valid      <= 1'b1;
        release_seq     <= release_seq + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_read_done) begin
      candidate_slot <= release_read_slot;
    end
    if (candidate_valid && !candidate_busy) begin
      free_slot <= candidate_slot;
    end
  end

  // Window and release checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (flight_count <= 12'd128);
      assert (!(free_valid && read_busy && read_slot == free_slot));
      assert (!(free_valid && replay_entry_valid && replay_slot == free_slot));
    end
  end

endmodule
