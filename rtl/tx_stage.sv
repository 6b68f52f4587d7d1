// PHY port registers and the phase toggle, in clk_tx
module tx_stage (
  input  logic         clk_tx,
  input  logic         rst_n,

  input  logic [127:0] hold_data,
  input  logic [31:0]  hold_header,
  input  logic         hold_first,
  input  logic         hold_valid,

  output logic         tx_toggle,
  output logic [127:0] phy_tx_data,
  output logic [31:0]  phy_tx_header,
  output logic         phy_tx_first,
  output logic         phy_tx_valid
);

  always_ff @(posedge clk_tx) begin
    if (!rst_n) begin
      tx_toggle     <= 1'b0;
      phy_tx_data   <= '0;
      phy_tx_header <= '0;
      phy_tx_first  <= 1'b0;
      phy_tx_valid  <= 1'b0;
    end else begin
      tx_toggle     <= !tx_toggle;
      phy_tx_data   <= hold_data;
      phy_tx_header <= hold_header;
      phy_tx_first  <= hold_first;
      phy_tx_valid  <= hold_valid;
    end
  end

endmodule
