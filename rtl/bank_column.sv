// One 64-bit column of the queue buffer: bits 64k to 64k+63 of every bank.
// The arbiter hands us at most one read and one write per cycle, on different
// banks. We register the per-bank controls next to the macros, access the
// SRAMs in the following cycle, and capture the selected bank's output one
// cycle later, so only the chosen 64 bits leave the column.

// Synthesis keeps this module whole. The four columns load identical
// controls, and merging their registers would pull three columns' address
// registers out of their fences.
(* keep_hierarchy *)
module bank_column #(
  parameter int BANK_COUNT = 4
) (
  input  logic                  clk,

  input  logic [BANK_COUNT-1:0] read_bank,
  input  logic [7:0]            read_addr,
  input  logic [BANK_COUNT-1:0] write_bank,
  input  logic [7:0]            write_addr,
  input  logic [63:0]           write_data,

  output logic [63:0]           read_data
);

  logic [7:0]            addr_q [BANK_COUNT];
  logic [BANK_COUNT-1:0] ce_q;
  logic [BANK_COUNT-1:0] we_q;
  logic [63:0]           write_data_q;
  logic [BANK_COUNT-1:0] select_q;
  logic [63:0]           bank_data [BANK_COUNT];
  logic [63:0]           read_mux;

  // Bank controls
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      addr_q[b] <= read_bank[b] ? read_addr : write_addr;
    end
    ce_q <= read_bank | write_bank;
    we_q <= write_bank;
    write_data_q <= write_data;
  end

  // Macros
  for (genvar b = 0; b < BANK_COUNT; b++) begin : gen_bank
    sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ce_q[b]),
      .we    (we_q[b]),
      .addr  (addr_q[b]),
      .wdata (write_data_q),
      .rdata (bank_data[b])
    );
  end

  // Read select and capture
  always_ff @(posedge clk) begin
    select_q <= ce_q & ~we_q;
  end

  always_comb begin
    read_mux = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      read_mux = read_mux | (bank_data[b] & {64{select_q[b]}});
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_mux;
  end

endmodule
