// Slot scheduler: one packet decision at each packet boundary of the link.
// We decide in the core cycle before a clk_tx edge, once the words already
// granted have been counted off, so the framer starts the chosen packet in
// the slot right after the last one. A display packet with a calendar credit
// goes first. Otherwise deficit round robin picks among the 16 PCIe queues
// and the ack requester, or, during a go-back-N replay, between the replay
// stream and the ack requester.
//
// The grant_ registers take a late clock from the skew schedule and the
// deficit_ registers zero or early. No grant_ register feeds another one.
// Deficits are updated from the grant registers in the cycle after the
// grant, and the pointers, which feed themselves, are kept out of both
// groups.
module scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_flush,
  input  logic        slot_tick,

  // configuration
  input  logic        link_enable,
  input  logic [63:0] calendar,
  input  logic [7:0]  ack_quantum,
  input  logic [7:0]  queue_quantum [16],

  // requesters
  input  logic [15:0] qm_flit_ready,
  input  logic        flit_window_open,
  input  logic        replay_active,
  input  logic        replay_ready,
  input  logic        disp_valid,
  input  logic        cack_valid,
  input  logic        cfg_resp_valid,

  // pops, valid in the grant cycle
  output logic        disp_ready,
  output logic        cack_ready,
  output logic        cfg_resp_pop,
  output logic        sched_pop_valid,
  output logic [3:0]  sched_pop_queue,

  // grant toward framer and replay
  output logic        sched_grant_flit,
  output logic        sched_grant_replay,
  output logic        sched_grant_display,
  output logic        sched_grant_cack,
  output logic        sched_grant_response,
  output logic [3:0]  sched_grant_queue
);

  localparam int REQUESTERS = 17;
  localparam int ACK = 16;

  // Request register
  logic [15:0] request_queue;
  logic        request_ack;
  logic        request_response;
  logic        request_display;
  logic        replay_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_queue    <= '0;
      request_ack      <= 1'b0;
      request_response <= 1'b0;
      request_display  <= 1'b0;
      replay_mode      <= 1'b0;
    end else begin
      request_queue    <= qm_flit_ready & {16{link_enable && flit_window_open && !replay_active}};
      request_ack      <= cack_valid || cfg_resp_valid;
      request_response <= cfg_resp_valid;
      request_display  <= disp_valid;
      replay_mode      <= replay_active;
    end
  end

  // Packet boundary
  // words_left counts the link words still owed to the last grant. It loads
  // from the grant registers, not from the decision, to keep it out of the
  // grant path.
  logic       decide_phase;
  logic       decide_now;
  logic [3:0] words_left;
  logic       grant_flit;
  logic       grant_replay;
  logic       grant_display;
  logic       grant_cack;
  logic       grant_response;

  always_ff @(posedge clk) begin
    if (!rst_n || tx_flush) begin
      decide_phase <= 1'b0;
      decide_now   <= 1'b0;
      words_left   <= '0;
    end else begin
      decide_phase <= slot_tick;
      decide_now   <= slot_tick && words_left == 4'd0;
      if (grant_flit || grant_replay) begin
        words_left <= 4'd15;
      end else if (decide_phase && words_left != 4'd0) begin
        words_left <= words_left - 4'd1;
      end
    end
  end

  // Calendar and display credits
  logic [5:0] calendar_index;
  logic [4:0] credit_count;
  logic       grant_credit_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_index <= '0;
      credit_count   <= '0;
    end else begin
      if (slot_tick) begin
        calendar_index <= calendar_index + 6'd1;
        if (calendar[calendar_index] && credit_count != 5'd16) begin
          credit_count <= credit_count + 5'd1;
        end
      end else if (grant_credit_drop) begin
        credit_count <= '0;
      end else if (grant_display) begin
        credit_count <= credit_count - 5'd1;
      end
    end
  end

  // Deficit counters and their precomputed comparisons
  logic [8:0]            deficit_count [REQUESTERS];
  logic [REQUESTERS-1:0] deficit_afford;
  logic [REQUESTERS-1:0] deficit_afford_visit;
  logic [7:0]            deficit_replay_ack;
  logic                  deficit_replay_afford;

  logic [15:0]           grant_select;
  logic [REQUESTERS-1:0] grant_clear;
  logic [REQUESTERS-1:0] grant_visit;
  logic [REQUESTERS-1:0] grant_taken;
  logic                  grant_replay_visit;
  logic [REQUESTERS-1:0] round_robin_pointer;
  logic                  replay_turn;

  function automatic logic [8:0] cost_of(input int index);
    return (index == ACK) ? 9'd1 : 9'd16;
  endfunction

  for (genvar i = 0; i < REQUESTERS; i++) begin : gen_deficit
    logic [8:0] quantum;
    logic [8:0] visited;
    logic [9:0] with_quantum;

    if (i == ACK) begin : gen_ack
      assign quantum = {1'b0, ack_quantum};
    end else begin : gen_queue
      assign quantum = {1'b0, queue_quantum[i]};
    end

    assign visited      = grant_visit[i] ? deficit_count[i] + quantum : deficit_count[i];
    assign with_quantum = {1'b0, deficit_count[i]} + {1'b0, quantum};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deficit_count[i] <= '0;
      end else if (grant_clear[i]) begin
        deficit_count[i] <= '0;
      end else if (grant_visit[i] || grant_taken[i]) begin
        deficit_count[i] <= grant_taken[i] ? visited - cost_of(i) : visited;
      end
    end

    always_ff @(posedge clk) begin
      deficit_afford[i]       <= deficit_count[i] >= cost_of(i);
      deficit_afford_visit[i] <= with_quantum >= {1'b0, cost_of(i)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deficit_replay_ack <= '0;
    end else if (grant_replay) begin
      deficit_replay_ack <= ack_quantum;
    end else if (grant_replay_visit) begin
      deficit_replay_ack <= ack_quantum - 8'd1;
    end else if (replay_mode && (grant_cack || grant_response)) begin
      deficit_replay_ack <= deficit_replay_ack - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    deficit_replay_afford <= deficit_replay_ack != 8'd0;
  end

  // Round-robin search
  logic [REQUESTERS-1:0] requests;
  logic [REQUESTERS-1:0] above_pointer;
  logic [REQUESTERS-1:0] upper_requests;
  logic [REQUESTERS-1:0] search;
  logic [REQUESTERS-1:0] next_requester;
  logic                  any_request;
  logic                  stay;
  logic                  next_affords;

  assign requests       = {request_ack, request_queue};
  assign above_pointer  = ~(round_robin_pointer | (round_robin_pointer - 1'b1));
  assign upper_requests = requests & above_pointer;
  assign search         = (upper_requests != '0) ? upper_requests : requests;
  assign next_requester = search & (~search + 1'b1);
  assign any_request    = requests != '0;
  assign stay           = (round_robin_pointer & requests & deficit_afford) != '0;
  assign next_affords   = (next_requester & deficit_afford_visit) != '0;

  // Decision
  logic                  display_pick;
  logic                  credit_drop;
  logic                  ack_first;
  logic                  replay_pick;
  logic                  ack_visit;
  logic                  normal_pick;
  logic [REQUESTERS-1:0] normal_select;
  logic                  pick_ack;

  assign display_pick = request_display && credit_count != 5'd0;
  assign credit_drop  = !request_display && credit_count != 5'd0;

  assign ack_first   = replay_turn && request_ack && deficit_replay_afford;
  assign replay_pick = !ack_first && replay_ready;
  assign ack_visit   = !ack_first && !replay_ready && request_ack && ack_quantum != 8'd0;

  assign normal_pick   = stay || (any_request && next_affords);
  assign normal_select = stay ? round_robin_pointer : next_requester;

  always_comb begin
    if (replay_mode) begin
      pick_ack = ack_first || ack_visit;
    end else begin
      pick_ack = normal_pick && normal_select[ACK];
    end
  end

  // Grant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_flit          <= 1'b0;
      grant_replay        <= 1'b0;
      grant_display       <= 1'b0;
      grant_cack          <= 1'b0;
      grant_response      <= 1'b0;
      grant_credit_drop   <= 1'b0;
      grant_select        <= '0;
      grant_clear         <= '0;
      grant_visit         <= '0;
      grant_taken         <= '0;
      grant_replay_visit  <= 1'b0;
    end else begin
      grant_flit          <= decide_now && !display_pick && !replay_mode && normal_pick && !normal_select[ACK];
      grant_replay        <= decide_now && !display_pick && replay_mode && replay_pick;
      grant_display       <= decide_now && display_pick;
      grant_cack          <= decide_now && !display_pick && pick_ack && !request_response;
      grant_response      <= decide_now && !display_pick && pick_ack && request_response;
      grant_credit_drop   <= decide_now && credit_drop;
      grant_replay_visit  <= decide_now && !display_pick && replay_mode && ack_visit;

      if (decide_now && !display_pick && !replay_mode && any_request) begin
        grant_select <= normal_select[15:0];
        grant_clear  <= (stay || (round_robin_pointer & requests) != '0) ? '0 : round_robin_pointer;
        grant_visit  <= stay ? '0 : next_requester;
        grant_taken  <= normal_pick ? normal_select : '0;
      end else begin
        grant_select <= '0;
        grant_clear  <= '0;
        grant_visit  <= '0;
        grant_taken  <= '0;
      end
    end
  end

  // Pointers
  // They update at the same edge as the grant registers. Their own loops
  // cannot gain from any clock offset, so they stay at zero offset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_pointer <= REQUESTERS'(1);
      replay_turn         <= 1'b0;
    end else if (decide_now && !display_pick) begin
      if (!replay_mode && any_request && !stay) begin
        round_robin_pointer <= next_requester;
      end
      if (replay_mode) begin
        if (replay_pick || ack_visit) begin
          replay_turn <= 1'b1;
        end else if (!ack_first) begin
          replay_turn <= 1'b0;
        end
      end
    end
  end

  // Outputs
  // A grant that meets the first cycle of a tx reset pops nothing, so its
  // packet stays at the head of its source.
  logic [3:0] selected_queue;

  always_comb begin
    selected_queue = '0;
    for (int q = 0; q < 16; q++) begin
      if (grant_select[q]) begin
        selected_queue = 4'(q);
      end
    end
  end

  assign disp_ready           = grant_display && !tx_flush;
  assign cack_ready           = grant_cack && !tx_flush;
  assign cfg_resp_pop         = grant_response && !tx_flush;
  assign sched_pop_valid      = grant_flit && !tx_flush;
  assign sched_pop_queue      = selected_queue;
  assign sched_grant_flit     = grant_flit && !tx_flush;
  assign sched_grant_replay   = grant_replay && !tx_flush;
  assign sched_grant_display  = grant_display && !tx_flush;
  assign sched_grant_cack     = grant_cack && !tx_flush;
  assign sched_grant_response = grant_response && !tx_flush;
  assign sched_grant_queue    = selected_queue;

endmodule
