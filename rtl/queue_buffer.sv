// Flit storage: BANK_COUNT banks of 256 lines x 256 bits, cut into four
// bit-sliced bank columns. Beat b of slot s is line i = 8s + b, kept in bank
// i mod BANK_COUNT at address i div BANK_COUNT. Reads are never delayed and
// return data exactly READ_LATENCY cycles after the request. Writes wait in a
// two-entry queue and go to their bank in any cycle that the bank is not read.
module queue_buffer #(
  parameter int BANK_COUNT = 4,
  parameter int SLOT_BITS  = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rd_req_valid,
  input  logic [SLOT_BITS-1:0] rd_req_slot,
  input  logic [2:0]           rd_req_beat,
  output logic                 rd_data_valid,
  output logic [255:0]         rd_data,

  input  logic                 buf_wr_valid,
  output logic                 buf_wr_ready,
  input  logic [SLOT_BITS-1:0] buf_wr_slot,
  input  logic [2:0]           buf_wr_beat,
  input  logic [255:0]         buf_wr_data
);

  localparam int SLOT_COUNT   = 32 * BANK_COUNT;
  localparam int READ_LATENCY = 4;
  localparam bit BANK_POW2    = (BANK_COUNT & (BANK_COUNT - 1)) == 0;

  // Line i = 8s + b as (s div BANK_COUNT, s mod BANK_COUNT, b). With
  // j = 8 * residue + beat, the bank is j mod BANK_COUNT and the address is
  // {block, j div BANK_COUNT}, so no wide division is left after this split.
  typedef struct packed {
    logic [4:0] block;
    logic [2:0] residue;
    logic [2:0] beat;
  } line_t;

  // Constant division of the slot by table, because a divider by 3 or 5
  // is more than twice as deep.
  function automatic line_t split_line(logic [SLOT_BITS-1:0] slot, logic [2:0] beat);
    line_t line;
    line.beat = beat;
    if (BANK_POW2) begin
      line.block = 5'(slot / SLOT_BITS'(BANK_COUNT));
      line.residue = 3'(slot % SLOT_BITS'(BANK_COUNT));
    end else begin
      line.block = '0;
      line.residue = '0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (slot == SLOT_BITS'(s)) begin
          line.block = line.block | 5'(s / BANK_COUNT);
          line.residue = line.residue | 3'(s % BANK_COUNT);
        end
      end
    end
    return line;
  endfunction

  function automatic logic [BANK_COUNT-1:0] line_bank(logic [2:0] residue, logic [2:0] beat);
    logic [BANK_COUNT-1:0] bank;
    bank = '0;
    for (int j = 0; j < 8 * BANK_COUNT; j++) begin
      if ({residue, beat} == 6'(j)) begin
        bank[j % BANK_COUNT] = 1'b1;
      end
    end
    return bank;
  endfunction

  function automatic logic [7:0] line_addr(line_t line);
    logic [2:0] low;
    low = '0;
    for (int j = 0; j < 8 * BANK_COUNT; j++) begin
      if ({line.residue, line.beat} == 6'(j)) begin
        low = low | 3'(j / BANK_COUNT);
      end
    end
    return {line.block, low};
  endfunction

  // Read request stage
  logic [READ_LATENCY-1:0] read_valid_q;
  line_t                   read_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[READ_LATENCY-2:0], rd_req_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_line_q <= split_line(rd_req_slot, rd_req_beat);
  end

  assign rd_data_valid = read_valid_q[READ_LATENCY-1];

  // Write queue. The head entry's line is copied into its own register,
  // because the arbitration path cannot afford the head pointer's fanout to
  // the 256-bit data mux.
  logic [1:0]   write_valid_q;
  logic         write_head_q;
  logic         write_tail_q;
  line_t        write_line_q [2];
  logic [255:0] write_data_q [2];
  line_t        head_line_q;
  line_t        push_line;
  logic         write_push;
  logic         write_pop;

  assign buf_wr_ready = rst_n & ~(&write_valid_q);
  assign write_push = buf_wr_valid & buf_wr_ready;
  assign push_line = split_line(buf_wr_slot, buf_wr_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
      write_head_q <= 1'b0;
      write_tail_q <= 1'b0;
    end else begin
      if (write_push) begin
        write_valid_q[write_tail_q] <= 1'b1;
        write_tail_q <= ~write_tail_q;
      end
      if (write_pop) begin
        write_valid_q[write_head_q] <= 1'b0;
        write_head_q <= ~write_head_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_line_q[write_tail_q] <= push_line;
      write_data_q[write_tail_q] <= buf_wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop && write_valid_q[~write_head_q]) begin
      head_line_q <= write_line_q[~write_head_q];
    end else if (write_pop || !write_valid_q[write_head_q]) begin
      head_line_q <= push_line;
    end
  end

  // Bank arbitration, reads first
  logic [BANK_COUNT-1:0] read_bank;
  logic [7:0]            read_addr;
  logic [BANK_COUNT-1:0] write_target;
  logic [BANK_COUNT-1:0] write_bank;
  logic [7:0]            write_addr;
  logic [255:0]          write_data;

  assign read_bank = line_bank(read_line_q.residue, read_line_q.beat) & {BANK_COUNT{read_valid_q[0]}};
  assign read_addr = line_addr(read_line_q);
  assign write_target = line_bank(head_line_q.residue, head_line_q.beat);
  assign write_pop = write_valid_q[write_head_q] & ((read_bank & write_target) == '0);
  assign write_bank = write_target & {BANK_COUNT{write_pop}};
  assign write_addr = line_addr(head_line_q);
  assign write_data = write_data_q[write_head_q];

  // Bank columns
  for (genvar k = 0; k < 4; k++) begin : gen_column
    bank_column #(
      .BANK_COUNT (BANK_COUNT)
    ) u_column (
      .clk        (clk),
      .read_bank  (read_bank),
      .read_addr  (read_addr),
      .write_bank (write_bank),
      .write_addr (write_addr),
      .write_data (write_data[64*k +: 64]),
      .read_data  (rd_data[64*k +: 64])
    );
  end

  // Request checks. A read of a line whose write is still queued would
  // return the old contents.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_slot_range: assert (!rd_req_valid || rd_req_slot < SLOT_BITS'(SLOT_COUNT));
      write_slot_range: assert (!buf_wr_valid || buf_wr_slot < SLOT_BITS'(SLOT_COUNT));
      for (int e = 0; e < 2; e++) begin
        assert (!(read_valid_q[0] && write_valid_q[e] && write_line_q[e] == read_line_q));
      end
      head_copy: assert (!write_valid_q[write_head_q] || head_line_q == write_line_q[write_head_q]);
    end
  end

endmodule
