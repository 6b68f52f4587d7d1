// Asynchronous FIFO with Gray-coded pointers, reset as a whole.
// Both sides synchronize the combined reset (both edges) and stop using the
// FIFO as soon as they see it. A side clears its own pointer and its copy of
// the other pointer only once it knows the other side has stopped too, and it
// opens again only when both sides have seen the release.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic               rst_n,

  input  logic               wr_clk,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               wr_open,
  output logic               wr_full,
  output logic [ADDR_BITS:0] wr_level,

  input  logic               rd_clk,
  input  logic               rd_en,
  output logic [WIDTH-1:0]   rd_data,
  output logic               rd_open,
  output logic               rd_empty
);

  logic [WIDTH-1:0] mem_q [DEPTH];

  logic               wr_run;
  logic               wr_peer_run;
  logic               wr_clear;
  logic               wr_push;
  logic [ADDR_BITS:0] wr_bin_q;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray_q;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] wr_bin_sync;

  logic               rd_run;
  logic               rd_peer_run;
  logic               rd_clear;
  logic               rd_pop;
  logic [ADDR_BITS:0] rd_bin_q;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray_q;
  logic [ADDR_BITS:0] rd_gray_sync;
  logic [ADDR_BITS:0] rd_bin_sync;
  logic [ADDR_BITS:0] rd_level;

  function automatic logic [ADDR_BITS:0] gray_to_bin(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] bin;
    bin[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  // Write side reset handshake
  sync_2ff u_wr_run_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (wr_run)
  );

  sync_2ff u_wr_peer_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_run),
    .q     (wr_peer_run)
  );

  assign wr_open  = wr_run & wr_peer_run;
  assign wr_clear = ~wr_run & ~wr_peer_run;

  // Write pointer
  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (~wr_clear),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  assign rd_bin_sync = gray_to_bin(rd_gray_sync);
  assign wr_level    = wr_bin_q - rd_bin_sync;
  assign wr_full     = ~wr_open | (wr_level == (ADDR_BITS + 1)'(DEPTH));
  assign wr_push     = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      mem_q[wr_bin_q[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Read side reset handshake
  sync_2ff u_rd_run_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rd_run)
  );

  sync_2ff u_rd_peer_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_run),
    .q     (rd_peer_run)
  );

  assign rd_open  = rd_run & rd_peer_run;
  assign rd_clear = ~rd_run & ~rd_peer_run;

  // Read pointer
  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (~rd_clear),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  assign wr_bin_sync = gray_to_bin(wr_gray_sync);
  assign rd_level    = wr_bin_sync - rd_bin_q;
  assign rd_empty    = ~rd_open | (rd_gray_q == wr_gray_sync);
  assign rd_pop      = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin_q + 1'b1;
  assign rd_data     = mem_q[rd_bin_q[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // A Gray pointer that jumps shows up as a level beyond the depth
  always @(posedge wr_clk) begin
    if (wr_open) begin
      assert (wr_level <= (ADDR_BITS + 1)'(DEPTH));
    end
  end

  always @(posedge rd_clk) begin
    if (rd_open) begin
      assert (rd_level <= (ADDR_BITS + 1)'(DEPTH));
    end
  end

endmodule
