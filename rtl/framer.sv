// Framer: turns each grant into link words on a fixed schedule.
// A grant is valid in the core cycle that starts at a clk_tx edge, and we
// load its first word into the holding register eight cycles later, one core
// cycle before the clk_tx edge that takes it into the PHY register. Between
// the two, descriptors pass three stages that advance once per link word. A
// flit reads one beat every six cycles, so each beat lands in the cycle before
// its low half is due.
module framer #(
  parameter int SLOT_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tx_flush,

  // clk_tx phase
  input  logic                 tx_toggle,
  output logic                 slot_tick,

  // grant, valid in the grant cycle
  input  logic                 grant_flit,
  input  logic                 grant_replay,
  input  logic                 grant_display,
  input  logic                 grant_cack,
  input  logic                 grant_response,
  input  logic [3:0]           grant_queue,

  // descriptor sources
  input  logic [SLOT_BITS-1:0] qm_head_slot [16],
  input  logic [11:0]          seq_next,
  input  logic [SLOT_BITS-1:0] replay_slot,
  input  logic [3:0]           replay_queue,
  input  logic [11:0]          replay_seq,
  input  logic [63:0]          disp_data,
  input  logic [63:0]          cack_word,
  input  logic [63:0]          cfg_resp_word,

  // queue buffer reads
  output logic                 rd_req_valid,
  output logic [SLOT_BITS-1:0] rd_req_slot,
  output logic [2:0]           rd_req_beat,
  input  logic                 rd_data_valid,
  input  logic [255:0]         rd_data,

  // slot under read, for the slot release
  output logic                 read_busy,
  output logic [SLOT_BITS-1:0] read_slot,

  // holding register toward clk_tx
  output logic [127:0]         hold_data,
  output logic [31:0]          hold_header,
  output logic                 hold_first,
  output logic                 hold_valid
);

  // clk_tx phase
  // tx_toggle flips on every clk_tx edge. In the core cycle that starts at
  // that edge it differs from its last core sample, and slot_tick is loaded
  // from that difference, so it is 1 in the following cycle. The holding
  // register loads at the end of that cycle, a full core cycle before the
  // PHY register takes it.
  logic toggle_sample;
  logic slot_late;
  logic slot_zero;

  always_ff @(posedge clk) begin
    toggle_sample <= tx_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tick <= 1'b0;
      slot_late <= 1'b0;
      slot_zero <= 1'b0;
    end else begin
      slot_tick <= tx_toggle ^ toggle_sample;
      slot_late <= slot_tick;
      slot_zero <= slot_late;
    end
  end

  // Header of the granted packet
  logic        any_grant;
  logic        flit_grant;
  logic [3:0]  header_type;
  logic [3:0]  header_queue;
  logic [11:0] header_seq;
  logic [31:0] header;
  logic [63:0] short_word;

  assign any_grant  = grant_flit || grant_replay || grant_display || grant_cack || grant_response;
  assign flit_grant = grant_flit || grant_replay;

  always_comb begin
    header_type = 4'h4;
    if (flit_grant) begin
      header_type = 4'h1;
    end else if (grant_display) begin
      header_type = 4'h2;
    end else if (grant_cack) begin
      header_type = 4'h3;
    end
  end

  assign header_queue = grant_flit ? grant_queue : (grant_replay ? replay_queue : 4'h0);
  assign header_seq   = grant_flit ? seq_next : (grant_replay ? replay_seq : 12'h000);
  assign header       = {header_type, header_queue, header_seq, grant_replay, 6'd0, flit_grant ? 5'd15 : 5'd0};

  always_comb begin
    short_word = cfg_resp_word;
    if (grant_display) begin
      short_word = disp_data;
    end else if (grant_cack) begin
      short_word = cack_word;
    end
  end

  // Descriptor stages
  // A tx reset drops the flits here, which stay in flight and are replayed
  // on timeout. One-word packets wait and go out after the reset, because
  // their sources have already been popped. The last stage is cleared once
  // it has gone to the holding register, so a reset between that and the
  // next shift cannot send it twice.
  logic        stage_valid  [3];
  logic        stage_flit   [3];
  logic [31:0] stage_header [3];
  logic [63:0] stage_word   [3];
  logic [3:0]  out_words_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else if (tx_flush) begin
      for (int s = 0; s < 3; s++) begin
        if (stage_flit[s]) begin
          stage_valid[s] <= 1'b0;
        end
      end
    end else if (slot_zero) begin
      stage_valid[0] <= any_grant;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end else if (slot_tick && out_words_left == 4'd0) begin
      stage_valid[2] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_zero && !tx_flush) begin
      stage_flit[0]   <= flit_grant;
      stage_header[0] <= header;
      stage_word[0]   <= short_word;
      for (int s = 1; s < 3; s++) begin
        stage_flit[s]   <= stage_flit[s-1];
        stage_header[s] <= stage_header[s-1];
        stage_word[s]   <= stage_word[s-1];
      end
    end
  end

  // Latency check state
  // The age in core cycles since the grant feeds only the assertion below,
  // so synthesis removes it. A packet held over a tx reset is not timed.
  logic [3:0] stage_age   [3];
  logic       stage_timed [3];

  always_ff @(posedge clk) begin
    if (tx_flush) begin
      for (int s = 0; s < 3; s++) begin
        stage_timed[s] <= 1'b0;
      end
    end else if (slot_zero) begin
      stage_age[0]   <= 4'd1;
      stage_timed[0] <= 1'b1;
      for (int s = 1; s < 3; s++) begin
        stage_age[s]   <= stage_age[s-1] + 4'd1;
        stage_timed[s] <= stage_timed[s-1];
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (stage_age[s] != 4'hF) begin
          stage_age[s] <= stage_age[s] + 4'd1;
        end
      end
    end
  end

  // Beat reads
  // Requests go out on every second slot tick, from the tick right after the
  // grant. read_busy covers the last request until its data is back.
  logic       read_active;
  logic       read_skip;
  logic [2:0] read_beat;
  logic [3:0] read_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active      <= 1'b0;
      read_skip        <= 1'b0;
      read_beat        <= '0;
      rd_req_valid     <= 1'b0;
      read_outstanding <= '0;
    end else begin
      rd_req_valid     <= 1'b0;
      read_outstanding <= {read_outstanding[2:0], rd_req_valid};
      if (tx_flush) begin
        read_active <= 1'b0;
      end else if (slot_zero && flit_grant) begin
        read_active <= 1'b1;
        read_skip   <= 1'b0;
        read_beat   <= '0;
      end else if (slot_tick && read_active) begin
        read_skip <= !read_skip;
        if (!read_skip) begin
          rd_req_valid <= 1'b1;
          read_beat    <= read_beat + 3'd1;
          if (read_beat == 3'd7) begin
            read_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_zero && flit_grant) begin
      read_slot <= grant_flit ? qm_head_slot[grant_queue] : replay_slot;
    end
    if (slot_tick && read_active && !read_skip) begin
      rd_req_slot <= read_slot;
      rd_req_beat <= read_beat;
    end
  end

  assign read_busy = read_active || rd_req_valid || read_outstanding != '0;

  // Beat register
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      beat_data <= rd_data;
    end
  end

  // Holding register
  // Idle words are written as zeros. A tx reset clears the register, so the
  // first word after the reset is idle.
  logic       out_high;

  always_ff @(posedge clk) begin
    if (!rst_n || tx_flush) begin
      out_words_left <= '0;
      out_high       <= 1'b0;
      hold_data      <= '0;
      hold_header    <= '0;
      hold_first     <= 1'b0;
      hold_valid     <= 1'b0;
    end else if (slot_tick) begin
      if (out_words_left != 4'd0) begin
        out_words_left <= out_words_left - 4'd1;
        out_high       <= !out_high;
        hold_data      <= out_high ? beat_data[255:128] : beat_data[127:0];
        hold_header    <= '0;
        hold_first     <= 1'b0;
        hold_valid     <= 1'b1;
      end else if (stage_valid[2]) begin
        out_words_left <= stage_flit[2] ? 4'd15 : 4'd0;
        out_high       <= 1'b1;
        hold_data      <= stage_flit[2] ? beat_data[127:0] : {64'd0, stage_word[2]};
        hold_header    <= stage_header[2];
        hold_first     <= 1'b1;
        hold_valid     <= 1'b1;
      end else begin
        hold_data   <= '0;
        hold_header <= '0;
        hold_first  <= 1'b0;
        hold_valid  <= 1'b0;
      end
    end
  end

  // Grant-to-lane bound
  // The holding register loads at the end of this cycle and the PHY
  // register one core cycle later, so the latency is the age plus two.
  always_ff @(posedge clk) begin
    if (rst_n && !tx_flush && slot_tick && stage_valid[2]) begin
      assert (!stage_timed[2] || stage_age[2] + 4'd2 <= 4'd12);
      assert (out_words_left == 4'd0);
    end
  end

endmodule
