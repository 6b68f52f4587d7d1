// Scan shift through the 16 chains of the pts netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic shift_clock = 0;
  logic rst_n = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [127:0] phy_tx_data;
  logic [31:0]  phy_tx_header;
  logic         phy_tx_first;
  logic         phy_tx_valid;
  logic         rxt_event_ready;
  logic         disp_pkt_ready;
  logic         pcie_beat_ready;

  // The resets stay released, so clock-gate enables come from shifted state
  // and only the SE pin keeps the gated clocks running.
  pts dut (
    .clk_core        (shift_clock),
    .clk_tx          (shift_clock),
    .clk_pcie        (shift_clock),
    .clk_rx          (shift_clock),
    .rst_core_n      (rst_n),
    .rst_tx_n        (rst_n),
    .rst_pcie_n      (rst_n),
    .rst_rx_n        (rst_n),
    .phy_tx_data     (phy_tx_data),
    .phy_tx_header   (phy_tx_header),
    .phy_tx_first    (phy_tx_first),
    .phy_tx_valid    (phy_tx_valid),
    .rxt_event_data  (64'd0),
    .rxt_event_valid (1'b0),
    .rxt_event_ready (rxt_event_ready),
    .disp_pkt_data   (64'd0),
    .disp_pkt_valid  (1'b0),
    .disp_pkt_ready  (disp_pkt_ready),
    .pcie_beat_data  (256'd0),
    .pcie_beat_queue (4'd0),
    .pcie_beat_first (1'b0),
    .pcie_beat_valid (1'b0),
    .pcie_beat_ready (pcie_beat_ready),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) shift_clock = !shift_clock;

  int errors = 0;
  int flop_checks = 0;
  int output_checks = 0;
  int expected_checks;

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("SCAN FAIL %s", message);
    end
  endtask

  `include "scan_chains.svh"

  // Every SDFH stage inverts. After e edges the flop at position k holds the
  // bit applied before edge e-k, inverted k+1 times.
  task automatic check_flop(input int chain, input int position, input int edge_count,
                            input logic value, input string name);
    logic expected;
    expected = stream[chain][edge_count - 1 - position] ^ (position % 2 == 0);
    flop_checks = flop_checks + 1;
    if (value !== expected) begin
      report($sformatf("chain %0d position %0d %s: QN is %b after %0d shifts, expected %b",
                       chain, position, name, value, edge_count, expected));
    end
  endtask

  task automatic check_gate(input logic value, input string name);
    if (value !== 1'b1) begin
      report($sformatf("clock gate %s has SE = %b in shift", name, value));
    end
  endtask

  task automatic check_outputs(input int edge_count);
    int length;
    logic expected;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      length = chain_length[chain];
      if (edge_count >= length) begin
        expected = stream[chain][edge_count - length] ^ (length % 2 == 1);
        output_checks = output_checks + 1;
        if (scan_out[chain] !== expected) begin
          report($sformatf("scan_out[%0d] is %b after %0d shifts, expected the bit applied %0d shifts earlier, %s",
                           chain, scan_out[chain], edge_count, length,
                           length % 2 == 1 ? "inverted" : "not inverted"));
        end
      end
    end
  endtask

  // Shift
  // scan_in changes at the falling edge, and the checks read the chains
  // there, half a period after the rising edge.
  initial begin
    load_chains();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = stream[chain][0];
    end

    for (int edge_count = 1; edge_count <= SHIFT_EDGES; edge_count++) begin
      @(negedge shift_clock);
      if (edge_count == 1 || edge_count == SHIFT_EDGES) begin
        check_clock_gates();
      end
      check_outputs(edge_count);
      if (edge_count >= LONGEST) begin
        check_flops(edge_count);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream[chain][edge_count];
      end
    end

    expected_checks = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      expected_checks = expected_checks + SHIFT_EDGES - chain_length[chain] + 1;
    end
    if (output_checks != expected_checks) begin
      report($sformatf("%0d scan_out checks ran, expected %0d", output_checks, expected_checks));
    end
    if (flop_checks != FLOP_COUNT * (SHIFT_EDGES - LONGEST + 1)) begin
      report($sformatf("%0d flop checks ran, expected %0d", flop_checks, FLOP_COUNT * (SHIFT_EDGES - LONGEST + 1)));
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d flops, %0d clock gates, %0d shifts, %0d flop and %0d scan_out checks",
               CHAIN_COUNT, FLOP_COUNT, GATE_COUNT, SHIFT_EDGES, flop_checks, output_checks);
    end else begin
      $display("SCAN SHIFT FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
