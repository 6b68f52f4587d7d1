// Bad input for scripts/check_ports.py: a five-port top that the LEF fragment
// handoff_ports.lef gets wrong
module pts (
  input  logic       clk_core,
  output logic [1:0] phy_tx_data,
  output logic       phy_tx_valid,
  input  logic       pcie_beat_valid,
  output logic       pcie_beat_ready
);
endmodule
