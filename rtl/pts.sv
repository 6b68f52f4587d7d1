module pts #(
  parameter int BANK_COUNT = 4
) (
  input  logic         clk_core,
  input  logic         clk_tx,
  input  logic         clk_pcie,
  input  logic         clk_rx,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,
  input  logic         rst_pcie_n,
  input  logic         rst_rx_n,

  // PHY
  output logic [127:0] phy_tx_data,
  output logic [31:0]  phy_tx_header,
  output logic         phy_tx_first,
  output logic         phy_tx_valid,

  // receive transport
  input  logic [63:0]  rxt_event_data,
  input  logic         rxt_event_valid,
  output logic         rxt_event_ready,

  // display
  input  logic [63:0]  disp_pkt_data,
  input  logic         disp_pkt_valid,
  output logic         disp_pkt_ready,

  // PCIe adapter
  input  logic [255:0] pcie_beat_data,
  input  logic [3:0]   pcie_beat_queue,
  input  logic         pcie_beat_first,
  input  logic         pcie_beat_valid,
  output logic         pcie_beat_ready,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
