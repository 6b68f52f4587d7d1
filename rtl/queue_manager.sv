// Slot bookkeeping for the queue buffer: a free map of SLOT_COUNT slots and
// 16 tunnel queues kept as linked lists of complete flits. We always hold one
// free slot in reserve, so a flit's first beat is written without waiting, and
// the next slot is taken from the map in the cycle its last beat is accepted.
// A slot leaves its queue when the scheduler pops it and returns to the map
// only on free_valid, so a sent flit stays in the buffer until acknowledged.
module queue_manager #(
  parameter int BANK_COUNT = 4,
  parameter int SLOT_BITS  = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic [255:0]         ing_data,
  input  logic [3:0]           ing_queue,
  input  logic [2:0]           ing_beat,
  input  logic                 ing_abort,

  output logic                 buf_wr_valid,
  input  logic                 buf_wr_ready,
  output logic [SLOT_BITS-1:0] buf_wr_slot,
  output logic [4:0]           buf_wr_block,
  output logic [2:0]           buf_wr_residue,
  output logic [2:0]           buf_wr_beat,
  output logic [255:0]         buf_wr_data,

  output logic [15:0]          qm_flit_ready,
  output logic [SLOT_BITS-1:0] qm_head_slot [16],
  input  logic                 sched_pop_valid,
  input  logic [3:0]           sched_pop_queue,

  input  logic                 free_valid,
  input  logic [SLOT_BITS-1:0] free_slot
);

  localparam int SLOT_COUNT  = 32 * BANK_COUNT;
  localparam int GROUP_COUNT = SLOT_COUNT / 8;

  // Free slot search in two stages. The first registers, for each group of
  // eight slots, whether it is the lowest group holding a free slot and the
  // lowest free slot in it. Groups come in fours, so the priority chains
  // stay short. The second stage turns that into a slot number.
  localparam int SUPER_COUNT = GROUP_COUNT / 4;

  logic [SLOT_COUNT-1:0]  free_map_q;
  logic [SUPER_COUNT-1:0] super_any;
  logic [GROUP_COUNT-1:0] group_any;
  logic [GROUP_COUNT-1:0] group_first;
  logic [2:0]             group_low [GROUP_COUNT];
  logic [GROUP_COUNT-1:0] group_first_q;
  logic [2:0]             group_low_q [GROUP_COUNT];
  logic                   super_seen;
  logic                   group_seen;

  always_comb begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_any[g] = |free_map_q[8*g +: 8];
    end
    for (int c = 0; c < SUPER_COUNT; c++) begin
      super_any[c] = |group_any[4*c +: 4];
    end

    super_seen = 1'b0;
    for (int c = 0; c < SUPER_COUNT; c++) begin
      group_seen = super_seen;
      for (int i = 0; i < 4; i++) begin
        group_first[4*c+i] = group_any[4*c+i] & ~group_seen;
        group_seen = group_seen | group_any[4*c+i];
      end
      super_seen = super_seen | super_any[c];
    end

    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_low[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (free_map_q[8*g+i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_first_q <= group_first;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      group_low_q[g] <= group_low[g];
    end
  end

  logic                  candidate_valid;
  logic [SLOT_BITS-1:0]  candidate;
  logic [SLOT_COUNT-1:0] candidate_select;

  always_comb begin
    candidate_valid = |group_first_q;
    candidate = '0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      candidate = candidate | ((SLOT_BITS'(8 * g) | SLOT_BITS'(group_low_q[g])) & {SLOT_BITS{group_first_q[g]}});
      for (int i = 0; i < 8; i++) begin
        candidate_select[8*g+i] = group_first_q[g] & (group_low_q[g] == 3'(i));
      end
    end
  end

  // Reserved slot for the next or open flit
  logic                 slot_valid_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [4:0]           slot_block_q;
  logic [2:0]           slot_residue_q;
  logic [4:0]           candidate_block;
  logic [2:0]           candidate_residue;
  logic                 last_beat;
  logic                 take_slot;

  assign ing_ready = rst_n & slot_valid_q & buf_wr_ready;
  assign buf_wr_valid = rst_n & slot_valid_q & ing_valid & ~ing_abort;
  assign buf_wr_slot = slot_q;
  assign buf_wr_block = slot_block_q;
  assign buf_wr_residue = slot_residue_q;
  assign buf_wr_beat = ing_beat;
  assign buf_wr_data = ing_data;

  // An aborted flit keeps its slot in reserve for the next flit, which then
  // overwrites every beat of it. That returns the slot without a map update.
  assign last_beat = ing_valid & ing_ready & ~ing_abort & (ing_beat == 3'd7);

  // The search result lags the map by a cycle, so in the cycle after a take
  // it still names the slot just taken. That is safe because a take needs an
  // empty reserve or a flit's last beat, and neither can follow a take in the
  // next cycle.
  assign take_slot = (~slot_valid_q | last_beat) & candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
    end else if (~slot_valid_q | last_beat) begin
      slot_valid_q <= take_slot;
    end
  end

  // The slot is split as slot = BANK_COUNT * block + residue here, where
  // it is taken, because the split by table is too deep for the buffer's
  // write path at three or five banks.
  always_comb begin
    candidate_block = '0;
    candidate_residue = '0;
    for (int n = 0; n < SLOT_COUNT; n++) begin
      if (candidate == SLOT_BITS'(n)) begin
        candidate_block = candidate_block | 5'(n / BANK_COUNT);
        candidate_residue = candidate_residue | 3'(n % BANK_COUNT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_slot) begin
      slot_q <= candidate;
      slot_block_q <= candidate_block;
      slot_residue_q <= candidate_residue;
    end
  end

  // Free map
  logic [SLOT_COUNT-1:0] free_select;

  always_comb begin
    for (int n = 0; n < SLOT_COUNT; n++) begin
      free_select[n] = free_valid & (free_slot == SLOT_BITS'(n));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map_q <= '1;
    end else begin
      for (int n = 0; n < SLOT_COUNT; n++) begin
        if (free_select[n]) begin
          free_map_q[n] <= 1'b1;
        end else if (take_slot && candidate_select[n]) begin
          free_map_q[n] <= 1'b0;
        end
      end
    end
  end

  // A link takes two cycles after the last beat, the first to fetch the
  // queue's tail. A pop takes four: the request is registered, the queue's
  // head is fetched, its next pointer is read, and the head advances.
  // Flits arrive at least 8 cycles apart and flit grants at least 48, so we
  // spend the cycles to keep each wide mux in a stage of its own.
  logic                 link_valid_q;
  logic [SLOT_BITS-1:0] link_slot_q;
  logic [3:0]           link_queue_q;
  logic                 append_valid_q;
  logic [SLOT_BITS-1:0] append_slot_q;
  logic [3:0]           append_queue_q;
  logic [SLOT_BITS-1:0] append_tail_q;
  logic                 append_filled_q;
  logic                 pop_valid_q;
  logic [3:0]           pop_queue_q;
  logic                 fetch_valid_q;
  logic [3:0]           fetch_queue_q;
  logic [SLOT_BITS-1:0] fetch_head_q;
  logic                 advance_valid_q;
  logic [3:0]           advance_queue_q;
  logic [SLOT_BITS-1:0] advance_next_q;
  logic                 advance_single_q;

  // Queue lists
  logic [SLOT_BITS-1:0] next_q [SLOT_COUNT];
  logic [SLOT_BITS-1:0] head_q [16];
  logic [SLOT_BITS-1:0] tail_q [16];
  logic [15:0]          filled_q;
  logic [15:0]          flit_ready_q;

  logic [SLOT_BITS-1:0] fetch_next;
  logic [15:0]          single;
  logic [15:0]          advance_this;
  logic [15:0]          link_this;
  logic [15:0]          filled_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
      append_valid_q <= 1'b0;
      pop_valid_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      advance_valid_q <= 1'b0;
    end else begin
      link_valid_q <= last_beat;
      append_valid_q <= link_valid_q;
      pop_valid_q <= sched_pop_valid;
      fetch_valid_q <= pop_valid_q;
      advance_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    link_slot_q <= slot_q;
    link_queue_q <= ing_queue;
    append_slot_q <= link_slot_q;
    append_queue_q <= link_queue_q;
    append_tail_q <= tail_q[link_queue_q];
    append_filled_q <= filled_q[link_queue_q];
    pop_queue_q <= sched_pop_queue;
    fetch_queue_q <= pop_queue_q;
    fetch_head_q <= head_q[pop_queue_q];
    advance_queue_q <= fetch_queue_q;
    advance_next_q <= fetch_next;
    advance_single_q <= single[fetch_queue_q];
  end

  always_comb begin
    fetch_next = '0;
    for (int n = 0; n < SLOT_COUNT; n++) begin
      fetch_next = fetch_next | (next_q[n] & {SLOT_BITS{fetch_head_q == SLOT_BITS'(n)}});
    end

    for (int q = 0; q < 16; q++) begin
      single[q] = head_q[q] == tail_q[q];
      advance_this[q] = advance_valid_q & (advance_queue_q == 4'(q));
      link_this[q] = append_valid_q & (append_queue_q == 4'(q));
      filled_next[q] = link_this[q] | (filled_q[q] & ~(advance_this[q] & single[q]));
    end
  end

  // A queue that held one flit when its next pointer was read may have had
  // a flit appended since. That flit is then the tail and becomes the head.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (advance_this[q] && !single[q]) begin
        head_q[q] <= advance_single_q ? tail_q[q] : advance_next_q;
      end else if (link_this[q] && (!filled_q[q] || advance_this[q])) begin
        head_q[q] <= append_slot_q;
      end
      if (link_this[q]) begin
        tail_q[q] <= append_slot_q;
      end
    end
  end

  // The next pointer of an empty queue's stale tail may belong to a live
  // list, so it is written only when the queue held a flit a cycle ago. If
  // that flit was popped meanwhile, its next pointer is dead and the write
  // does no harm.
  always_ff @(posedge clk) begin
    for (int n = 0; n < SLOT_COUNT; n++) begin
      if (append_valid_q && append_filled_q && append_tail_q == SLOT_BITS'(n)) begin
        next_q[n] <= append_slot_q;
      end
    end
  end

  // A popped queue shows no flit until its head has advanced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
      flit_ready_q <= '0;
    end else begin
      filled_q <= filled_next;
      for (int q = 0; q < 16; q++) begin
        flit_ready_q[q] <= filled_next[q]
                           & ~(sched_pop_valid && sched_pop_queue == 4'(q))
                           & ~(pop_valid_q && pop_queue_q == 4'(q))
                           & ~(fetch_valid_q && fetch_queue_q == 4'(q));
      end
    end
  end

  assign qm_flit_ready = flit_ready_q;
  assign qm_head_slot = head_q;

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      pop_of_ready_queue: assert (!sched_pop_valid || flit_ready_q[sched_pop_queue]);
      take_from_map: assert (!take_slot || (candidate_select & free_map_q) != '0);
      free_in_range: assert (!free_valid || free_slot < SLOT_BITS'(SLOT_COUNT));
      free_not_free: assert ((free_select & free_map_q) == '0);
      free_not_reserved: assert (!(free_valid && slot_valid_q && free_slot == slot_q));
      free_not_linking: assert (!(free_valid && link_valid_q && free_slot == link_slot_q));
      free_not_appending: assert (!(free_valid && append_valid_q && free_slot == append_slot_q));
      append_tail: assert (!append_valid_q || !filled_q[append_queue_q] || append_tail_q == tail_q[append_queue_q]);
      fetch_head: assert (!fetch_valid_q || fetch_head_q == head_q[fetch_queue_q]);
      beat_without_slot: assert (!(ing_valid && !ing_abort && !slot_valid_q && ing_beat != 3'd0));
    end
  end

endmodule
