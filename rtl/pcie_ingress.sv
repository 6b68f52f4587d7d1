// PCIe ingress: port registers in clk_pcie, an 8-entry asynchronous FIFO into
// clk_core, and the flit checker that numbers the beats of each flit and drops
// malformed flits. A dropped flit whose beat 0 has already left is cancelled
// with ing_abort. A flit cut by a reset of the FIFO is dropped the same way.
module pcie_ingress (
  input  logic         clk_pcie,
  input  logic         clk_core,
  input  logic         rst_pcie_n,
  input  logic         rst_core_n,
  input  logic         rst_n,

  input  logic [255:0] pcie_beat_data,
  input  logic [3:0]   pcie_beat_queue,
  input  logic         pcie_beat_first,
  input  logic         pcie_beat_valid,
  output logic         pcie_beat_ready,

  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [255:0] ing_data,
  output logic [3:0]   ing_queue,
  output logic [2:0]   ing_beat,
  output logic         ing_abort,

  output logic [15:0]  stat_flit_drop
);

  localparam int FIFO_DEPTH = 8;
  localparam int BEAT_BITS  = 261;

  logic       port_rst_n;
  logic       port_room;

  logic [255:0] beat_data_q;
  logic [3:0]   beat_queue_q;
  logic         beat_first_q;
  logic         beat_valid_q;

  logic                 wr_open;
  logic                 wr_full;
  logic [3:0]           wr_level;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 head_empty;
  logic                 rd_open;
  logic                 head_pop;

  logic [255:0] head_data;
  logic [3:0]   head_queue;
  logic         head_first;

  logic       flit_open_q;
  logic [2:0] beat_index_q;
  logic [3:0] flit_queue_q;
  logic       flit_cut_q;

  logic out_free;
  logic take_beat;
  logic send_abort;
  logic drop_lone;
  logic drop_count;

  // Port reset and ready
  assign port_rst_n = rst_pcie_n & rst_core_n;

  // A transfer taken while ready is 1 reaches the FIFO two edges later, so
  // we need room for the beat in the port register, the one that may be
  // taken at this edge and the one that the next edge may take.
  assign port_room = wr_open & ({1'b0, wr_level} + {4'b0, beat_valid_q} + {4'b0, pcie_beat_ready} < 5'(FIFO_DEPTH));

  // The ready register is the last stage of the port reset synchronizer, so
  // ready falls at the second clk_pcie edge after either reset pin falls.
  sync_2ff u_port_sync (
    .clk   (clk_pcie),
    .rst_n (port_room),
    .d     (port_rst_n),
    .q     (pcie_beat_ready)
  );

  // Port registers
  always_ff @(posedge clk_pcie) begin
    beat_valid_q <= pcie_beat_valid & pcie_beat_ready;
  end

  always_ff @(posedge clk_pcie) begin
    if (pcie_beat_valid && pcie_beat_ready) begin
      beat_data_q  <= pcie_beat_data;
      beat_queue_q <= pcie_beat_queue;
      beat_first_q <= pcie_beat_first;
    end
  end

  // Crossing into clk_core
  async_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .rst_n    (port_rst_n),
    .wr_clk   (clk_pcie),
    .wr_en    (beat_valid_q),
    .wr_data  ({beat_first_q, beat_queue_q, beat_data_q}),
    .wr_open  (wr_open),
    .wr_full  (wr_full),
    .wr_level (wr_level),
    .rd_clk   (clk_core),
    .rd_en    (head_pop),
    .rd_data  (head_beat),
    .rd_open  (rd_open),
    .rd_empty (head_empty)
  );

  assign head_data  = head_beat[255:0];
  assign head_queue = head_beat[259:256];
  assign head_first = head_beat[260];

  // Flit checker
  assign out_free   = ~ing_valid | ing_ready;
  assign send_abort = out_free & flit_open_q & (flit_cut_q | ~rd_open | (~head_empty & (head_first | head_queue != flit_queue_q)));
  assign drop_lone  = ~flit_open_q & ~head_empty & ~head_first;
  assign take_beat  = out_free & ~head_empty & ~send_abort & ~drop_lone;
  assign head_pop   = rst_n & (take_beat | drop_lone | (send_abort & ~head_empty & ~head_first & ~flit_cut_q & rd_open));
  assign drop_count = send_abort | drop_lone;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flit_open_q  <= 1'b0;
      beat_index_q <= '0;
      flit_cut_q   <= 1'b0;
    end else begin
      if (send_abort) begin
        flit_open_q <= 1'b0;
      end else if (take_beat && head_first) begin
        flit_open_q  <= 1'b1;
        beat_index_q <= 3'd1;
      end else if (take_beat) begin
        flit_open_q  <= beat_index_q != 3'd7;
        beat_index_q <= beat_index_q + 3'd1;
      end

      flit_cut_q <= flit_open_q & ~send_abort & (flit_cut_q | ~rd_open);
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_beat && head_first) begin
      flit_queue_q <= head_queue;
    end
  end

  // Output register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
    end else if (out_free) begin
      ing_valid <= take_beat | send_abort;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_free) begin
      ing_abort <= send_abort;
      ing_data  <= head_data;
      ing_queue <= head_first ? head_queue : flit_queue_q;
      ing_beat  <= head_first ? 3'd0 : beat_index_q;
    end
  end

  // Drop counter
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_flit_drop <= '0;
    end else if (drop_count && stat_flit_drop != 16'hFFFF) begin
      stat_flit_drop <= stat_flit_drop + 16'd1;
    end
  end

  always @(posedge clk_pcie) begin
    if (wr_open) begin
      assert (!(beat_valid_q && wr_full));
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) begin
      assert (!(head_pop && head_empty));
      assert (!(send_abort && !flit_open_q));
    end
  end

endmodule
