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
  input  logic [4:0]           buf_wr_block,
  input  logic [2:0]           buf_wr_residue,
  input  logic [2:0]           buf_wr_beat,
  input  logic [255:0]         buf_wr_data
);

  localparam int SLOT_COUNT   = 32 * BANK_COUNT;
  localparam int READ_LATENCY = 4;
  localparam bit BANK_POW2    = (BANK_COUNT & (BANK_COUNT - 1)) == 0;

  typedef struct packed {
    logic [BANK_COUNT-1:0] bank;
    logic [7:0]            addr;
  } place_t;

  // Bank and address of a line. We split the slot as s = BANK_COUNT * block
  // + residue, by table because a divider by 3 or 5 is twice as deep. With
  // j = 8 * residue + b, the bank is j mod BANK_COUNT and the address is
  // {block, j div BANK_COUNT}, and both come from a 6-input table. Writes
  // come with the slot already split by the queue manager.
  function automatic place_t beat_place(logic [4:0] block, logic [2:0] residue, logic [2:0] beat);
    logic [BANK_COUNT-1:0] bank;
    logic [2:0]            low;

    bank = '0;
    low = '0;
    for (int j = 0; j < 8 * BANK_COUNT; j++) begin
      if ({residue, beat} == 6'(j)) begin
        bank[j % BANK_COUNT] = 1'b1;
        low = low | 3'(j / BANK_COUNT);
      end
    end
    return {bank, block, low};
  endfunction

  function automatic place_t line_place(logic [SLOT_BITS-1:0] slot, logic [2:0] beat);
    logic [4:0] block;
    logic [2:0] residue;

    if (BANK_POW2) begin
      block = 5'(slot / SLOT_BITS'(BANK_COUNT));
      residue = 3'(slot % SLOT_BITS'(BANK_COUNT));
    end else begin
      block = '0;
      residue = '0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (slot == SLOT_BITS'(s)) begin
          block = block | 5'(s / BANK_COUNT);
          residue = residue | 3'(s % BANK_COUNT);
        end
      end
    end
    return beat_place(block, residue, beat);
  endfunction

  // Read request stage
  logic [READ_LATENCY-1:0] read_valid_q;
  logic [BANK_COUNT-1:0]   read_bank_q;
  logic [7:0]              read_addr_q;
  place_t                  read_place;

  assign read_place = line_place(rd_req_slot, rd_req_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      read_bank_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[READ_LATENCY-2:0], rd_req_valid};
      read_bank_q <= read_place.bank & {BANK_COUNT{rd_req_valid}};
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_place.addr;
  end

  assign rd_data_valid = read_valid_q[READ_LATENCY-1];

  // Write queue. The head entry's bank and address are copied into their
  // own register, because the arbitration path cannot afford the head
  // pointer's fanout to the 256-bit data mux.
  logic [1:0]   write_valid_q;
  logic         write_head_q;
  logic         write_tail_q;
  place_t       write_place_q [2];
  logic [255:0] write_data_q [2];
  place_t       head_place_q;
  place_t       push_place;
  logic         write_push;
  logic         write_pop;

  assign buf_wr_ready = rst_n & ~(&write_valid_q);
  assign write_push = buf_wr_valid & buf_wr_ready;
  assign push_place = beat_place(buf_wr_block, buf_wr_residue, buf_wr_beat);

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

  // An empty entry loads the write port in every cycle, so the 256-bit
  // enable comes from the valid flag alone and not from buf_wr_valid.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!write_valid_q[e]) begin
        write_place_q[e] <= push_place;
        write_data_q[e] <= buf_wr_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop && write_valid_q[~write_head_q]) begin
      head_place_q <= write_place_q[~write_head_q];
    end else if (write_pop || !write_valid_q[write_head_q]) begin
      head_place_q <= push_place;
    end
  end

  // Bank arbitration, reads first
  logic [BANK_COUNT-1:0] write_bank;
  logic [255:0]          write_data;

  assign write_pop = write_valid_q[write_head_q] & ((read_bank_q & head_place_q.bank) == '0);
  assign write_bank = head_place_q.bank & {BANK_COUNT{write_pop}};
  assign write_data = write_data_q[write_head_q];

  // Bank columns
  for (genvar k = 0; k < 4; k++) begin : gen_column
    bank_column #(
      .BANK_COUNT (BANK_COUNT)
    ) u_column (
      .clk        (clk),
      .read_bank  (read_bank_q),
      .read_addr  (read_addr_q),
      .write_bank (write_bank),
      .write_addr (head_place_q.addr),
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
      write_split: assert (!buf_wr_valid || push_place == line_place(buf_wr_slot, buf_wr_beat));
      read_after_write: assert (!(write_valid_q[0] && write_place_q[0] == {read_bank_q, read_addr_q})
                                && !(write_valid_q[1] && write_place_q[1] == {read_bank_q, read_addr_q}));
      head_copy: assert (!write_valid_q[write_head_q] || head_place_q == write_place_q[write_head_q]);
    end
  end

endmodule
