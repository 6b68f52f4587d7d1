// Reset synchronizer that synchronizes both edges and delays them
module reset_delay #(
  parameter int STAGES = 8
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // The first two stages synchronize the pin. The rest hold the clear back
  // until the port ready registers of the other domains have fallen, so no
  // port takes a transfer into logic that is already clearing.
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_in_n};
  end

  assign rst_out_n = stage_q[STAGES-1];

endmodule
