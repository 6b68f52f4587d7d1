// Display input: port register at the pins and a 4-entry packet FIFO whose
// head goes to the scheduler. disp_pkt_ready stays low through a core reset
// and while rst_tx_n holds the link.
module display_in (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_n,
  input  logic        tx_reset_active,

  input  logic [63:0] disp_pkt_data,
  input  logic        disp_pkt_valid,
  output logic        disp_pkt_ready,

  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [63:0] disp_data
);

  localparam int FIFO_DEPTH = 4;

  logic        port_room;
  logic [63:0] pkt_data_q;
  logic        pkt_valid_q;

  logic [63:0] mem_q [FIFO_DEPTH];
  logic [2:0]  wr_ptr_q;
  logic [2:0]  rd_ptr_q;
  logic [2:0]  level;
  logic        pop;

  // Port ready
  assign level = wr_ptr_q - rd_ptr_q;

  // Room for the packet in the port register, the one that may be taken at
  // this edge and the one that the next edge may take.
  assign port_room = rst_n & ~tx_reset_active & ({1'b0, level} + {3'b0, pkt_valid_q} + {3'b0, disp_pkt_ready} < 4'(FIFO_DEPTH));

  // The ready register is the last stage of the port reset synchronizer, so
  // ready falls at the second clk_core edge after rst_core_n falls.
  sync_2ff u_port_sync (
    .clk   (clk_core),
    .rst_n (port_room),
    .d     (rst_core_n),
    .q     (disp_pkt_ready)
  );

  // Port register
  always_ff @(posedge clk_core) begin
    pkt_valid_q <= disp_pkt_valid & disp_pkt_ready;
  end

  always_ff @(posedge clk_core) begin
    if (disp_pkt_valid && disp_pkt_ready) begin
      pkt_data_q <= disp_pkt_data;
    end
  end

  // Packet FIFO
  assign disp_valid = level != 3'd0;
  assign disp_data  = mem_q[rd_ptr_q[1:0]];
  assign pop        = disp_valid & disp_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
    end else begin
      if (pkt_valid_q) begin
        wr_ptr_q <= wr_ptr_q + 3'd1;
      end
      if (pop) begin
        rd_ptr_q <= rd_ptr_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pkt_valid_q) begin
      mem_q[wr_ptr_q[1:0]] <= pkt_data_q;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) begin
      assert (!(pkt_valid_q && level == 3'(FIFO_DEPTH)));
    end
  end

endmodule
