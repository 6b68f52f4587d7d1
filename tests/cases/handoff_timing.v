// Netlist for the read-back's bad SDC cases: one display-ready flop
module pts (clk_core,
    disp_pkt_valid,
    disp_pkt_ready);
 input clk_core;
 input disp_pkt_valid;
 output disp_pkt_ready;

 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk_core),
    .D(disp_pkt_valid),
    .QN(disp_pkt_ready));
endmodule
