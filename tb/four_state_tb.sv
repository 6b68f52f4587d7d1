// Four-state run of pts through reset and one transfer on each port
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 3.2 / 3.0;
  localparam real PCIE_PERIOD = 2.0;
  localparam real RX_PERIOD = 6.4 / 3.0;
  localparam real RESET_NS = 64.0;
  localparam int PACKETS_EXPECTED = 2;

  logic clk_core = 0;
  logic clk_tx = 0;
  logic clk_pcie = 0;
  logic clk_rx = 0;
  logic rst_core_n = 1;
  logic rst_tx_n = 1;
  logic rst_pcie_n = 1;
  logic rst_rx_n = 1;

  logic [127:0] phy_tx_data;
  logic [31:0]  phy_tx_header;
  logic         phy_tx_first;
  logic         phy_tx_valid;
  logic [63:0]  rxt_event_data = 'x;
  logic         rxt_event_valid = 0;
  logic         rxt_event_ready;
  logic [63:0]  disp_pkt_data = 'x;
  logic         disp_pkt_valid = 0;
  logic         disp_pkt_ready;
  logic [255:0] pcie_beat_data = 'x;
  logic [3:0]   pcie_beat_queue = 'x;
  logic         pcie_beat_first = 'x;
  logic         pcie_beat_valid = 0;
  logic         pcie_beat_ready;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  pts dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .clk_pcie        (clk_pcie),
    .clk_rx          (clk_rx),
    .rst_core_n      (rst_core_n),
    .rst_tx_n        (rst_tx_n),
    .rst_pcie_n      (rst_pcie_n),
    .rst_rx_n        (rst_rx_n),
    .phy_tx_data     (phy_tx_data),
    .phy_tx_header   (phy_tx_header),
    .phy_tx_first    (phy_tx_first),
    .phy_tx_valid    (phy_tx_valid),
    .rxt_event_data  (rxt_event_data),
    .rxt_event_valid (rxt_event_valid),
    .rxt_event_ready (rxt_event_ready),
    .disp_pkt_data   (disp_pkt_data),
    .disp_pkt_valid  (disp_pkt_valid),
    .disp_pkt_ready  (disp_pkt_ready),
    .pcie_beat_data  (pcie_beat_data),
    .pcie_beat_queue (pcie_beat_queue),
    .pcie_beat_first (pcie_beat_first),
    .pcie_beat_valid (pcie_beat_valid),
    .pcie_beat_ready (pcie_beat_ready),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks
  // clk_tx rises with every third clk_core edge, so both come from one counter
  int core_edge = 0;

  always begin
    #(CORE_PERIOD / 2.0);
    clk_core = !clk_core;
    if (core_edge % 6 == 0) begin
      clk_tx = 1;
    end
    if (core_edge % 6 == 3) begin
      clk_tx = 0;
    end
    core_edge = core_edge + 1;
  end

  always #(PCIE_PERIOD / 2.0) clk_pcie = !clk_pcie;
  always #(RX_PERIOD / 2.0) clk_rx = !clk_rx;

  // Checks
  // Every port output is sampled at the rising edge of its own clock, where
  // the neighbouring block takes it.
  logic checking = 0;
  int errors = 0;
  int packets = 0;
  realtime release_time;

  task automatic report_unknown(input string name, input string value);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("FOUR-STATE FAIL %s is %s at %0.3f ns, %0.3f ns after the resets ended",
               name, value, $realtime, $realtime - release_time);
    end
  endtask

  always @(posedge clk_tx) begin
    if (checking) begin
      if ($isunknown(phy_tx_valid)) report_unknown("phy_tx_valid", $sformatf("%b", phy_tx_valid));
      if ($isunknown(phy_tx_first)) report_unknown("phy_tx_first", $sformatf("%b", phy_tx_first));
      if ($isunknown(phy_tx_header)) report_unknown("phy_tx_header", $sformatf("%h", phy_tx_header));
      if ($isunknown(phy_tx_data)) report_unknown("phy_tx_data", $sformatf("%h", phy_tx_data));
      if (phy_tx_valid === 1'b1 && phy_tx_first === 1'b1) begin
        packets = packets + 1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (checking && $isunknown(disp_pkt_ready)) report_unknown("disp_pkt_ready", $sformatf("%b", disp_pkt_ready));
  end

  always @(posedge clk_pcie) begin
    if (checking && $isunknown(pcie_beat_ready)) report_unknown("pcie_beat_ready", $sformatf("%b", pcie_beat_ready));
  end

  always @(posedge clk_rx) begin
    if (checking && $isunknown(rxt_event_ready)) report_unknown("rxt_event_ready", $sformatf("%b", rxt_event_ready));
  end

  // Stimulus
  task automatic send_display(input logic [63:0] data);
    @(negedge clk_core);
    disp_pkt_data = data;
    disp_pkt_valid = 1;
    do @(posedge clk_core); while (disp_pkt_ready !== 1'b1);
    @(negedge clk_core);
    disp_pkt_valid = 0;
    disp_pkt_data = 'x;
  endtask

  task automatic send_event(input logic [63:0] data);
    @(negedge clk_rx);
    rxt_event_data = data;
    rxt_event_valid = 1;
    do @(posedge clk_rx); while (rxt_event_ready !== 1'b1);
    @(negedge clk_rx);
    rxt_event_valid = 0;
    rxt_event_data = 'x;
  endtask

  task automatic send_flit(input logic [3:0] queue);
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk_pcie);
      pcie_beat_data = {8{32'hA5C3_0000 | 32'(beat)}};
      pcie_beat_queue = queue;
      pcie_beat_first = beat == 0;
      pcie_beat_valid = 1;
      do @(posedge clk_pcie); while (pcie_beat_ready !== 1'b1);
    end
    @(negedge clk_pcie);
    pcie_beat_valid = 0;
    pcie_beat_data = 'x;
    pcie_beat_queue = 'x;
    pcie_beat_first = 'x;
  endtask

  initial begin
    // Start from an unknown state with the clocks running, then hold every
    // reset for exactly its minimum length.
    #(20 * CORE_PERIOD);
    rst_core_n = 0;
    rst_tx_n = 0;
    rst_pcie_n = 0;
    rst_rx_n = 0;
    #(RESET_NS);
    rst_core_n = 1;
    rst_tx_n = 1;
    rst_pcie_n = 1;
    rst_rx_n = 1;
    release_time = $realtime;
    checking = 1;

    // Idle while the tables clear, then one transfer on every input port.
    // The display packet and the read response of ID must reach the PHY.
    #1000;
    fork
      send_display(64'h0123_4567_89AB_CDEF);
      send_event({4'h4, 12'h000, 16'h0000, 8'h00, 8'h5A, 16'h0000});
      send_flit(4'd3);
    join
    #2000;

    if (packets != PACKETS_EXPECTED) begin
      $display("FOUR-STATE FAIL %0d packets reached the PHY, expected %0d", packets, PACKETS_EXPECTED);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d unknown samples or missing packets", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("FOUR-STATE FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
