// Configuration registers, written and read by control packets.
// Writes land one cycle after the event, and each wide register sits on its
// own gated clock because it loads only on writes. A read builds one
// response word, which waits in the response register until the ack
// requester sends it. A read that finds the response still waiting is
// discarded and counted.
module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control packets from rx_events
  input  logic        ev_cfg_wr_valid,
  input  logic        ev_cfg_rd_valid,
  input  logic [15:0] ev_cfg_addr,
  input  logic [31:0] ev_cfg_data,
  input  logic [7:0]  ev_cfg_tag,

  // status from the other units
  input  logic [7:0]  in_flight,
  input  logic [11:0] seq_next,
  input  logic [15:0] stat_flit_drop,
  input  logic [15:0] stat_event_drop,
  input  logic        replay_start,
  input  logic        stale_ack,

  // register values
  output logic        link_enable,
  output logic        seq_load_valid,
  output logic [11:0] seq_load_value,
  output logic [23:0] replay_timeout,
  output logic [15:0] cfg_sweep_interval,
  output logic [7:0]  ack_quantum,
  output logic [7:0]  queue_quantum [16],
  output logic [63:0] calendar,

  // read response toward the ack requester
  output logic        cfg_resp_valid,
  output logic [63:0] cfg_resp_word,
  input  logic        cfg_resp_pop
);

  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_CTRL            = 16'h0001;
  localparam logic [15:0] ADDR_SEQ_NEXT        = 16'h0002;
  localparam logic [15:0] ADDR_REPLAY_TIMEOUT  = 16'h0003;
  localparam logic [15:0] ADDR_SWEEP_INTERVAL  = 16'h0004;
  localparam logic [15:0] ADDR_ACK_QUANTUM     = 16'h0005;
  localparam logic [15:0] ADDR_CALENDAR_LO     = 16'h0020;
  localparam logic [15:0] ADDR_CALENDAR_HI     = 16'h0021;
  localparam logic [15:0] ADDR_IN_FLIGHT       = 16'h0030;
  localparam logic [15:0] ADDR_FLIT_DROP       = 16'h0031;
  localparam logic [15:0] ADDR_EVENT_DROP      = 16'h0032;
  localparam logic [15:0] ADDR_READ_DROP       = 16'h0033;
  localparam logic [15:0] ADDR_REPLAY_COUNT    = 16'h0034;
  localparam logic [15:0] ADDR_STALE_ACK       = 16'h0035;

  localparam logic [31:0] BLOCK_ID = 32'h5054_5301;

  // Event register
  logic        write_valid_q;
  logic        read_valid_q;
  logic [15:0] addr_q;
  logic [31:0] data_q;
  logic [7:0]  tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      write_valid_q <= ev_cfg_wr_valid;
      read_valid_q  <= ev_cfg_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= ev_cfg_addr;
    data_q <= ev_cfg_data;
    tag_q  <= ev_cfg_tag;
  end

  // Write decode
  logic write_ctrl;
  logic write_seq_next;
  logic write_timeout;
  logic write_sweep;
  logic write_ack_quantum;
  logic write_calendar_lo;
  logic write_calendar_hi;
  logic quantum_page;

  assign write_ctrl        = write_valid_q && addr_q == ADDR_CTRL;
  assign write_seq_next    = write_valid_q && addr_q == ADDR_SEQ_NEXT;
  assign write_timeout     = write_valid_q && addr_q == ADDR_REPLAY_TIMEOUT;
  assign write_sweep       = write_valid_q && addr_q == ADDR_SWEEP_INTERVAL;
  assign write_ack_quantum = write_valid_q && addr_q == ADDR_ACK_QUANTUM;
  assign write_calendar_lo = write_valid_q && addr_q == ADDR_CALENDAR_LO;
  assign write_calendar_hi = write_valid_q && addr_q == ADDR_CALENDAR_HI;
  assign quantum_page      = addr_q[15:4] == 12'h001;

  // Link enable and sequence load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable    <= 1'b0;
      seq_load_valid <= 1'b0;
    end else begin
      if (write_ctrl) begin
        link_enable <= data_q[0];
      end
      seq_load_valid <= write_seq_next && !link_enable;
    end
  end

  always_ff @(posedge clk) begin
    seq_load_value <= data_q[11:0];
  end

  // Gated register bank
  // The clock runs during reset as well, so that the synchronous reset
  // values load.
  logic clk_timeout;
  logic clk_sweep;
  logic clk_ack_quantum;
  logic clk_calendar_lo;
  logic clk_calendar_hi;

  clock_gate u_gate_timeout (
    .clk         (clk),
    .enable      (write_timeout || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_timeout)
  );

  clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (write_sweep || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_sweep)
  );

  clock_gate u_gate_ack_quantum (
    .clk         (clk),
    .enable      (write_ack_quantum || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ack_quantum)
  );

  clock_gate u_gate_calendar_lo (
    .clk         (clk),
    .enable      (write_calendar_lo || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_calendar_lo)
  );

  clock_gate u_gate_calendar_hi (
    .clk         (clk),
    .enable      (write_calendar_hi || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_calendar_hi)
  );

  always_ff @(posedge clk_timeout) begin
    if (!rst_n) begin
      replay_timeout <= 24'h00_1000;
    end else begin
      replay_timeout <= data_q[23:0];
    end
  end

  always_ff @(posedge clk_sweep) begin
    if (!rst_n) begin
      cfg_sweep_interval <= 16'd4;
    end else begin
      cfg_sweep_interval <= data_q[15:0];
    end
  end

  always_ff @(posedge clk_ack_quantum) begin
    if (!rst_n) begin
      ack_quantum <= 8'd4;
    end else begin
      ack_quantum <= data_q[7:0];
    end
  end

  logic [31:0] calendar_lo;
  logic [31:0] calendar_hi;

  always_ff @(posedge clk_calendar_lo) begin
    if (!rst_n) begin
      calendar_lo <= 32'h0101_0101;
    end else begin
      calendar_lo <= data_q;
    end
  end

  always_ff @(posedge clk_calendar_hi) begin
    if (!rst_n) begin
      calendar_hi <= 32'h0101_0101;
    end else begin
      calendar_hi <= data_q;
    end
  end

  assign calendar = {calendar_hi, calendar_lo};

  logic [127:0] quantum_bank;

  for (genvar q = 0; q < 16; q++) begin : gen_quantum
    logic       write_quantum;
    logic       clk_quantum;
    logic [7:0] quantum;

    assign write_quantum = write_valid_q && quantum_page && addr_q[3:0] == q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_quantum || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_quantum)
    );

    always_ff @(posedge clk_quantum) begin
      if (!rst_n) begin
        quantum <= 8'd16;
      end else begin
        quantum <= data_q[7:0];
      end
    end

    assign quantum_bank[8*q +: 8] = quantum;
  end

  // A quantum written below 16 is used as 16, and reads back as written
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      queue_quantum[entry] = quantum_bank[8*entry+4 +: 4] == 4'd0 ? 8'd16 : quantum_bank[8*entry +: 8];
    end
  end

  // Event counters
  logic [15:0] read_drop_count;
  logic [15:0] replay_count;
  logic [15:0] stale_ack_count;
  logic        read_taken;
  logic        read_dropped;

  assign read_taken   = read_valid_q && (!cfg_resp_valid || cfg_resp_pop);
  assign read_dropped = read_valid_q && !read_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_drop_count <= '0;
      replay_count    <= '0;
      stale_ack_count <= '0;
    end else begin
      if (read_dropped && read_drop_count != 16'hFFFF) begin
        read_drop_count <= read_drop_count + 16'd1;
      end
      if (replay_start && replay_count != 16'hFFFF) begin
        replay_count <= replay_count + 16'd1;
      end
      if (stale_ack && stale_ack_count != 16'hFFFF) begin
        stale_ack_count <= stale_ack_count + 16'd1;
      end
    end
  end

  // Read mux
  // A SEQ_NEXT write reaches the replay unit one cycle after it leaves here,
  // so a read right behind it takes the value from the load instead.
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (quantum_page) begin
      read_data = {24'd0, quantum_bank[8*addr_q[3:0] +: 8]};
    end
    case (addr_q)
      ADDR_ID:             read_data = BLOCK_ID;
      ADDR_CTRL:           read_data = {31'd0, link_enable};
      ADDR_SEQ_NEXT:       read_data = {20'd0, seq_load_valid ? seq_load_value : seq_next};
      ADDR_REPLAY_TIMEOUT: read_data = {8'd0, replay_timeout};
      ADDR_SWEEP_INTERVAL: read_data = {16'd0, cfg_sweep_interval};
      ADDR_ACK_QUANTUM:    read_data = {24'd0, ack_quantum};
      ADDR_CALENDAR_LO:    read_data = calendar[31:0];
      ADDR_CALENDAR_HI:    read_data = calendar[63:32];
      ADDR_IN_FLIGHT:      read_data = {24'd0, in_flight};
      ADDR_FLIT_DROP:      read_data = {16'd0, stat_flit_drop};
      ADDR_EVENT_DROP:     read_data = {16'd0, stat_event_drop};
      ADDR_READ_DROP:      read_data = {16'd0, read_drop_count};
      ADDR_REPLAY_COUNT:   read_data = {16'd0, replay_count};
      ADDR_STALE_ACK:      read_data = {16'd0, stale_ack_count};
      default:             ;
    endcase
  end

  // Response register
  logic clk_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_resp_valid <= 1'b0;
    end else if (read_taken) begin
      cfg_resp_valid <= 1'b1;
    end else if (cfg_resp_pop) begin
      cfg_resp_valid <= 1'b0;
    end
  end

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    cfg_resp_word <= {8'd0, tag_q, addr_q, read_data};
  end

endmodule
