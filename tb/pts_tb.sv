// Self-checking top-level testbench of pts
module pts_tb;
  import pts_ref_pkg::*;

  logic clk_core = 0;
  logic clk_tx = 0;
  logic clk_pcie = 0;
  logic clk_rx = 0;
  logic rst_core_n = 1;
  logic rst_tx_n = 1;
  logic rst_pcie_n = 1;
  logic rst_rx_n = 1;

  logic [127:0] phy_tx_data;
  logic [31:0]  phy_tx_header;
  logic         phy_tx_first;
  logic         phy_tx_valid;
  logic [63:0]  rxt_event_data = 0;
  logic         rxt_event_valid = 0;
  logic         rxt_event_ready;
  logic [63:0]  disp_pkt_data = 0;
  logic         disp_pkt_valid = 0;
  logic         disp_pkt_ready;
  logic [255:0] pcie_beat_data = 0;
  logic [3:0]   pcie_beat_queue = 0;
  logic         pcie_beat_first = 0;
  logic         pcie_beat_valid = 0;
  logic         pcie_beat_ready;
  logic [15:0]  scan_out;

  pts dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .clk_pcie        (clk_pcie),
    .clk_rx          (clk_rx),
    .rst_core_n      (rst_core_n),
    .rst_tx_n        (rst_tx_n),
    .rst_pcie_n      (rst_pcie_n),
    .rst_rx_n        (rst_rx_n),
    .phy_tx_data     (phy_tx_data),
    .phy_tx_header   (phy_tx_header),
    .phy_tx_first    (phy_tx_first),
    .phy_tx_valid    (phy_tx_valid),
    .rxt_event_data  (rxt_event_data),
    .rxt_event_valid (rxt_event_valid),
    .rxt_event_ready (rxt_event_ready),
    .disp_pkt_data   (disp_pkt_data),
    .disp_pkt_valid  (disp_pkt_valid),
    .disp_pkt_ready  (disp_pkt_ready),
    .pcie_beat_data  (pcie_beat_data),
    .pcie_beat_queue (pcie_beat_queue),
    .pcie_beat_first (pcie_beat_first),
    .pcie_beat_valid (pcie_beat_valid),
    .pcie_beat_ready (pcie_beat_ready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  pts_ref model = new();

  string   test_name = "random";
  bit      trace = 0;
  int      seed = 1;
  real     core_period = 3.2 / 3.0;
  longint  core_cycle = 0;
  longint  tx_cycle = 0;
  longint  pcie_cycle = 0;
  int      queue_sent[16];

  //----------------------------------------------------------------
  // Random numbers and packet contents
  //----------------------------------------------------------------

  // Own generator, so that runs repeat whatever the simulator does with $urandom
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] a, logic [31:0] b);
    logic [31:0] x;
    x = (a * 32'h9e37_79b1) ^ (b + 32'h7f4a_7c15);
    x = x ^ (x >> 16);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Bits 31:0 of every beat carry the flit key, 39:32 the beat and 43:40
  // the queue, so a beat from another flit is seen at once
  function automatic logic [255:0] beat_data(logic [31:0] key, int beat, logic [3:0] queue);
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = mix32(key, 32'(beat * 8 + k));
    data[31:0] = key;
    data[39:32] = 8'(beat);
    data[43:40] = queue;
    return data;
  endfunction

  //----------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------

  // A clock that stops halts low at the end of a period and restarts with
  // a whole high phase, as behind the lock gate of a PLL
  bit core_clock_stop = 0;
  bit core_clock_stopped = 0;
  bit rx_clock_stop = 0;
  bit rx_clock_stopped = 0;

  // clk_core and clk_tx come from one time base: every edge is placed from
  // the start of its clk_tx period, so rounding never accumulates. After a
  // stop both restart together on a clk_tx edge.
  task automatic run_core_clocks();
    realtime tx_period;
    realtime base;
    realtime target;
    tx_period = 3.0 * core_period;
    base = 0;
    forever begin
      if (core_clock_stop) begin
        core_clock_stopped = 1;
        wait (!core_clock_stop);
        core_clock_stopped = 0;
        base = $realtime;
      end
      for (int k = 0; k < 6; k++) begin
        target = base + k * tx_period / 6.0;
        if (target > $realtime)
          #(target - $realtime);
        clk_core = (k % 2 == 0);
        if (k == 0)
          clk_tx = 1;
        if (k == 3)
          clk_tx = 0;
      end
      base = base + tx_period;
      #(base - $realtime);
    end
  endtask

  bit      clocks_on = 0;
  realtime pcie_phase = 0;
  realtime rx_phase = 0;

  initial begin
    realtime base;
    wait (clocks_on);
    #(pcie_phase);
    base = $realtime;
    forever begin
      clk_pcie = 1;
      #(base + 1.0 - $realtime);
      clk_pcie = 0;
      base = base + 2.0;
      #(base - $realtime);
    end
  end

  // 2.1333 ns, placed from a running base for the same reason
  initial begin
    realtime base;
    wait (clocks_on);
    #(rx_phase);
    base = $realtime;
    forever begin
      if (rx_clock_stop) begin
        rx_clock_stopped = 1;
        wait (!rx_clock_stop);
        rx_clock_stopped = 0;
        base = $realtime;
      end
      clk_rx = 1;
      #(base + 3.2 / 3.0 - $realtime);
      clk_rx = 0;
      base = base + 6.4 / 3.0;
      #(base - $realtime);
    end
  end

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    model.now = core_cycle;
  end

  //----------------------------------------------------------------
  // Reset checks on the ready outputs
  //----------------------------------------------------------------

  // Ready may still be 1 on the first three edges of its own clock after a
  // reset pin falls. What is taken then is lost with the FIFO, so the model
  // treats it as optional; a transfer on a later edge is a fault.
  localparam int READY_FALL_EDGES = 3;

  // A clock edge in the same time step as a reset fall may act on either
  // side of it in the design, so such an edge is not counted
  realtime reset_fell_at = -1;

  int pcie_reset_edges = 0;
  int rx_reset_edges = 0;
  int display_reset_edges = 0;
  int display_tx_reset_edges = 0;

  // Once the last reset behind a port has risen, its ready must come back,
  // and the edge at which it does must carry a transfer. Every port is
  // loaded before each release, so an idle first edge is a bench fault. The
  // specification gives no figure for the return, so the limit is only a
  // hang check.
  localparam realtime READY_RETURN_NS = 3000;

  realtime pcie_reopen_from = -1;
  realtime rx_reopen_from = -1;
  realtime display_reopen_from = -1;
  realtime pcie_reopen_most = 0;
  realtime rx_reopen_most = 0;
  realtime display_reopen_most = 0;
  int      first_transfers = 0;

  function automatic void check_reopen(string port, bit ready, bit valid, ref realtime from, ref realtime most);
    if (from < 0)
      return;
    if (ready) begin
      if (!valid)
        model.fail($sformatf("bench fault: nothing offered on the %s port in the first cycle of ready after a reset", port));
      if ($realtime - from > most)
        most = $realtime - from;
      first_transfers++;
      from = -1;
    end else if ($realtime - from > READY_RETURN_NS) begin
      model.fail($sformatf("%s ready still low %0.1f ns after the last reset behind it rose", port, $realtime - from));
      from = -1;
    end
  endfunction

  always @(posedge clk_pcie)
    if (rst_pcie_n && rst_core_n)
      check_reopen("PCIe", pcie_beat_ready, pcie_beat_valid, pcie_reopen_from, pcie_reopen_most);

  always @(posedge clk_rx)
    if (rst_rx_n && rst_core_n)
      check_reopen("receive", rxt_event_ready, rxt_event_valid, rx_reopen_from, rx_reopen_most);

  always @(posedge clk_core)
    if (rst_core_n && rst_tx_n)
      check_reopen("display", disp_pkt_ready, disp_pkt_valid, display_reopen_from, display_reopen_most);

  //----------------------------------------------------------------
  // PCIe adapter
  //----------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic [3:0]   queue;
    logic         first;
  } beat_t;

  beat_t       pcie_pending[$];
  bit          pcie_presented = 0;
  bit          pcie_abandon = 0;
  int          pcie_gap_percent = 0;
  bit          pcie_auto = 0;
  int          pcie_auto_backlog = 24;
  int          pcie_malformed_percent = 0;
  int          pcie_queue_mode = 0;
  logic [15:0] pcie_queue_mask = 16'hffff;
  int          pcie_fixed_queue = 0;
  longint      pcie_beats_taken = 0;
  longint      pcie_first_take = -1;
  longint      pcie_last_take = -1;
  int unsigned flit_key = 0;
  int          queue_pushed[16];
  int          pcie_ready_low = 0;
  int          pcie_ready_low_limit = 0;

  function automatic void push_flit(logic [3:0] queue);
    beat_t beat;
    flit_key++;
    for (int b = 0; b < 8; b++) begin
      beat.data = beat_data(flit_key, b, queue);
      beat.queue = queue;
      beat.first = (b == 0);
      pcie_pending.push_back(beat);
    end
    queue_pushed[queue]++;
  endfunction

  function automatic void push_malformed_flit(logic [3:0] queue);
    beat_t beat;
    int    kind;
    int    length;
    int    bad_beat;
    logic [3:0] other;
    flit_key++;
    kind = random_range(0, 2);
    length = random_range(1, 7);
    bad_beat = random_range(1, 7);
    other = queue ^ 4'(random_range(1, 15));
    case (kind)
      // lone beat, or a run of them
      0:
        for (int b = 0; b < random_range(1, 3); b++) begin
          beat.data = beat_data(flit_key, random_range(1, 7), queue);
          beat.queue = queue;
          beat.first = 0;
          pcie_pending.push_back(beat);
        end
      // cut short by the next flit
      1:
        for (int b = 0; b < length; b++) begin
          beat.data = beat_data(flit_key, b, queue);
          beat.queue = queue;
          beat.first = (b == 0);
          pcie_pending.push_back(beat);
        end
      // queue changes within the flit
      default:
        for (int b = 0; b < 8; b++) begin
          beat.data = beat_data(flit_key, b, queue);
          beat.queue = (b >= bad_beat && (b == bad_beat || chance(50))) ? other : queue;
          beat.first = (b == 0);
          pcie_pending.push_back(beat);
        end
    endcase
  endfunction

  function automatic logic [3:0] pick_queue();
    int best;
    int backlog;
    int lowest;
    case (pcie_queue_mode)
      // the enabled queue with the least waiting
      1: begin
        lowest = 1 << 30;
        best = 0;
        for (int q = 0; q < 16; q++)
          if (pcie_queue_mask[q]) begin
            backlog = queue_pushed[q] - queue_sent[q];
            if (backlog < lowest || (backlog == lowest && chance(30))) begin
              lowest = backlog;
              best = q;
            end
          end
        return 4'(best);
      end
      2: return 4'(pcie_fixed_queue);
      default: begin
        for (int tries = 0; tries < 64; tries++) begin
          best = random_range(0, 15);
          if (pcie_queue_mask[best])
            return 4'(best);
        end
        return 4'(pcie_fixed_queue);
      end
    endcase
  endfunction

  function automatic int queued_flits();
    return model.unsent_flits();
  endfunction

  function automatic int pcie_backlog();
    return model.unsent_flits() + pcie_pending.size() / 8;
  endfunction

  always @(posedge clk_pcie) begin
    pcie_cycle = pcie_cycle + 1;

    if (!rst_pcie_n || !rst_core_n) begin
      if ($realtime != reset_fell_at)
        pcie_reset_edges++;
      if (pcie_beat_ready && pcie_reset_edges > READY_FALL_EDGES)
        model.fail("pcie_beat_ready still 1 three cycles into a reset");
    end else
      pcie_reset_edges = 0;

    if (pcie_beat_valid && pcie_beat_ready) begin
      if ((!rst_pcie_n || !rst_core_n) && pcie_reset_edges > READY_FALL_EDGES)
        model.fail($sformatf("PCIe beat taken at clk_pcie edge %0d of rst_pcie_n=%0d rst_core_n=%0d",
                             pcie_reset_edges, rst_pcie_n, rst_core_n));
      if (trace)
        $display("TRACE %0t pcie beat key %08x beat %0d queue %0d first %0d", $time, pcie_beat_data[31:0],
                 pcie_beat_data[39:32], pcie_beat_queue, pcie_beat_first);
      model.take_beat(pcie_beat_data, pcie_beat_queue, pcie_beat_first, !rst_pcie_n || !rst_core_n);
      pcie_beats_taken++;
      if (pcie_first_take < 0)
        pcie_first_take = pcie_cycle;
      pcie_last_take = pcie_cycle;
      void'(pcie_pending.pop_front());
      pcie_presented = 0;
    end

    if (pcie_ready_low_limit > 0 && rst_pcie_n && rst_core_n) begin
      pcie_ready_low = pcie_beat_ready ? 0 : pcie_ready_low + 1;
      if (pcie_ready_low == pcie_ready_low_limit)
        model.fail($sformatf("pcie_beat_ready low for %0d cycles", pcie_ready_low_limit));
    end else
      pcie_ready_low = 0;

    // the adapter shares rst_pcie_n and starts again with a whole flit
    if (pcie_abandon) begin
      while (pcie_pending.size() > 0 && !pcie_pending[0].first)
        void'(pcie_pending.pop_front());
      pcie_abandon = 0;
      pcie_presented = 0;
    end

    if (pcie_auto && pcie_backlog() < pcie_auto_backlog && pcie_pending.size() < 16) begin
      if (chance(pcie_malformed_percent))
        push_malformed_flit(pick_queue());
      else
        push_flit(pick_queue());
    end

    if (!pcie_presented && pcie_pending.size() > 0 && !chance(pcie_gap_percent))
      pcie_presented = 1;
    pcie_beat_valid <= pcie_presented;
    if (pcie_presented) begin
      pcie_beat_data <= pcie_pending[0].data;
      pcie_beat_queue <= pcie_pending[0].queue;
      pcie_beat_first <= pcie_pending[0].first;
    end
  end

  //----------------------------------------------------------------
  // Display source
  //----------------------------------------------------------------

  logic [63:0] display_pending[$];
  bit          display_presented = 0;
  int          display_gap_percent = 0;
  bit          display_auto = 0;
  int          display_auto_percent = 0;
  int unsigned display_count = 0;

  function automatic void push_display();
    display_count++;
    display_pending.push_back({mix32(display_count, 32'hd15), display_count});
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if ($realtime != reset_fell_at)
        display_reset_edges++;
      if (disp_pkt_ready && display_reset_edges > READY_FALL_EDGES)
        model.fail("disp_pkt_ready still 1 three cycles into rst_core_n");
    end else
      display_reset_edges = 0;
    if (!rst_tx_n) begin
      if ($realtime != reset_fell_at)
        display_tx_reset_edges++;
      if (disp_pkt_ready && display_tx_reset_edges > READY_FALL_EDGES)
        model.fail("disp_pkt_ready still 1 three cycles into rst_tx_n");
    end else
      display_tx_reset_edges = 0;

    if (disp_pkt_valid && disp_pkt_ready) begin
      if (!rst_core_n && display_reset_edges > READY_FALL_EDGES)
        model.fail($sformatf("display packet taken at clk_core edge %0d of rst_core_n", display_reset_edges));
      if (!rst_tx_n && display_tx_reset_edges > READY_FALL_EDGES)
        model.fail("display packet taken three cycles into rst_tx_n");
      model.take_display(disp_pkt_data, !rst_core_n);
      void'(display_pending.pop_front());
      display_presented = 0;
    end

    if (display_auto && display_pending.size() < 4 && chance(display_auto_percent))
      push_display();

    if (!display_presented && display_pending.size() > 0 && !chance(display_gap_percent))
      display_presented = 1;
    disp_pkt_valid <= display_presented;
    if (display_presented)
      disp_pkt_data <= display_pending[0];
  end

  //----------------------------------------------------------------
  // Receive transport: far-end acks first, then other events
  //----------------------------------------------------------------

  typedef struct {
    logic [63:0] data;
    byte         mode;
    logic [31:0] expected;
  } event_t;

  typedef struct {
    longint due;
    int     seq;
  } ack_t;

  event_t      event_pending[$];
  ack_t        ack_pending[$];
  event_t      event_shown;
  bit          event_presented = 0;
  int          event_gap_percent = 0;
  bit          owed_auto = 0;
  int          owed_auto_percent = 0;
  int          owed_hop_low = 0;
  int          owed_hop_high = 255;
  int          stale_ack_percent = 0;
  bit          config_auto = 0;
  bit          config_reads_only = 0;
  int          config_auto_percent = 0;
  int          bad_event_percent = 0;
  logic [15:0] owed_seq[256];
  logic [7:0]  read_tag = 0;
  longint      events_sent = 0;
  longint      events_at_fifo_clear = 0;
  longint      rx_cycle = 0;
  longint      last_take_rx_cycle = -1;
  longint      previous_take_rx_cycle = -1;
  int          rx_ready_low = 0;
  int          rx_ready_low_limit = 0;

  function automatic logic [63:0] filler64();
    return {random32(), random32()};
  endfunction

  function automatic void push_event(logic [63:0] data, byte mode = READ_SHADOW, logic [31:0] expected = 0);
    event_t entry;
    entry.data = data;
    entry.mode = mode;
    entry.expected = expected;
    event_pending.push_back(entry);
  endfunction

  function automatic void push_owed(int hop);
    logic [63:0] data;
    owed_seq[hop]++;
    data = filler64();
    data[63:60] = 4'h2;
    data[47:40] = 8'(hop);
    data[15:0] = owed_seq[hop];
    push_event(data);
  endfunction

  function automatic void cfg_write(logic [15:0] addr, logic [31:0] value);
    logic [63:0] data;
    data = filler64();
    data[63:60] = 4'h3;
    data[47:32] = addr;
    data[31:0] = value;
    push_event(data);
  endfunction

  function automatic logic [7:0] cfg_read(logic [15:0] addr, byte mode = READ_SHADOW, logic [31:0] expected = 0);
    logic [63:0] data;
    read_tag++;
    data = filler64();
    data[63:60] = 4'h4;
    data[47:32] = addr;
    data[23:16] = read_tag;
    push_event(data, mode, expected);
    return read_tag;
  endfunction

  function automatic void push_bad_event();
    logic [63:0] data;
    logic [3:0] kind;
    data = filler64();
    kind = 4'(random_range(5, 16));
    data[63:60] = kind;
    push_event(data);
  endfunction

  function automatic void push_far_ack(int seq, longint delay);
    ack_t entry;
    entry.due = core_cycle + delay;
    entry.seq = seq;
    ack_pending.push_back(entry);
  endfunction

  // writes and reads that are safe while traffic runs
  logic [15:0] spare_addresses[6] = '{16'h0006, 16'h000f, 16'h0022, 16'h0036, 16'h1234, 16'hffff};

  function automatic void push_random_config();
    case (random_range(config_reads_only ? 7 : 0, 11))
      0: cfg_write(ADDR_QUEUE_QUANTUM + 16'(random_range(0, 15)), 32'(random_range(16, 64)));
      1: cfg_write(ADDR_ACK_QUANTUM, 32'(random_range(1, 16)));
      2: cfg_write(random_range(0, 1) ? ADDR_CALENDAR_LO : ADDR_CALENDAR_HI, random32() | 32'h0101_0101);
      3: cfg_write(ADDR_SWEEP_INTERVAL, 32'(random_range(1, 8)));
      4: cfg_write(ADDR_SEQ_NEXT, 32'(random_range(0, 4095)));
      5: cfg_write(ADDR_ID, random32());
      6: cfg_write(spare_addresses[random_range(0, 5)], random32());
      7: void'(cfg_read(spare_addresses[random_range(0, 5)]));
      8: void'(cfg_read(16'(random_range(0, 5))));
      9: void'(cfg_read(ADDR_QUEUE_QUANTUM + 16'(random_range(0, 15))));
      10: void'(cfg_read(16'(random_range(16'h30, 16'h35))));
      default: void'(cfg_read(random_range(0, 1) ? ADDR_CALENDAR_LO : ADDR_CALENDAR_HI));
    endcase
  endfunction

  always @(posedge clk_rx) begin
    rx_cycle++;
    if (!rst_rx_n || !rst_core_n) begin
      if ($realtime != reset_fell_at)
        rx_reset_edges++;
      if (rxt_event_ready && rx_reset_edges > READY_FALL_EDGES)
        model.fail("rxt_event_ready still 1 three cycles into a reset");
    end else
      rx_reset_edges = 0;

    if (rxt_event_valid && rxt_event_ready) begin
      if ((!rst_rx_n || !rst_core_n) && rx_reset_edges > READY_FALL_EDGES)
        model.fail($sformatf("event taken at clk_rx edge %0d of rst_rx_n=%0d rst_core_n=%0d",
                             rx_reset_edges, rst_rx_n, rst_core_n));
      if (trace)
        $display("TRACE %0t rx event %016x", $time, event_shown.data);
      model.take_event(event_shown.data, event_shown.mode, event_shown.expected, !rst_rx_n || !rst_core_n);
      if (event_shown.data[63:60] == 4'h4)
        acks_at_read[event_shown.data[23:16]] = ack_words;
      events_sent++;
      previous_take_rx_cycle = last_take_rx_cycle;
      last_take_rx_cycle = rx_cycle;
      event_presented = 0;
    end

    if (rx_ready_low_limit > 0 && rst_rx_n && rst_core_n) begin
      rx_ready_low = rxt_event_ready ? 0 : rx_ready_low + 1;
      if (rx_ready_low == rx_ready_low_limit)
        model.fail($sformatf("rxt_event_ready low for %0d cycles", rx_ready_low_limit));
    end else
      rx_ready_low = 0;

    if (owed_auto && event_pending.size() < 8 && chance(owed_auto_percent))
      push_owed(random_range(owed_hop_low, owed_hop_high));
    if (config_auto && event_pending.size() < 8 && chance(config_auto_percent))
      push_random_config();
    if (bad_event_percent > 0 && event_pending.size() < 8 && chance(bad_event_percent))
      push_bad_event();

    // an ack behind the oldest flit in flight, which must count as stale
    if (stale_ack_percent > 0 && model.link_enabled && chance(stale_ack_percent))
      push_far_ack((model.last_acked - random_range(1, 1000)) & 12'hfff, 0);

    if (!event_presented && !chance(event_gap_percent)) begin
      if (ack_pending.size() > 0 && ack_pending[0].due <= core_cycle) begin
        event_shown.data = filler64();
        event_shown.data[63:60] = 4'h1;
        event_shown.data[11:0] = 12'(ack_pending[0].seq);
        event_shown.mode = READ_SHADOW;
        event_shown.expected = 0;
        void'(ack_pending.pop_front());
        event_presented = 1;
      end else if (event_pending.size() > 0) begin
        event_shown = event_pending.pop_front();
        event_presented = 1;
      end
    end
    rxt_event_valid <= event_presented;
    if (event_presented)
      rxt_event_data <= event_shown.data;
  end

  //----------------------------------------------------------------
  // Far end: go-back-N receiver and its acks
  //----------------------------------------------------------------

  bit     far_active = 0;
  int     far_expected = 0;
  bit     far_accepted_any = 0;
  int     far_drop_seq = -1;
  int     far_drop_percent = 0;
  int     far_ack_delay_low = 20;
  int     far_ack_delay_high = 40;
  int     far_ack_loss_percent = 0;
  bit     far_hold_acks = 0;
  int     far_held_ack = -1;
  longint far_accepted = 0;
  longint far_discarded = 0;

  function automatic void far_ack(int seq);
    if (far_hold_acks) begin
      far_held_ack = seq;
      return;
    end
    if (chance(far_ack_loss_percent))
      return;
    push_far_ack(seq, random_range(far_ack_delay_low, far_ack_delay_high));
  endfunction

  function automatic void far_start(int seq);
    far_active = 1;
    far_expected = seq;
    far_accepted_any = 0;
    far_held_ack = -1;
    ack_pending.delete();
  endfunction

  function automatic void far_receive(int seq, logic [2047:0] data);
    if (!far_active)
      return;
    if (seq == far_expected) begin
      if (seq == far_drop_seq) begin
        far_drop_seq = -1;
        far_discarded++;
        return;
      end
      if (chance(far_drop_percent)) begin
        far_discarded++;
        return;
      end
      model.far_end_accept(data);
      far_accepted++;
      far_expected = (far_expected + 1) & 12'hfff;
      far_accepted_any = 1;
      far_ack(seq);
    end else begin
      far_discarded++;
      if (far_accepted_any && seq_distance(seq, far_expected) <= MAX_IN_FLIGHT)
        far_ack((far_expected - 1) & 12'hfff);
    end
  endfunction

  //----------------------------------------------------------------
  // PHY monitor
  //----------------------------------------------------------------

  bit            in_packet = 0;
  bit            packet_cut = 0;
  logic [31:0]   packet_header;
  int            packet_words;
  logic [2047:0] packet_data;
  longint        packet_start;
  longint        words_sent = 0;
  longint        display_words = 0;
  longint        ack_words = 0;
  longint        response_words = 0;
  logic [31:0]   response_data[256];
  longint        acks_at_read[256];
  bit            check_response_order = 1;
  bit            response_seen[256];
  int            last_replay_seqs[$];
  int            last_replay_queues[$];
  longint        last_replay_starts[$];
  int            new_flit_queues[$];

  function automatic void check_header(logic [31:0] header);
    logic [3:0] kind;
    kind = header[31:28];
    if (kind < 1 || kind > 4)
      model.fail($sformatf("header %08x has an unknown type", header));
    if (header[10:5] != 0)
      model.fail($sformatf("header %08x has bits 10:5 set", header));
    if (kind == 1) begin
      if (header[4:0] != 15)
        model.fail($sformatf("PCIe flit header %08x length is not 15", header));
    end else begin
      if (header[27:11] != 0 || header[4:0] != 0)
        model.fail($sformatf("one-word packet header %08x has queue, seq, replay or length set", header));
    end
  endfunction

  function automatic void end_packet();
    logic [3:0]   kind;
    logic [127:0] word;
    int           seq;
    kind = packet_header[31:28];
    word = packet_data[127:0];
    in_packet = 0;
    if (trace)
      $display("TRACE %0t phy packet header %08x word0 %032x%s", $time, packet_header, word, packet_cut ? " cut" : "");
    if (packet_cut)
      return;
    model.now = packet_start;
    case (kind)
      4'h1: begin
        seq = int'(packet_header[23:12]);
        if (packet_header[11]) begin
          model.link_replay_flit(seq, packet_header[27:24], packet_data);
          last_replay_seqs.push_back(seq);
          last_replay_queues.push_back(int'(packet_header[27:24]));
          last_replay_starts.push_back(packet_start);
        end else begin
          model.link_new_flit(seq, packet_header[27:24], packet_data);
          queue_sent[packet_header[27:24]]++;
          new_flit_queues.push_back(int'(packet_header[27:24]));
        end
        far_receive(seq, packet_data);
      end
      4'h2: begin
        display_words++;
        share_displays++;
        if (word[127:64] != 0)
          model.fail($sformatf("display word has bits above 63 set: %032x", word));
        model.check_display(word[63:0]);
      end
      4'h3: begin
        ack_words++;
        if (word[127:48] != 0 || word[31:24] != 0)
          model.fail($sformatf("coalesced ack word %032x has bits set outside hop 7:0, count 23:8 and seq 47:32", word));
        model.check_cack(word[7:0], int'(word[23:8]), word[47:32]);
      end
      4'h4: begin
        response_words++;
        if (check_response_order && ack_words - acks_at_read[word[55:48]] > model.regs[ADDR_ACK_QUANTUM] + 6)
          model.fail($sformatf("%0d coalesced acks went ahead of the response to read tag %02x",
                               ack_words - acks_at_read[word[55:48]], word[55:48]));
        model.check_response(word);
        response_data[word[55:48]] = word[31:0];
        response_seen[word[55:48]] = 1;
      end
      default: ;
    endcase
    model.now = core_cycle;
  endfunction

  // A flit cut by a PHY reset stays in flight; only its first word is known
  function automatic void cut_packet();
    if (!packet_cut && rst_core_n && packet_header[31:28] == 4'h1 && !packet_header[11]) begin
      model.now = packet_start;
      model.link_cut_flit(int'(packet_header[23:12]), packet_header[27:24], packet_data[31:0]);
      queue_sent[packet_header[27:24]]++;
      model.now = core_cycle;
    end
    packet_cut = 1;
  endfunction

  // Display words may not exceed the calendar's credits: over 512 clk_tx
  // cycles at most eight turns of the calendar, plus 16 saved credits
  int     share_cycles = 0;
  int     share_displays = 0;
  int     share_marks = 0;
  int     share_marks_before = 0;

  always @(posedge clk_tx) begin
    int marks;
    marks = $countones(model.regs[ADDR_CALENDAR_LO]) + $countones(model.regs[ADDR_CALENDAR_HI]);
    if (marks > share_marks)
      share_marks = marks;
    share_cycles++;
    if (share_cycles == 512) begin
      if (share_displays > 8 * (share_marks > share_marks_before ? share_marks : share_marks_before) + 16 + 4)
        model.fail($sformatf("%0d display packets in 512 clk_tx cycles with %0d calendar entries marked",
                             share_displays, share_marks));
      share_marks_before = share_marks;
      share_marks = marks;
      share_cycles = 0;
      share_displays = 0;
    end
  end

  int tx_reset_edges = 0;

  // Word kinds in order while word_log_on: idle, the header type on a
  // first word, or WORD_BODY
  localparam int WORD_IDLE = 0;
  localparam int WORD_FLIT = 1;
  localparam int WORD_DISPLAY = 2;
  localparam int WORD_BODY = 8;
  bit      word_log_on = 0;
  int      word_log[$];

  // The oldest flit in flight must be resent once it has waited
  // REPLAY_TIMEOUT, give or take the packet on the lane and the grant latency.
  // A replay under way resends it in its turn, so the check rests meanwhile.
  longint liveness_from = 0;
  localparam longint REPLAY_LATE_MARGIN = 150;

  always @(posedge clk_tx) begin
    int oldest;
    if (!rst_tx_n || !rst_core_n || !rst_rx_n || far_hold_acks)
      liveness_from = core_cycle + 64;
    oldest = (model.last_acked + 1) & 12'hfff;
    if (model.in_stream && model.stream_prev_seq != model.stream_newest)
      liveness_from = core_cycle;
    if (model.link_enabled && model.in_flight() > 0 && core_cycle > liveness_from
        && model.sent_time[oldest] > liveness_from
        && core_cycle - model.sent_time[oldest] > longint'(model.regs[ADDR_REPLAY_TIMEOUT]) + REPLAY_LATE_MARGIN) begin
      model.fail($sformatf("seq %0d waited %0d core cycles without a replay, REPLAY_TIMEOUT is %0d",
                           oldest, core_cycle - model.sent_time[oldest], model.regs[ADDR_REPLAY_TIMEOUT]));
      liveness_from = core_cycle;
    end
  end

  always @(posedge clk_tx) begin
    tx_cycle = tx_cycle + 1;
    if (!rst_tx_n && $realtime != reset_fell_at)
      tx_reset_edges++;
    if (word_log_on)
      word_log.push_back(!phy_tx_valid ? WORD_IDLE : phy_tx_first ? int'(phy_tx_header[31:28]) : WORD_BODY);

    // The PHY registers clear at the first clk_tx edge in reset, so the word
    // seen at that edge is still their power-up state and is not checked
    if (tx_cycle > 1) begin
      if (!phy_tx_valid) begin
        if (phy_tx_data != 0 || phy_tx_header != 0 || phy_tx_first)
          model.fail("idle PHY word is not all zero");
        if (in_packet) begin
          if (!packet_cut)
            model.fail($sformatf("idle word inside a packet (header %08x, word %0d)", packet_header, packet_words));
          in_packet = 0;
        end
      end else begin
        words_sent++;
        if (!rst_tx_n && tx_reset_edges >= 2)
          model.fail($sformatf("PHY word valid at clk_tx edge %0d of rst_tx_n", tx_reset_edges));
        if (phy_tx_first) begin
          if (in_packet && !packet_cut)
            model.fail($sformatf("packet %08x cut after %0d words", packet_header, packet_words));
          check_header(phy_tx_header);
          in_packet = 1;
          packet_cut = 0;
          packet_header = phy_tx_header;
          packet_words = 1;
          packet_data = '0;
          packet_data[127:0] = phy_tx_data;
          packet_start = core_cycle;
          // words still leaving while rst_core_n is low belong to state that the model has dropped
          if (!rst_core_n)
            packet_cut = 1;
          if (phy_tx_header[4:0] == 0)
            end_packet();
        end else if (!in_packet) begin
          model.fail("PHY word outside a packet (no phy_tx_first)");
        end else begin
          if (phy_tx_header != 0)
            model.fail($sformatf("phy_tx_header %08x on a word other than the first", phy_tx_header));
          packet_data[128*packet_words +: 128] = phy_tx_data;
          packet_words++;
          if (packet_words == 16)
            end_packet();
        end
      end
    end

    // a packet started on the edge after a reset fell will not be finished
    if (in_packet && !packet_cut) begin
      if (!rst_core_n)
        packet_cut = 1;
      else if (!rst_tx_n)
        cut_packet();
    end
  end

  //----------------------------------------------------------------
  // Resets
  //----------------------------------------------------------------

  localparam int RESET_CORE = 1;
  localparam int RESET_TX = 2;
  localparam int RESET_PCIE = 4;
  localparam int RESET_RX = 8;

  function automatic void reset_fall(int which);
    if (trace)
      $display("TRACE %0t reset fall %0d", $time, which);
    reset_fell_at = $realtime;
    if (which & RESET_CORE) begin
      rst_core_n = 0;
      model.ingress_reset();
      model.core_reset();
      ack_pending.delete();
      packet_cut = in_packet;
    end
    if (which & RESET_TX) begin
      rst_tx_n = 0;
      tx_reset_edges = 0;
      model.tx_cut();
      if (in_packet)
        cut_packet();
    end
    if (which & RESET_PCIE) begin
      rst_pcie_n = 0;
      model.ingress_reset();
      model.counters_exact = 0;
      pcie_abandon = 1;
    end
    if (which & RESET_RX) begin
      rst_rx_n = 0;
      model.rx_reset();
      model.counters_exact = 0;
    end
  endfunction

  function automatic void reset_rise(int which);
    if (trace)
      $display("TRACE %0t reset rise %0d", $time, which);
    if (which & RESET_CORE) begin
      rst_core_n = 1;
      model.core_reset_release();
    end
    if (which & RESET_TX)
      rst_tx_n = 1;
    if (which & RESET_PCIE)
      rst_pcie_n = 1;
    if (which & RESET_RX)
      rst_rx_n = 1;
    if (which & (RESET_CORE | RESET_RX))
      events_at_fifo_clear = events_sent;
    if ((which & (RESET_CORE | RESET_PCIE)) && rst_core_n && rst_pcie_n)
      pcie_reopen_from = $realtime;
    if ((which & (RESET_CORE | RESET_RX)) && rst_core_n && rst_rx_n)
      rx_reopen_from = $realtime;
    if ((which & (RESET_CORE | RESET_TX)) && rst_core_n && rst_tx_n)
      display_reopen_from = $realtime;
  endfunction

  // Keep something waiting on every port, so that each port is used in the
  // first cycle after the reset ends
  function automatic void load_every_port();
    if (pcie_pending.size() < 8)
      push_flit(pick_queue());
    if (display_pending.size() == 0)
      push_display();
    if (event_pending.size() == 0)
      push_owed(random_range(0, 255));
  endfunction

  task automatic pulse_reset(int which, realtime length);
    load_every_port();
    reset_fall(which);
    #(length);
    load_every_port();
    reset_rise(which);
    if (which & RESET_CORE)
      restart_link();
  endtask

  //----------------------------------------------------------------
  // Configuration and link control
  //----------------------------------------------------------------

  int replay_timeout = 4096;
  int sweep_interval = 4;
  int start_seq = 0;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_tx(int cycles);
    repeat (cycles) @(posedge clk_tx);
  endtask

  task automatic wait_sent(int count);
    int waited;
    waited = 0;
    while (model.new_flits_sent < count && waited < 4000) begin
      @(posedge clk_tx);
      waited++;
    end
    if (model.new_flits_sent < count)
      model.fail($sformatf("only %0d of %0d flits sent", model.new_flits_sent, count));
  endtask

  task automatic wait_events_sent(int limit = 20000);
    int waited;
    waited = 0;
    while ((event_pending.size() > 0 || event_presented) && waited < limit) begin
      @(posedge clk_rx);
      waited++;
    end
    if (waited >= limit)
      model.fail("events not taken by rxt_event_ready");
  endtask

  // No far-end ack waiting or shown, and nothing else queued for the port
  task automatic wait_transport_idle();
    int waited;
    waited = 0;
    while ((ack_pending.size() > 0 || event_pending.size() > 0 || event_presented) && waited < 20000) begin
      @(posedge clk_rx);
      waited++;
    end
    if (waited >= 20000)
      model.fail("receive transport did not go idle");
    repeat (4) @(posedge clk_rx);
  endtask

  // The far end restarts its receiver, writes SEQ_NEXT and enables the link
  task automatic restart_link();
    start_seq = random_range(0, 4095);
    if (chance(30))
      start_seq = random_range(4070, 4095);
    far_start(start_seq);
    cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
    cfg_write(ADDR_SWEEP_INTERVAL, 32'(sweep_interval));
    cfg_write(ADDR_SEQ_NEXT, 32'(start_seq));
    void'(cfg_read(ADDR_SEQ_NEXT));
    cfg_write(ADDR_CTRL, 1);
  endtask

  task automatic power_on();
    #(20.0 + random_range(0, 3000) / 1000.0);
    wait_core(64);
    fork
      begin #(random_range(0, 5000) / 1000.0); rst_core_n = 1; end
      begin #(random_range(0, 5000) / 1000.0); rst_tx_n = 1; end
      begin #(random_range(0, 5000) / 1000.0); rst_pcie_n = 1; end
      begin #(random_range(0, 5000) / 1000.0); rst_rx_n = 1; end
    join
    wait_core(16);
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] value);
    logic [7:0] tag;
    int waited;
    tag = read_tag + 1;
    response_seen[tag] = 0;
    void'(cfg_read(addr, READ_UNCHECKED));
    waited = 0;
    while (!response_seen[tag] && waited < 4000) begin
      @(posedge clk_tx);
      waited++;
    end
    if (!response_seen[tag]) begin
      model.fail($sformatf("no response to a read of %04x", addr));
      value = 32'hxxxx_xxxx;
    end else
      value = response_data[tag];
  endtask

  task automatic expect_register(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(addr, value);
    if (value !== expected)
      model.fail($sformatf("%s reads %08x, expected %08x", name, value, expected));
  endtask

  //----------------------------------------------------------------
  // Draining and counters
  //----------------------------------------------------------------

  task automatic stop_traffic();
    pcie_auto = 0;
    display_auto = 0;
    owed_auto = 0;
    config_auto = 0;
    bad_event_percent = 0;
    stale_ack_percent = 0;
  endtask

  task automatic drain(int limit_tx);
    int waited;
    stop_traffic();
    far_hold_acks = 0;
    far_drop_percent = 0;
    far_ack_loss_percent = 0;
    waited = 0;
    while (waited < limit_tx) begin
      if (pcie_pending.size() == 0 && display_pending.size() == 0 && event_pending.size() == 0
          && !event_presented && ack_pending.size() == 0 && model.missing_flits() == 0
          && model.missing_displays() == 0 && model.missing_owed() == 0 && model.in_flight() == 0
          && !in_packet)
        break;
      @(posedge clk_tx);
      waited++;
    end
    if (waited >= limit_tx) begin
      model.report_missing();
      model.fail($sformatf("traffic did not drain in %0d clk_tx cycles (in flight %0d, pending beats %0d, events %0d)",
                           limit_tx, model.in_flight(), pcie_pending.size(), event_pending.size()));
    end
    wait_core(200);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    if (!model.counters_exact) begin
      $display("NOTE counters not compared: a reset lost beats or events since rst_core_n");
      expect_register(ADDR_IN_FLIGHT, 0, "IN_FLIGHT");
      return;
    end
    model.resolve_reads(model.reads.size(), 1);
    expect_register(ADDR_IN_FLIGHT, 0, "IN_FLIGHT");
    read_register(ADDR_FLIT_DROP_COUNT, value);
    if (model.drops_whole != model.drops_split)
      $display("NOTE FLIT_DROP_COUNT %0d: a flit with a wrong queue counts as %s", value,
               value == model.drops_whole ? "one drop" : value == model.drops_split ? "one drop plus its later beats" : "neither");
    if (!model.flit_drops_match(value))
      model.fail($sformatf("FLIT_DROP_COUNT reads %0d, expected %0d (or %0d)", value, model.drops_whole, model.drops_split));
    expect_register(ADDR_EVENT_DROP_COUNT, model.event_drops, "EVENT_DROP_COUNT");
    expect_register(ADDR_READ_DROP_COUNT, model.reads_dropped, "READ_DROP_COUNT");
    expect_register(ADDR_REPLAY_COUNT, model.replay_streams, "REPLAY_COUNT");
    expect_register(ADDR_STALE_ACK_COUNT, model.stale_acks, "STALE_ACK_COUNT");
    expect_register(ADDR_ID, ID_VALUE, "ID");
  endtask

  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d flits_taken=%0d new_flits_sent=%0d replayed=%0d delivered=%0d displays=%0d owed=%0d covered=%0d responses=%0d replays=%0d max_in_flight=%0d",
             test_name, seed, model.flits.size(), model.new_flits_sent, model.replayed_flits, model.flits_delivered,
             display_words, model.owed_taken, model.owed_covered, model.responses_seen, model.replay_streams,
             model.max_in_flight);
    $display("SUMMARY reads=%0d reads_dropped=%0d stale_acks=%0d event_drops=%0d flit_drops=%0d/%0d far_accepted=%0d far_discarded=%0d words=%0d tx_cycles=%0d",
             model.reads.size(), model.reads_dropped, model.stale_acks, model.event_drops, model.drops_whole,
             model.drops_split, far_accepted, far_discarded, words_sent, tx_cycle);
    $display("FIGURE cycles %0d", tx_cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", model.errors);
    end
    $finish;
  endtask

  //----------------------------------------------------------------
  // Runs
  //----------------------------------------------------------------

  task automatic start_traffic(int pcie_gap, int backlog, int display_percent, int owed_percent);
    pcie_gap_percent = pcie_gap;
    pcie_auto_backlog = backlog;
    pcie_auto = 1;
    display_auto_percent = display_percent;
    display_auto = display_percent > 0;
    owed_auto_percent = owed_percent;
    owed_auto = owed_percent > 0;
  endtask

  task automatic run_workload();
    longint words_before;
    longint cycles_before;
    int     least_backlog;
    int     beats;

    power_on();

    // burst of 64 flits into the empty buffer, link still disabled
    for (int i = 0; i < 64; i++)
      push_flit(4'(i % 16));
    pcie_first_take = -1;
    while (pcie_pending.size() > 0)
      @(posedge clk_pcie);
    beats = 512;
    $display("FIGURE ingress_beats_per_kcycle %0d", beats * 1000 / (pcie_last_take - pcie_first_take + 1));
    if (pcie_last_take - pcie_first_take + 1 != beats)
      model.fail($sformatf("64-flit burst took %0d clk_pcie cycles for %0d beats",
                           pcie_last_take - pcie_first_take + 1, beats));

    far_ack_delay_low = 20;
    far_ack_delay_high = 60;
    restart_link();
    pcie_queue_mode = 1;
    start_traffic(20, 24, 20, 4);
    config_auto = 1;
    config_reads_only = 1;
    config_auto_percent = 1;
    wait_tx(300);

    // sustained transmit while traffic waits
    words_before = words_sent;
    cycles_before = tx_cycle;
    least_backlog = 1 << 30;
    repeat (4096) begin
      @(posedge clk_tx);
      if (queued_flits() < least_backlog)
        least_backlog = queued_flits();
    end
    $display("FIGURE tx_words_per_kcycle %0d", (words_sent - words_before) * 1000 / (tx_cycle - cycles_before));
    if (least_backlog < 2)
      model.fail("the workload let the PCIe queues run empty during the measurement");
    if (words_sent - words_before != tx_cycle - cycles_before)
      model.fail($sformatf("%0d idle PHY words while traffic waited",
                           (tx_cycle - cycles_before) - (words_sent - words_before)));

    drain(4000);
    check_counters();
  endtask

  task automatic run_random();
    replay_timeout = random_range(2500, 4000);
    sweep_interval = random_range(1, 6);
    power_on();
    cfg_write(ADDR_ACK_QUANTUM, 32'(random_range(1, 8)));
    for (int q = 0; q < 16; q++)
      cfg_write(ADDR_QUEUE_QUANTUM + 16'(q), 32'(random_range(16, 48)));
    cfg_write(ADDR_CALENDAR_LO, random32() | 32'h0000_0101);
    cfg_write(ADDR_CALENDAR_HI, random32());
    far_ack_delay_low = random_range(5, 40);
    far_ack_delay_high = far_ack_delay_low + random_range(0, 80);

    // with the link disabled, acks are stale and display and coalesced acks still go
    push_far_ack(random_range(0, 4095), 0);
    push_far_ack(random_range(0, 4095), 0);
    for (int i = 0; i < 6; i++) begin
      push_display();
      push_owed(random_range(0, 255));
    end
    begin
      int waited;
      waited = 0;
      while ((model.missing_displays() > 0 || model.missing_owed() > 0 || event_pending.size() > 0) && waited < 1500) begin
        @(posedge clk_tx);
        waited++;
      end
      if (waited >= 1500)
        model.fail("display packets or coalesced acks not sent while the link is disabled");
    end
    restart_link();
    pcie_malformed_percent = 6;
    event_gap_percent = 30;
    display_gap_percent = 30;
    start_traffic(40, random_range(8, 40), 6, 8);
    config_auto = 1;
    config_auto_percent = 2;
    bad_event_percent = 1;
    stale_ack_percent = 1;
    repeat (6) begin
      wait_tx(500);
      pcie_gap_percent = random_range(0, 80);
      event_gap_percent = random_range(0, 60);
      display_gap_percent = random_range(0, 60);
      pcie_queue_mask = 16'(random32()) | 16'h0001;
      if (chance(30))
        pcie_queue_mask = 16'hffff;
    end
    cfg_write(ADDR_CALENDAR_LO, 32'h0101_0101);
    drain(6000);
    check_counters();
  endtask

  // BANK_COUNT x 32 slots, 160 at the default BANK_COUNT of 5. A buffer of
  // fewer than 128 slots (BANK_COUNT 3) stops sending when it is full.
  int buffer_slots = 160;

  // 40 flits at one per replayed flit would take 1,920 core cycles
  localparam longint FREED_ROOM_CYCLES = 1600;

  task automatic run_replay();
    int waited;
    int resent_before;
    longint acks_before;

    replay_timeout = 1500;
    power_on();
    far_ack_delay_low = 10;
    far_ack_delay_high = 30;

    // 40 on queue 3, 41 on queue 7, 42 on queue 3, and 40 lost
    far_start(40);
    cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
    cfg_write(ADDR_SEQ_NEXT, 40);
    cfg_write(ADDR_CTRL, 1);
    wait_events_sent();
    wait_core(100);
    far_drop_seq = 40;
    push_flit(3);
    wait_sent(1);
    push_flit(7);
    wait_sent(2);
    push_flit(3);
    wait_sent(3);
    last_replay_seqs.delete();
    last_replay_queues.delete();
    waited = 0;
    while (last_replay_seqs.size() < 3 && waited < 3000) begin
      @(posedge clk_tx);
      waited++;
    end
    if (last_replay_seqs.size() < 3)
      model.fail($sformatf("lost seq 40: %0d flits replayed", last_replay_seqs.size()));
    else if (last_replay_seqs[0] != 40 || last_replay_seqs[1] != 41 || last_replay_seqs[2] != 42
             || last_replay_queues[0] != 3 || last_replay_queues[1] != 7 || last_replay_queues[2] != 3)
      model.fail($sformatf("replay after losing 40 sent seq %0d/q%0d, %0d/q%0d, %0d/q%0d",
                           last_replay_seqs[0], last_replay_queues[0], last_replay_seqs[1], last_replay_queues[1],
                           last_replay_seqs[2], last_replay_queues[2]));
    drain(3000);

    // a whole replay of 24 flits, with coalesced acks keeping their share
    owed_auto_percent = 5;
    owed_auto = 1;
    far_hold_acks = 1;
    for (int i = 0; i < 24; i++)
      push_flit(4'(random_range(0, 15)));
    wait_sent(int'(model.new_flits_sent) + 24);
    resent_before = model.replayed_flits;
    waited = 0;
    while (model.replayed_flits == resent_before && waited < 4000) begin
      @(posedge clk_tx);
      waited++;
    end
    acks_before = ack_words;
    while (model.replayed_flits < resent_before + 24 && waited < 8000) begin
      @(posedge clk_tx);
      waited++;
    end
    if (model.replayed_flits < resent_before + 24)
      model.fail($sformatf("replay with every ack withheld resent %0d of 24 flits", model.replayed_flits - resent_before));
    else if (ack_words == acks_before)
      model.fail("no coalesced ack went out during a replay of 24 flits");
    far_hold_acks = 0;
    owed_auto = 0;
    if (far_held_ack >= 0)
      push_far_ack(far_held_ack, 0);
    drain(3000);

    // an ack arrives while a long replay runs
    far_hold_acks = 1;
    for (int i = 0; i < 24; i++)
      push_flit(4'(random_range(0, 15)));
    wait_sent(int'(model.new_flits_sent) + 24);
    resent_before = model.replayed_flits;
    waited = 0;
    while (model.replayed_flits < resent_before + 4 && waited < 4000) begin
      @(posedge clk_tx);
      waited++;
    end
    if (model.replayed_flits < resent_before + 4)
      model.fail("no replay while every ack was withheld");
    far_hold_acks = 0;
    push_far_ack((far_expected - 8) & 12'hfff, 0);
    pcie_queue_mode = 0;
    start_traffic(50, 12, 3, 3);
    wait_tx(400);
    push_far_ack((far_expected - 1) & 12'hfff, 0);
    wait_tx(600);

    // lost acks and lost flits under traffic
    far_ack_loss_percent = 40;
    wait_tx(1200);
    far_ack_loss_percent = 0;
    far_drop_percent = 4;
    wait_tx(1200);
    far_drop_percent = 0;
    drain(6000);

    // Buffer full while every ack is withheld, then a replay. An ack for the
    // oldest 64 flits must free their slots while the replay goes on, faster
    // than the replay sends flits (48 core cycles each), so ingress takes 40
    // waiting flits well before the replay ends.
    begin
      longint ack_cycle;
      longint taken_before;
      longint idle;
      int     stall_in_flight;
      stall_in_flight = buffer_slots < MAX_IN_FLIGHT ? buffer_slots : MAX_IN_FLIGHT;
      replay_timeout = 24'hff_ffff;
      cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
      wait_events_sent();
      far_hold_acks = 1;
      for (int i = 0; i < 176; i++)
        push_flit(4'(i % 16));
      waited = 0;
      while (model.in_flight() < stall_in_flight && waited < 6000) begin
        @(posedge clk_tx);
        waited++;
      end
      idle = 0;
      taken_before = pcie_beats_taken;
      while (idle < 300 && pcie_cycle < 200000) begin
        @(posedge clk_pcie);
        if (pcie_beats_taken != taken_before) begin
          taken_before = pcie_beats_taken;
          idle = 0;
        end else
          idle++;
      end
      if (model.in_flight() != stall_in_flight)
        model.fail($sformatf("ingress stopped with %0d flits in flight, expected %0d", model.in_flight(), stall_in_flight));

      // more banks leave room for queued flits, so top up what waits
      while (pcie_pending.size() < 48 * 8)
        push_flit(4'(random_range(0, 15)));
      replay_timeout = 1500;
      cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
      resent_before = model.replayed_flits;
      waited = 0;
      while (model.replayed_flits < resent_before + 4 && waited < 4000) begin
        @(posedge clk_tx);
        waited++;
      end
      if (model.replayed_flits < resent_before + 4)
        model.fail("no replay with a full buffer and every ack withheld");
      push_far_ack((model.last_acked + 64) & 12'hfff, 0);
      ack_cycle = core_cycle;
      taken_before = pcie_beats_taken;
      while (pcie_beats_taken < taken_before + 40 * 8 && core_cycle < ack_cycle + 4000)
        @(posedge clk_core);
      $display("FIGURE freed_room_cycles %0d", core_cycle - ack_cycle);
      if (core_cycle - ack_cycle > FREED_ROOM_CYCLES)
        model.fail($sformatf("ingress took %0d beats in %0d core cycles after an ack freed 64 slots during a replay",
                             pcie_beats_taken - taken_before, core_cycle - ack_cycle));
      far_hold_acks = 0;
      if (far_held_ack >= 0)
        push_far_ack(far_held_ack, 0);
      drain(8000);
    end

    // One flit with its ack withheld and a short REPLAY_TIMEOUT, so that
    // REPLAY_COUNT passes 128
    replay_timeout = 40;
    cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
    wait_events_sent();
    far_hold_acks = 1;
    push_flit(9);
    wait_sent(int'(model.new_flits_sent) + 1);
    waited = 0;
    while (model.replay_streams < 140 && waited < 12000) begin
      @(posedge clk_tx);
      waited++;
    end
    if (model.replay_streams < 140)
      model.fail($sformatf("only %0d replays with REPLAY_TIMEOUT 40 and the ack withheld", model.replay_streams));
    far_hold_acks = 0;
    if (far_held_ack >= 0)
      push_far_ack(far_held_ack, 0);
    replay_timeout = 1500;
    cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
    drain(3000);

    idle_replay_trial();
    replay_timeout = 1500;
    cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
    drain(3000);
    check_counters();
  endtask

  // Replays on an idle link. One flit with its ack withheld is resent each
  // time REPLAY_TIMEOUT runs out, which for these timeouts comes after the
  // flit before has left the lane. Each step of the timeout moves the start
  // of the replay by one core cycle against the clk_tx period. In one phase
  // a decision falls before the replay entry has been read, grants nothing,
  // and the flit goes at the next decision, so over four steps the resend
  // interval grows by exactly one clk_tx cycle.
  localparam int IDLE_REPLAY_TIMEOUT = 57;
  localparam int IDLE_REPLAY_STEPS = 4;
  localparam int IDLE_REPLAY_INTERVALS = 3;

  task automatic idle_replay_trial();
    longint interval[IDLE_REPLAY_STEPS];
    longint gap;
    int     timeout;
    int     waited;

    far_hold_acks = 1;
    push_flit(12);
    wait_sent(int'(model.new_flits_sent) + 1);
    for (int step = 0; step < IDLE_REPLAY_STEPS; step++) begin
      timeout = IDLE_REPLAY_TIMEOUT + step;
      interval[step] = 0;
      cfg_write(ADDR_REPLAY_TIMEOUT, 32'(timeout));
      wait_events_sent();

      // the first replay seen may have started under the timeout before
      last_replay_starts.delete();
      waited = 0;
      while (last_replay_starts.size() < IDLE_REPLAY_INTERVALS + 2 && waited < 1000) begin
        @(posedge clk_tx);
        waited++;
      end
      if (last_replay_starts.size() < IDLE_REPLAY_INTERVALS + 2) begin
        model.fail($sformatf("%0d replays in 1000 clk_tx cycles with REPLAY_TIMEOUT %0d and the ack withheld",
                             last_replay_starts.size(), timeout));
        continue;
      end
      interval[step] = last_replay_starts[2] - last_replay_starts[1];
      for (int k = 2; k <= IDLE_REPLAY_INTERVALS; k++) begin
        gap = last_replay_starts[k + 1] - last_replay_starts[k];
        if (gap < interval[step])
          interval[step] = gap;
      end
      if (interval[step] < timeout)
        model.fail($sformatf("flit resent %0d core cycles after its last send, REPLAY_TIMEOUT is %0d",
                             interval[step], timeout));
    end
    $display("NOTE idle-link replays every %0d, %0d, %0d and %0d core cycles at REPLAY_TIMEOUT %0d to %0d",
             interval[0], interval[1], interval[2], interval[3], IDLE_REPLAY_TIMEOUT,
             IDLE_REPLAY_TIMEOUT + IDLE_REPLAY_STEPS - 1);
    if (interval[IDLE_REPLAY_STEPS - 1] - interval[0] != 3)
      model.fail($sformatf("idle-link replay interval grew by %0d core cycles from REPLAY_TIMEOUT %0d to %0d, not by one clk_tx cycle",
                           interval[IDLE_REPLAY_STEPS - 1] - interval[0], IDLE_REPLAY_TIMEOUT,
                           IDLE_REPLAY_TIMEOUT + IDLE_REPLAY_STEPS - 1));

    far_hold_acks = 0;
    if (far_held_ack >= 0)
      push_far_ack(far_held_ack, 0);
  endtask

  // ingress FIFO of 8 beats plus the port register
  localparam int INGRESS_HOLD_BEATS = 9;

  task automatic run_inflight();
    int stall_in_flight;
    int idle;
    int waited;
    longint sent_before;
    longint taken_before;
    longint beats_before;
    longint held_beats;
    logic [31:0] value;

    replay_timeout = 24'hff_ffff;
    stall_in_flight = buffer_slots < MAX_IN_FLIGHT ? buffer_slots : MAX_IN_FLIGHT;
    power_on();
    restart_link();
    wait_events_sent();
    far_hold_acks = 1;
    for (int i = 0; i < 160; i++)
      push_flit(4'(i % 16));

    // wait until sending stops
    idle = 0;
    sent_before = model.new_flits_sent;
    while (idle < 400 && tx_cycle < 20000) begin
      @(posedge clk_tx);
      if (model.new_flits_sent != sent_before) begin
        sent_before = model.new_flits_sent;
        idle = 0;
      end else
        idle++;
    end
    if (model.in_flight() != stall_in_flight)
      model.fail($sformatf("sending stopped with %0d flits in flight, expected %0d", model.in_flight(), stall_in_flight));
    expect_register(ADDR_IN_FLIGHT, stall_in_flight, "IN_FLIGHT with acks withheld");
    read_register(ADDR_REPLAY_COUNT, value);
    if (value != 0)
      model.fail($sformatf("REPLAY_COUNT %0d although REPLAY_TIMEOUT never expired", value));

    far_hold_acks = 0;
    if (far_held_ack >= 0)
      push_far_ack(far_held_ack, 10);
    drain(6000);

    // churn the free list: acks late by varying amounts, buffer often full
    pcie_queue_mode = 0;
    start_traffic(10, 2 * buffer_slots, 0, 0);
    for (int round = 0; round < 8; round++) begin
      far_ack_delay_low = random_range(5, 60);
      far_ack_delay_high = far_ack_delay_low + random_range(0, 3000);
      pcie_queue_mask = 16'(random32()) | 16'h0001;
      wait_tx(random_range(300, 700));
    end
    pcie_queue_mask = 16'hffff;
    far_ack_delay_low = 20;
    far_ack_delay_high = 40;
    drain(8000);

    // Fill the buffer with the link disabled, then enable it with every ack
    // withheld. Ingress must stop only when every slot holds a flit, and
    // beyond the slots only the ingress FIFO and the port register hold beats.
    // The free map hands out the lowest free slot, so a fill from empty goes
    // in slot order. Each round gives queues 0 to 14 a window of 15 flits
    // below slot 128 and queue 15 the rest below it, so the next pointer
    // from a different slot into slots 128 and up is followed every round.
    for (int round = 0; round < 9; round++) begin
      int extra;
      int window;
      cfg_write(ADDR_CTRL, 0);
      wait_events_sent();
      wait_core(20);
      far_hold_acks = 1;
      taken_before = pcie_beats_taken;
      extra = round == 0 ? 40 : 16;
      window = 15 * round;
      for (int i = 0; i < buffer_slots + extra; i++) begin
        if (i >= buffer_slots)
          push_flit(i % 2 ? 4'd6 : 4'd11);
        else if (i >= MAX_IN_FLIGHT)
          push_flit(4'((i - MAX_IN_FLIGHT) % 15));
        else if (i < window)
          push_flit(4'(i % 16));
        else if (i < window + 15)
          push_flit(4'(i - window));
        else
          push_flit(15);
      end

      waited = 0;
      idle = 0;
      beats_before = pcie_beats_taken;
      while (idle < 400 && waited < 12000) begin
        @(posedge clk_pcie);
        waited++;
        if (pcie_beats_taken != beats_before) begin
          beats_before = pcie_beats_taken;
          idle = 0;
        end else
          idle++;
      end
      held_beats = pcie_beats_taken - taken_before;
      if (round == 0)
        $display("FIGURE full_buffer_beats %0d", held_beats);
      if (held_beats != 8 * buffer_slots + INGRESS_HOLD_BEATS)
        model.fail($sformatf("round %0d: ingress stopped after %0d beats with the link disabled, %0d slots hold %0d",
                             round, held_beats, buffer_slots, 8 * buffer_slots + INGRESS_HOLD_BEATS));

      restart_link();
      waited = 0;
      while (model.in_flight() < stall_in_flight && waited < 8000) begin
        @(posedge clk_tx);
        waited++;
      end
      wait_tx(200);
      if (model.in_flight() != stall_in_flight)
        model.fail($sformatf("round %0d: %0d flits in flight with a full buffer, expected %0d",
                             round, model.in_flight(), stall_in_flight));
      if (pcie_beats_taken - taken_before != held_beats)
        model.fail($sformatf("round %0d: ingress took %0d more beats with no slot freed",
                             round, pcie_beats_taken - taken_before - held_beats));
      if (round == 0)
        expect_register(ADDR_IN_FLIGHT, stall_in_flight, "IN_FLIGHT with a full buffer");

      far_hold_acks = 0;
      if (far_held_ack >= 0)
        push_far_ack(far_held_ack, 10);
      drain(12000);
    end
    check_counters();
  endtask

  localparam longint CACK_JITTER = 1000;

  task automatic run_owed();
    sweep_interval = 1;
    power_on();
    restart_link();
    pcie_queue_mode = 0;
    start_traffic(85, 6, 3, 0);

    // back-to-back owed acks on neighbouring hops around sweep steps
    for (int phase = 0; phase < 3; phase++) begin
      if (phase > 0) begin
        sweep_interval = phase == 1 ? 2 : 3;
        cfg_write(ADDR_SWEEP_INTERVAL, 32'(sweep_interval));
      end
      for (int burst = 0; burst < 50; burst++) begin
        int hop;
        hop = random_range(20, 23) + 40 * phase;
        repeat (random_range(2, 5))
          push_owed(chance(80) ? hop : hop + 1);
        wait_events_sent();
        repeat (random_range(0, 12)) @(posedge clk_rx);
      end
    end

    // one hop owed an ack every few cycles for four windows of SWEEP_INTERVAL 2
    sweep_interval = 2;
    cfg_write(ADDR_SWEEP_INTERVAL, 2);
    wait_events_sent();
    wait_core(600);
    begin
      int unsigned cacks_before;
      longint      start;
      cacks_before = model.cacks_seen[200];
      start = core_cycle;
      while (core_cycle < start + 4 * 512) begin
        push_owed(200);
        repeat (random_range(2, 6)) @(posedge clk_rx);
      end
      wait_events_sent();
      if (model.cacks_seen[200] - cacks_before > 4 + 2)
        model.fail($sformatf("hop 200 got %0d coalesced acks in four sweep windows",
                             model.cacks_seen[200] - cacks_before));
    end

    // SWEEP_INTERVAL 24: hop 201 owed an ack every few cycles for two windows.
    // Two coalesced acks of one hop are a window of 256 steps apart, less
    // what the ack FIFO and the ack requester's turn add to the first.
    sweep_interval = 24;
    cfg_write(ADDR_SWEEP_INTERVAL, 24);
    wait_events_sent();
    wait_core(600);
    begin
      longint      window;
      longint      start;
      longint      last_cack;
      int unsigned cacks_before;
      int unsigned cacks;
      int          countdown;
      window = 256 * 24;
      cacks_before = model.cacks_seen[201];
      cacks = 0;
      last_cack = -1;
      countdown = 0;
      start = core_cycle;
      while (core_cycle < start + 2 * window + 1500) begin
        @(posedge clk_rx);
        countdown--;
        if (core_cycle < start + 2 * window && event_pending.size() < 2 && countdown <= 0) begin
          push_owed(201);
          countdown = random_range(2, 6);
        end
        if (model.cacks_seen[201] != cacks_before + cacks) begin
          cacks++;
          if (last_cack >= 0 && core_cycle - last_cack < window - CACK_JITTER)
            model.fail($sformatf("hop 201 coalesced acks %0d core cycles apart, a window of SWEEP_INTERVAL 24 is %0d",
                                 core_cycle - last_cack, window));
          last_cack = core_cycle;
        end
      end
      if (cacks < 1 || cacks > 3)
        model.fail($sformatf("hop 201 got %0d coalesced acks in two sweep windows", cacks));
    end
    sweep_interval = 2;
    cfg_write(ADDR_SWEEP_INTERVAL, 2);

    // every hop
    for (int hop = 0; hop < 256; hop++)
      repeat (random_range(1, 3))
        push_owed(hop);
    wait_events_sent();
    drain(4000);
    for (int hop = 0; hop < 256; hop++)
      if (model.cacks_seen[hop] > core_cycle / (256 * 1) + 2)
        model.fail($sformatf("hop %0d got %0d coalesced acks in %0d core cycles", hop, model.cacks_seen[hop], core_cycle));
    check_counters();
  endtask

  task automatic run_config();
    logic [15:0] addr;
    power_on();
    restart_link();
    pcie_queue_mode = 0;
    start_traffic(0, 48, 10, 2);
    wait_tx(200);
    rx_ready_low_limit = 24;
    pcie_ready_low_limit = 400;
    for (int round = 0; round < 24; round++) begin
      repeat (random_range(3, 8)) begin
        case (random_range(0, 4))
          0: addr = ADDR_ID;
          1: addr = 16'(random_range(1, 5));
          2: addr = ADDR_QUEUE_QUANTUM + 16'(random_range(0, 15));
          3: addr = 16'(random_range(16'h30, 16'h35));
          default: addr = spare_addresses[random_range(0, 5)];
        endcase
        void'(cfg_read(addr));
      end
      repeat (random_range(1, 4))
        push_random_config();
      if (round % 6 == 5) begin
        replay_timeout = random_range(3000, 5000);
        cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
      end
      wait_events_sent();
      wait_tx(random_range(20, 80));
    end
    rx_ready_low_limit = 0;
    pcie_ready_low_limit = 0;

    // CALENDAR_LO read back in the event right after each write
    for (int round = 0; round < 4; round++) begin
      wait_events_sent();
      wait_tx(40);
      cfg_write(ADDR_CALENDAR_LO, random32() | 32'h0101_0101);
      void'(cfg_read(ADDR_CALENDAR_LO));
    end
    cfg_write(ADDR_CALENDAR_LO, 32'h0101_0101);
    drain(6000);

    // Quanta against their aliases
    // Every address that differs from a QUEUE_QUANTUM address in one bit of
    // 15:4 is read and then written with another byte in 7:0, so a quantum
    // that decodes only the low four address bits reads back wrong. The
    // aliases from CTRL to ACK_QUANTUM are live registers and are written
    // with the values they already hold.
    for (int q = 0; q < 16; q++)
      cfg_write(ADDR_QUEUE_QUANTUM + 16'(q), 32'(20 + 3 * q));
    for (int bit_index = 4; bit_index < 16; bit_index++)
      for (int q = 0; q < 16; q++) begin
        logic [15:0] alias_addr;
        logic [31:0] value;
        alias_addr = (ADDR_QUEUE_QUANTUM + 16'(q)) ^ (16'h1 << bit_index);
        value = random32();
        value[7:0] = 8'(20 + 3 * q) ^ 8'(random_range(1, 255));
        if (alias_addr >= ADDR_CTRL && alias_addr <= ADDR_ACK_QUANTUM)
          value = model.read_value(alias_addr);
        void'(cfg_read(alias_addr));
        cfg_write(alias_addr, value);
      end
    wait_events_sent();

    // The last alias read may still hold the response register, and a
    // read-back that met it would be discarded
    wait_tx(100);
    for (int q = 0; q < 16; q++)
      expect_register(ADDR_QUEUE_QUANTUM + 16'(q), model.read_value(ADDR_QUEUE_QUANTUM + 16'(q)),
                      $sformatf("QUEUE_QUANTUM[%0d] after writes to its aliases", q));

    check_counters();
    if (model.reads_dropped == 0)
      model.fail("no configuration read was discarded, so the one-outstanding rule went untested");
  endtask

  task automatic run_calendar();
    int     flits_before[16];
    longint display_before;
    longint words_before;
    longint acks_before;
    int     total;
    int     share;
    int     quantum_sum;
    int     quantum_written[16];
    int     rounds;

    sweep_interval = 1;
    power_on();
    cfg_write(ADDR_CALENDAR_LO, 32'h5555_5555);
    cfg_write(ADDR_CALENDAR_HI, 32'h5555_5555);

    // quanta, three below the minimum
    foreach (quantum_written[q])
      quantum_written[q] = q < 8 ? 16 : 32;
    quantum_written[2] = 0;
    quantum_written[4] = 1;
    quantum_written[6] = 15;
    for (int q = 0; q < 16; q++)
      cfg_write(ADDR_QUEUE_QUANTUM + 16'(q), quantum_written[q]);
    cfg_write(ADDR_ACK_QUANTUM, 4);
    foreach (quantum_written[q])
      if (quantum_written[q] < 16)
        expect_register(ADDR_QUEUE_QUANTUM + 16'(q), quantum_written[q], $sformatf("QUEUE_QUANTUM[%0d]", q));
    restart_link();
    far_ack_delay_low = 10;
    far_ack_delay_high = 20;
    pcie_queue_mode = 1;
    start_traffic(0, 64, 0, 30);
    wait_tx(600);

    // display idle: PCIe shares follow the quanta, acks stay within theirs
    foreach (flits_before[q])
      flits_before[q] = queue_sent[q];
    acks_before = ack_words + response_words;
    wait_tx(2400);
    total = 0;
    foreach (flits_before[q])
      total += queue_sent[q] - flits_before[q];
    quantum_sum = 8 * 16 + 8 * 32;
    for (int q = 0; q < 16; q++) begin
      share = total * (q < 8 ? 16 : 32) / quantum_sum;
      if (queue_sent[q] - flits_before[q] < share - 3 || queue_sent[q] - flits_before[q] > share + 3) begin
        if (quantum_written[q] < 16)
          model.fail($sformatf("queue %0d sent %0d flits of %0d, QUEUE_QUANTUM %0d acts as 16 and gives %0d",
                               q, queue_sent[q] - flits_before[q], total, quantum_written[q], share));
        else
          model.fail($sformatf("queue %0d sent %0d flits of %0d, its quantum gives %0d",
                               q, queue_sent[q] - flits_before[q], total, share));
      end
    end
    rounds = total / 24;
    if (ack_words + response_words - acks_before > 4 * (rounds + 2))
      model.fail($sformatf("ack requester sent %0d words in about %0d rounds with ACK_QUANTUM 4",
                           ack_words + response_words - acks_before, rounds));

    // display burst after the long idle
    display_before = display_words;
    words_before = words_sent;
    for (int i = 0; i < 200; i++)
      push_display();
    while (display_words == display_before)
      @(posedge clk_tx);
    display_before = display_words - 1;
    words_before = words_sent - 1;
    while (words_sent < words_before + 256)
      @(posedge clk_tx);
    if (display_words - display_before > 128 + 8 + 4)
      model.fail($sformatf("display took %0d of 256 words after idling, its calendar share is 128",
                           display_words - display_before));
    if (display_words - display_before < 96)
      model.fail($sformatf("display took only %0d of 256 words with packets waiting, its calendar share is 128",
                           display_words - display_before));

    // calendar cleared: only saved credits may still send display packets
    cfg_write(ADDR_CALENDAR_LO, 0);
    cfg_write(ADDR_CALENDAR_HI, 0);
    wait_events_sent();
    wait_tx(64);
    display_before = display_words;
    for (int i = 0; i < 20; i++)
      push_display();
    wait_tx(600);
    if (display_words - display_before > 16 + 2)
      model.fail($sformatf("display sent %0d packets with an empty calendar", display_words - display_before));

    cfg_write(ADDR_CALENDAR_LO, 32'h0101_0101);
    drain(6000);

    // A queue that ran empty starts its next visit with no deficit, so its
    // first visit sends QUEUE_QUANTUM / 16 flits, and one flit where a
    // quantum below 16 acts as 16. Queue 5 has 15, queue 9 has 1, queue 15
    // has 16 and the others 60. Every queue is emptied once, queue 15 last
    // so that the pointer rests on it with nothing left, then loaded with
    // four flits while the link is off. The first round then visits all 16
    // from queue 0 on, and a low queue that sends nothing on its turn shows
    // as a gap in that order.
    begin
      int first_quantum[16];
      foreach (first_quantum[q])
        first_quantum[q] = 60;
      first_quantum[5] = 15;
      first_quantum[9] = 1;
      first_quantum[15] = 16;
      for (int q = 0; q < 16; q++)
        cfg_write(ADDR_QUEUE_QUANTUM + 16'(q), first_quantum[q]);
      wait_events_sent();
      for (int q = 0; q < 15; q++)
        push_flit(4'(q));
      wait_sent(int'(model.new_flits_sent) + 15);
      push_flit(15);
      wait_sent(int'(model.new_flits_sent) + 1);
      drain(3000);

      cfg_write(ADDR_CTRL, 0);
      wait_events_sent();
      for (int round = 0; round < 4; round++)
        for (int q = 0; q < 16; q++)
          push_flit(4'(q));
      while (pcie_pending.size() > 0)
        @(posedge clk_pcie);
      wait_core(200);
      new_flit_queues.delete();
      restart_link();
      wait_sent(int'(model.new_flits_sent) + 64);
      begin
        int run_queue[$];
        int run_length[$];
        int position;
        bit visited[16];
        position = 0;
        while (position < new_flit_queues.size()) begin
          int length;
          length = 0;
          while (position + length < new_flit_queues.size()
                 && new_flit_queues[position + length] == new_flit_queues[position])
            length++;
          run_queue.push_back(new_flit_queues[position]);
          run_length.push_back(length);
          position += length;
        end
        foreach (visited[q])
          visited[q] = 0;
        if (run_queue.size() < 16)
          model.fail($sformatf("64 flits of 16 queues left in only %0d runs", run_queue.size()));
        else
          for (int run = 0; run < 16; run++) begin
            int queue;
            int expected;
            int allowed;
            queue = run_queue[run];
            expected = run == 0 ? 0 : (run_queue[run - 1] + 1) % 16;
            allowed = first_quantum[queue] < 16 ? 1 : first_quantum[queue] / 16;
            if (queue != expected)
              model.fail($sformatf("first round after running empty: queue %0d came where queue %0d with QUEUE_QUANTUM %0d was due",
                                   queue, expected, first_quantum[expected]));
            if (visited[queue])
              model.fail($sformatf("queue %0d came round twice in the first round after running empty", queue));
            else if (run_length[run] != allowed)
              model.fail($sformatf("queue %0d sent %0d flits on its first visit after running empty, QUEUE_QUANTUM %0d allows %0d",
                                   queue, run_length[run], first_quantum[queue], allowed));
            visited[queue] = 1;
          end
      end
      drain(3000);
    end

    // CALENDAR_LO and CTRL both load at the clk_core edge that ends the cycle
    // of their write, and a decision comes every third cycle. A CALENDAR_LO
    // write followed two cycles later by a CTRL write therefore reaches the
    // same decision as CTRL in one phase of three. Each trial starts with the
    // link off, CALENDAR_HI clear, CALENDAR_LO full and a display packet
    // always waiting, then clears CALENDAR_LO and enables the link. In the
    // shared phase the first flit follows the last display word at once, and
    // in the other two one idle word lies between. A CALENDAR_LO that loaded
    // even half a cycle early would never share a decision with CTRL. The
    // three clk_rx edges in two clk_tx cycles give the three phases.
    begin
      int same_decision;
      int split_decision;
      same_decision = 0;
      split_decision = 0;
      cfg_write(ADDR_CALENDAR_HI, 0);
      display_auto_percent = 100;
      display_auto = 1;
      for (int trial = 0; trial < 6; trial++) begin
        int idle_run;
        int waited;
        int position;
        int unsigned sent_before;
        cfg_write(ADDR_CTRL, 0);
        start_seq = random_range(0, 4095);
        cfg_write(ADDR_SEQ_NEXT, 32'(start_seq));
        cfg_write(ADDR_CALENDAR_LO, 32'hffff_ffff);
        wait_events_sent();
        far_start(start_seq);
        sent_before = model.new_flits_sent;
        push_flit(4'(random_range(0, 15)));
        push_flit(4'(random_range(0, 15)));
        while (pcie_pending.size() > 0)
          @(posedge clk_pcie);
        wait_core(60);

        // calendar entry 0: the first display word after idle ones
        word_log.delete();
        word_log_on = 1;
        idle_run = 0;
        waited = 0;
        forever begin
          @(posedge clk_tx);
          #0.1;
          waited++;
          if (word_log[$] == WORD_DISPLAY && idle_run >= 8)
            break;
          idle_run = word_log[$] == WORD_IDLE ? idle_run + 1 : 0;
          if (waited > 400) begin
            model.fail("no display word at calendar entry 0 with CALENDAR_LO full");
            break;
          end
        end
        wait_tx(6);
        do begin
          @(posedge clk_tx);
          #0.1;
        end while (tx_cycle % 2 != 0);
        repeat (trial % 3 + 1) @(posedge clk_rx);
        #0.1;

        word_log.delete();
        cfg_write(ADDR_CALENDAR_LO, 0);
        cfg_write(ADDR_CTRL, 1);
        wait_events_sent();
        if (last_take_rx_cycle != previous_take_rx_cycle + 1)
          model.fail("bench fault: the CALENDAR_LO and CTRL writes were not taken on consecutive clk_rx edges");
        wait_tx(40);
        word_log_on = 0;
        position = 0;
        while (position < word_log.size() && word_log[position] == WORD_DISPLAY)
          position++;
        if (position == 0 || position > 20 || position + 2 > word_log.size())
          model.fail($sformatf("calendar trial %0d: the writes met %0d display words, not the middle of CALENDAR_LO",
                               trial, position));
        else if (word_log[position] == WORD_FLIT)
          same_decision++;
        else if (word_log[position] == WORD_IDLE && word_log[position + 1] == WORD_FLIT)
          split_decision++;
        else
          model.fail($sformatf("calendar trial %0d: after clearing CALENDAR_LO and enabling the link, words of kind %0d, %0d, %0d followed the display words",
                               trial, word_log[position], word_log[position + 1],
                               position + 2 < word_log.size() ? word_log[position + 2] : -1));

        wait_sent(int'(sent_before) + 2);
        waited = 0;
        while ((model.in_flight() > 0 || ack_pending.size() > 0 || in_packet) && waited < 2000) begin
          @(posedge clk_tx);
          waited++;
        end
      end
      $display("NOTE CALENDAR_LO and CTRL met at one decision in %0d of %0d trials", same_decision,
               same_decision + split_decision);
      if (same_decision == 0 || split_decision == 0)
        model.fail($sformatf("CALENDAR_LO cleared at the decision of a CTRL write two cycles later in %0d of %0d phases, expected one in three",
                             same_decision, same_decision + split_decision));
      display_auto = 0;
      cfg_write(ADDR_CALENDAR_LO, 32'h0101_0101);
    end
    drain(3000);
    check_counters();
  endtask

  task automatic run_banks();
    power_on();
    far_ack_delay_low = 4;
    far_ack_delay_high = 12;
    restart_link();
    pcie_queue_mode = 2;
    pcie_fixed_queue = 5;
    start_traffic(0, 96, 4, 2);
    wait_tx(900);
    pcie_queue_mode = 0;
    wait_tx(900);
    pcie_queue_mode = 1;
    pcie_queue_mask = 16'h8421;
    wait_tx(900);
    drain(6000);
    check_counters();
  endtask

  task automatic run_reset_each();
    int order[12];
    int kinds[4] = '{RESET_PCIE, RESET_RX, RESET_TX, RESET_CORE};
    replay_timeout = 1500;
    power_on();
    far_ack_delay_low = 10;
    far_ack_delay_high = 40;
    restart_link();
    pcie_queue_mode = 0;
    start_traffic(30, 24, 8, 6);
    wait_tx(300);
    for (int i = 0; i < 12; i++)
      order[i] = kinds[i % 4];
    for (int i = 11; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 12; i++) begin
      wait_tx(random_range(120, 300));
      @(posedge clk_tx);
      #((i % 3) * core_period + random_range(0, 1000) / 1000.0 * core_period);
      pulse_reset(order[i], 64.0 + random_range(0, 40));
    end
    wait_tx(300);
    drain(8000);
    expect_register(ADDR_ID, ID_VALUE, "ID");
  endtask

  task automatic run_reset_fifo();
    longint taken;
    replay_timeout = 1500;
    power_on();
    far_ack_delay_low = 10;
    far_ack_delay_high = 30;
    restart_link();
    pcie_queue_mode = 0;
    start_traffic(0, 16, 5, 60);
    wait_tx(200);

    // each FIFO reset at each step of a crossing
    for (int step = 0; step < 12; step++) begin
      taken = pcie_beats_taken;
      repeat (2000) if (pcie_beats_taken == taken) @(posedge clk_pcie);
      #(step * 0.45 + random_range(0, 300) / 1000.0);
      pulse_reset(RESET_PCIE, 64.0);
      wait_tx(random_range(40, 90));
    end
    for (int step = 0; step < 12; step++) begin
      taken = events_sent;
      repeat (2000) if (events_sent == taken) @(posedge clk_rx);
      #(step * 0.45 + random_range(0, 300) / 1000.0);
      pulse_reset(RESET_RX, 64.0);
      wait_tx(random_range(40, 90));
    end
    // rst_rx_n at exactly 64 ns in every eighth of a clk_core cycle over one
    // clk_rx cycle, with owed acks in flight
    for (int step = 0; step < 16; step++) begin
      taken = events_sent;
      repeat (2000) if (events_sent == taken) @(posedge clk_rx);
      @(posedge clk_core);
      #(step * core_period / 8.0);
      pulse_reset(RESET_RX, 64.0);
      wait_tx(random_range(30, 60));
    end

    // rst_core_n clears both FIFOs: time it from a beat, then from an event
    for (int step = 0; step < 8; step++) begin
      if (step % 2 == 0) begin
        taken = pcie_beats_taken;
        repeat (2000) if (pcie_beats_taken == taken) @(posedge clk_pcie);
      end else begin
        taken = events_sent;
        repeat (2000) if (events_sent == taken) @(posedge clk_rx);
      end
      #((step / 2) * 1.1 + random_range(0, 300) / 1000.0);
      pulse_reset(RESET_CORE, 64.0);
      wait_tx(random_range(150, 250));
    end

    // The receive transport loses lock. clk_rx stops, rst_rx_n falls while
    // it is stopped, and the clock returns 3 us later with the reset still
    // low. The core goes on sending and taking flits throughout. The read
    // side of the event FIFO sees the reset here long before the write side
    // does. A read side that cleared at once, without waiting for the write
    // side, would end in the same state, because it cannot open before the
    // write side has cleared and its copy of the write pointer has followed
    // to zero. Only the opposite order, below, tells the two apart.
    begin
      longint words_before;
      longint beats_before;
      longint displays_before;
      owed_auto = 0;
      far_hold_acks = 1;
      wait_transport_idle();
      rx_clock_stop = 1;
      wait (rx_clock_stopped);
      #(random_range(5, 30));
      reset_fall(RESET_RX);
      words_before = words_sent;
      beats_before = pcie_beats_taken;
      displays_before = display_words;
      #3000;
      if (words_sent - words_before < 850)
        model.fail($sformatf("%0d link words in 3 us with clk_rx stopped", words_sent - words_before));
      if (pcie_beats_taken == beats_before || display_words == displays_before)
        model.fail("PCIe ingress or display stopped while clk_rx was stopped");
      rx_clock_stop = 0;
      #(64.0 + random_range(0, 20));
      load_every_port();
      reset_rise(RESET_RX);
      far_hold_acks = 0;
      if (far_held_ack >= 0)
        push_far_ack(far_held_ack, 0);
      owed_auto = 1;
      wait_tx(300);
    end

    // The transmit PLL loses lock. clk_core and clk_tx stop, rst_core_n
    // falls while they are stopped (with rst_tx_n, then alone), and they
    // return 2 us later with the reset still low. clk_rx and clk_pcie keep
    // running, so the write side of each FIFO sees the reset long before the
    // read side does, and the read side then sees its own reset and the
    // write side's at the same edge. Before the stop the last eight events
    // through the event FIFO are malformed and its pointers stand 1 to 8
    // past a multiple of 16, so a read pointer left uncleared would decode
    // them again and show in EVENT_DROP_COUNT.
    for (int trial = 0; trial < 2; trial++) begin
      int which;
      int bad_events;
      which = trial == 0 ? (RESET_CORE | RESET_TX) : RESET_CORE;
      owed_auto = 0;
      far_hold_acks = 1;
      wait_transport_idle();
      bad_events = 8;
      while ((events_sent - events_at_fifo_clear + bad_events) % 16 == 0
             || (events_sent - events_at_fifo_clear + bad_events) % 16 > 8)
        bad_events++;
      repeat (bad_events)
        push_bad_event();
      wait_events_sent();
      wait_core(20);
      core_clock_stop = 1;
      wait (core_clock_stopped);
      #(random_range(5, 30));
      reset_fall(which);
      #2000;
      core_clock_stop = 0;
      #(64.0 + random_range(0, 20));
      load_every_port();
      reset_rise(which);
      restart_link();
      far_hold_acks = 0;
      owed_auto = 1;
      wait_events_sent();
      expect_register(ADDR_EVENT_DROP_COUNT, model.event_drops, "EVENT_DROP_COUNT after clk_core stopped");
      wait_tx(200);
    end

    drain(8000);
    expect_register(ADDR_ID, ID_VALUE, "ID");
  endtask

  task automatic run_reset_min();
    int sets[7] = '{RESET_PCIE, RESET_RX, RESET_TX, RESET_CORE,
                    RESET_CORE | RESET_TX | RESET_PCIE | RESET_RX, RESET_PCIE | RESET_RX, RESET_CORE | RESET_TX};
    replay_timeout = 1500;
    power_on();
    restart_link();
    table_clear_trials();
    for (int i = 0; i < 7; i++) begin
      pcie_malformed_percent = 3;
      pcie_queue_mode = 0;
      start_traffic(random_range(0, 60), random_range(4, 40), 8, 10);
      wait_tx(random_range(100, 400));
      stop_traffic();
      #(random_range(0, 3200) / 1000.0);
      pulse_reset(sets[i], 64.0);
    end
    wait_tx(300);
    drain(8000);
    check_counters();
  endtask

  //----------------------------------------------------------------
  // Ready after a reset released alone
  //----------------------------------------------------------------

  // Resets by index (core, tx, pcie, rx) and ports (PCIe, receive, display).
  // The window counts edges of the port's own clock from the release to the
  // edge at which ready rises, for a reset released while every other reset
  // has been high for RESET_QUIET_NS. A zero low bound means that the reset
  // does not reach the port, and a zero high bound that only the low bound
  // is checked. rst_tx_n leaves the display FIFO as it is, so after it
  // disp_pkt_ready also waits for room, and its high bound is checked only
  // where the FIFO is known to have room.
  localparam realtime RESET_QUIET_NS = 200;
  localparam int PORT_PCIE = 0;
  localparam int PORT_RX = 1;
  localparam int PORT_DISPLAY = 2;
  localparam int MAX_WINDOW_EDGES = 32;

  int      ready_edges_low[3][4] = '{'{4, 0, 4, 0}, '{4, 0, 0, 4}, '{10, 4, 0, 0}};
  int      ready_edges_high[3][4] = '{'{7, 0, 7, 0}, '{7, 0, 0, 7}, '{11, 0, 0, 0}};
  string   port_names[3] = '{"pcie_beat_ready", "rxt_event_ready", "disp_pkt_ready"};
  string   reset_pins[4] = '{"rst_core_n", "rst_tx_n", "rst_pcie_n", "rst_rx_n"};
  realtime reset_low_from[4] = '{0, 0, 0, 0};
  realtime reset_high_from[4] = '{0, 0, 0, 0};
  int      window_reset[3] = '{-1, -1, -1};
  int      window_edges[3] = '{0, 0, 0};
  realtime port_edge_at[3] = '{-1, -1, -1};
  int      window_seen[3][4][MAX_WINDOW_EDGES + 1];

  function automatic bit reset_pin_high(int index);
    return index == 0 ? rst_core_n : index == 1 ? rst_tx_n : index == 2 ? rst_pcie_n : rst_rx_n;
  endfunction

  function automatic void reset_pin_edge(int index, bit level);
    bit alone;
    if (!level) begin
      reset_low_from[index] = $realtime;
      for (int port = 0; port < 3; port++)
        if (ready_edges_low[port][index] > 0)
          window_reset[port] = -1;
      return;
    end
    // A pin that rose in this time step may not have passed through here
    // yet, and then its last rise is older than its last fall
    alone = 1;
    for (int other = 0; other < 4; other++)
      if (other != index && (!reset_pin_high(other) || reset_high_from[other] < reset_low_from[other]
                             || reset_high_from[other] > reset_low_from[index] - RESET_QUIET_NS))
        alone = 0;
    reset_high_from[index] = $realtime;

    // A port edge in the same time step as the release may have sampled it
    // already, so it counts as edge 1
    if (alone)
      for (int port = 0; port < 3; port++)
        if (ready_edges_low[port][index] > 0) begin
          window_reset[port] = index;
          window_edges[port] = port_edge_at[port] == $realtime ? 1 : 0;
        end
  endfunction

  always @(rst_core_n) reset_pin_edge(0, rst_core_n);
  always @(rst_tx_n) reset_pin_edge(1, rst_tx_n);
  always @(rst_pcie_n) reset_pin_edge(2, rst_pcie_n);
  always @(rst_rx_n) reset_pin_edge(3, rst_rx_n);

  // Ready is sampled before the edge updates it, so a 1 seen at edge n was
  // loaded at edge n - 1
  function automatic void ready_window(int port, bit ready);
    int index;
    int edges;
    port_edge_at[port] = $realtime;
    index = window_reset[port];
    if (index < 0)
      return;
    window_edges[port]++;
    edges = window_edges[port] - 1;
    if (ready) begin
      window_seen[port][index][edges > MAX_WINDOW_EDGES ? MAX_WINDOW_EDGES : edges]++;
      if (edges < ready_edges_low[port][index] || (ready_edges_high[port][index] > 0 && edges > ready_edges_high[port][index]))
        model.fail($sformatf("%s rose at edge %0d after %s was released alone, the window is %0d to %0d",
                             port_names[port], edges, reset_pins[index], ready_edges_low[port][index],
                             ready_edges_high[port][index]));
      window_reset[port] = -1;
    end else if (ready_edges_high[port][index] > 0 && edges >= ready_edges_high[port][index]) begin
      model.fail($sformatf("%s still low at edge %0d after %s was released alone, the window is %0d to %0d",
                           port_names[port], edges, reset_pins[index], ready_edges_low[port][index],
                           ready_edges_high[port][index]));
      window_reset[port] = -1;
    end
  endfunction

  always @(posedge clk_pcie) ready_window(PORT_PCIE, pcie_beat_ready);
  always @(posedge clk_rx) ready_window(PORT_RX, rxt_event_ready);
  always @(posedge clk_core) ready_window(PORT_DISPLAY, disp_pkt_ready);

  function automatic void report_ready_windows();
    for (int port = 0; port < 3; port++)
      for (int index = 0; index < 4; index++) begin
        string text;
        int    low;
        int    high;
        int    count;
        low = -1;
        high = -1;
        count = 0;
        for (int edges = 0; edges <= MAX_WINDOW_EDGES; edges++)
          if (window_seen[port][index][edges] > 0) begin
            if (low < 0)
              low = edges;
            high = edges;
            count += window_seen[port][index][edges];
          end
        if (count > 0)
          $display("NOTE %s rose %0d to %0d edges after %s released alone (%0d releases)", port_names[port], low, high,
                   reset_pins[index], count);
      end
  endfunction

  //----------------------------------------------------------------
  // Core reset with events during the deferred-ack table clear
  //----------------------------------------------------------------

  // The core leaves reset 8 clk_core edges after rst_core_n rises, and the
  // deferred-ack table then clears one record a cycle
  localparam int TABLE_CLEAR_EDGES = 8 + 256;

  // ready has 64 ns at most to return after the clear, for a few owed acks
  // through the table and the FIFO pointers through their synchronizers
  localparam int READY_AFTER_CLEAR_EDGES = 60;
  localparam int EVENT_FIFO_DEPTH = 8;

  bit     clear_watch = 0;
  longint clear_end = 0;
  int     clear_taken = 0;
  int     clear_taken_at_fall = -1;
  longint clear_ack_taken = -1;
  longint clear_ready_fell = -1;
  longint clear_ready_back = -1;

  always @(posedge clk_rx)
    if (clear_watch && rst_core_n) begin
      if (rxt_event_valid && rxt_event_ready) begin
        clear_taken++;
        if (rxt_event_data[63:60] == 4'h1 && clear_ack_taken < 0)
          clear_ack_taken = core_cycle;
      end
      if (clear_ack_taken >= 0 && clear_ready_fell < 0 && !rxt_event_ready && rxt_event_valid) begin
        clear_ready_fell = core_cycle;
        clear_taken_at_fall = clear_taken;
      end
      if (clear_ready_fell >= 0 && clear_ready_back < 0 && rxt_event_ready) begin
        clear_ready_back = core_cycle;
        if (core_cycle < clear_end)
          model.fail($sformatf("rxt_event_ready rose again %0d core cycles after the release, before the table clear ended at %0d",
                               core_cycle - (clear_end - TABLE_CLEAR_EDGES), TABLE_CLEAR_EDGES));
      end
    end

  function automatic string since_release(longint cycle, longint release_cycle);
    return cycle < 0 ? "none" : $sformatf("%0d", cycle - release_cycle);
  endfunction

  // One trial: rst_core_n alone for the minimum length while flits, display
  // packets and owed acks are moving. From the first clk_rx cycle after the
  // release the transport offers an owed ack for hop_held, the link restart,
  // a second owed ack for hop_held and a write, then the far-end ack of the
  // first new flit, a read of IN_FLIGHT, and owed acks until the clear ends.
  // The first owed ack waits in the decoder for the clear, so the events
  // ahead of the second are decoded at once. The second waits at the FIFO
  // head and holds everything behind it until the clear ends.
  task automatic table_clear_trial(int trial);
    int          hop_held;
    int          owed_before;
    int unsigned cacks_before;
    logic [31:0] quantum;
    logic [7:0]  early_tag;
    logic [7:0]  held_tag;
    longint      release_cycle;
    longint      early_answer;
    longint      held_answer;
    longint      held_cack;
    longint      accepted_before;
    int          taken_ahead;
    int          waited;

    // traffic on every port; events are offered only by the trial
    pcie_queue_mode = 0;
    pcie_malformed_percent = 0;
    start_traffic(10, 16, 10, 0);
    far_ack_delay_low = 4;
    far_ack_delay_high = 8;
    wait_tx(random_range(100, 200));
    far_hold_acks = 1;
    pcie_auto = 0;
    wait_transport_idle();
    while (pcie_pending.size() > 0)
      @(posedge clk_pcie);
    repeat (3)
      push_owed(random_range(0, 255));
    wait_events_sent();
    #(trial * 0.29 + random_range(0, 999) / 1000.0);

    reset_fall(RESET_CORE);
    start_seq = random_range(0, 4095);
    far_start(start_seq);
    far_hold_acks = 0;
    if (display_pending.size() == 0)
      push_display();

    // queued once ready has fallen, so that nothing of it is lost
    #(10.0);
    push_flit(4'(random_range(0, 15)));
    push_flit(4'(random_range(0, 15)));
    hop_held = random_range(128, 200);
    owed_before = model.owed[hop_held].size();
    cacks_before = model.cacks_seen[hop_held];
    quantum = 32'(random_range(1, 16));
    push_owed(hop_held);
    cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
    cfg_write(ADDR_SEQ_NEXT, 32'(start_seq));
    early_tag = read_tag + 1;
    response_seen[early_tag] = 0;
    void'(cfg_read(ADDR_SEQ_NEXT));
    cfg_write(ADDR_CTRL, 1);
    push_owed(hop_held);
    cfg_write(ADDR_ACK_QUANTUM, quantum);
    push_owed(random_range(100, 127));
    taken_ahead = 5;
    clear_taken = 0;
    clear_taken_at_fall = -1;
    clear_ack_taken = -1;
    clear_ready_fell = -1;
    clear_ready_back = -1;
    #(64.0 - 10.0);

    reset_rise(RESET_CORE);
    release_cycle = core_cycle;
    clear_end = release_cycle + TABLE_CLEAR_EDGES;
    clear_watch = 1;
    accepted_before = far_accepted;
    held_tag = 0;
    early_answer = -1;
    held_answer = -1;
    held_cack = -1;

    // the far-end ack of the first new flit, then hold the rest back
    while (clear_ack_taken < 0 && core_cycle < clear_end) begin
      @(posedge clk_core);
      if (!far_hold_acks && far_accepted > accepted_before)
        far_hold_acks = 1;
      if (early_answer < 0 && response_seen[early_tag])
        early_answer = core_cycle;
    end
    if (clear_ack_taken < 0)
      model.fail("bench fault: no far-end ack was taken during the table clear");
    held_tag = read_tag + 1;
    response_seen[held_tag] = 0;
    void'(cfg_read(ADDR_IN_FLIGHT, READ_EXPLICIT, 1));
    repeat (12)
      push_owed(random_range(40, 99));

    // until the held events have come out
    waited = 0;
    while ((held_answer < 0 || model.owed_next[hop_held] < model.owed[hop_held].size()
            || (clear_ready_fell >= 0 && clear_ready_back < 0)) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
      if (early_answer < 0 && response_seen[early_tag])
        early_answer = core_cycle;
      if (held_answer < 0 && response_seen[held_tag])
        held_answer = core_cycle;
      if (held_cack < 0 && model.cacks_seen[hop_held] != cacks_before)
        held_cack = core_cycle;
    end
    clear_watch = 0;

    $display("NOTE table clear trial %0d in core cycles after the release: far-end ack taken at %s, ready low at %s with %0d events held and back at %s, reads answered at %s and %s, hop %0d acknowledged at %s, clear ends at %0d",
             trial, since_release(clear_ack_taken, release_cycle), since_release(clear_ready_fell, release_cycle),
             clear_taken_at_fall - taken_ahead, since_release(clear_ready_back, release_cycle),
             since_release(early_answer, release_cycle), since_release(held_answer, release_cycle), hop_held,
             since_release(held_cack, release_cycle), TABLE_CLEAR_EDGES);
    if (early_answer < 0 || early_answer >= clear_end)
      model.fail($sformatf("read ahead of the held owed ack was answered %0d core cycles after the release, not during the table clear",
                           early_answer - release_cycle));
    if (clear_ready_fell < 0 || clear_ready_fell >= clear_end)
      model.fail("rxt_event_ready did not fall with the event FIFO full during the table clear");
    else if (clear_taken_at_fall - taken_ahead != EVENT_FIFO_DEPTH)
      model.fail($sformatf("rxt_event_ready fell with %0d events held behind the owed ack, the event FIFO holds %0d",
                           clear_taken_at_fall - taken_ahead, EVENT_FIFO_DEPTH));
    else if (clear_ready_back < 0 || clear_ready_back > clear_end + READY_AFTER_CLEAR_EDGES)
      model.fail($sformatf("rxt_event_ready still low %0d core cycles after the table clear ended",
                           (clear_ready_back < 0 ? core_cycle : clear_ready_back) - clear_end));
    if (held_answer < 0)
      model.fail("read held behind an owed ack during the table clear got no response");
    else if (held_answer < clear_end)
      model.fail($sformatf("read held behind an owed ack was answered %0d core cycles after the release, before the table clear ended at %0d",
                           held_answer - release_cycle, TABLE_CLEAR_EDGES));
    if (held_cack >= 0 && held_cack < clear_end)
      model.fail($sformatf("hop %0d was acknowledged %0d core cycles after the release, before the table clear ended at %0d",
                           hop_held, held_cack - release_cycle, TABLE_CLEAR_EDGES));
    if (model.owed_next[hop_held] < owed_before + 2)
      model.fail($sformatf("owed ack %0d of 2 for hop %0d taken during the table clear was never coalesced",
                           model.owed_next[hop_held] > owed_before ? 2 : 1, hop_held));
    else if (model.cacks_seen[hop_held] - cacks_before != 1)
      model.fail($sformatf("two owed acks for hop %0d taken during the table clear left in %0d coalesced acks, not one",
                           hop_held, model.cacks_seen[hop_held] - cacks_before));

    // the held write landed, then traffic and acks as before
    expect_register(ADDR_ACK_QUANTUM, quantum, "ACK_QUANTUM written during the table clear");
    far_hold_acks = 0;
    if (far_held_ack >= 0)
      push_far_ack(far_held_ack, 0);
    wait_events_sent();
  endtask

  // The other three resets alone, each at four phases of the port clocks.
  // The display source is idle, so the display FIFO has room.
  localparam int DISPLAY_TX_EDGES_HIGH = 5;

  task automatic ready_window_trials();
    int resets[3] = '{RESET_TX, RESET_PCIE, RESET_RX};
    int waited;
    for (int r = 0; r < 3; r++)
      for (int phase = 0; phase < 4; phase++) begin
        stop_traffic();
        waited = 0;
        while ((display_pending.size() > 0 || model.missing_displays() > 0) && waited < 2000) begin
          @(posedge clk_tx);
          waited++;
        end
        wait_tx(70);
        #(phase * 0.55 + random_range(0, 500) / 1000.0);
        if (resets[r] == RESET_TX)
          ready_edges_high[PORT_DISPLAY][1] = DISPLAY_TX_EDGES_HIGH;
        pulse_reset(resets[r], 64.0);
        wait_tx(70);
        ready_edges_high[PORT_DISPLAY][1] = 0;
      end
  endtask

  task automatic table_clear_trials();
    for (int trial = 0; trial < 6; trial++)
      table_clear_trial(trial);
    ready_window_trials();
    report_ready_windows();
  endtask

  // Resets that overlap
  // Every reset is held for exactly the minimum length, so resets that fall
  // in some order rise in the same order. The trial begins with the
  // reset_min trials, then applies every set of two or more resets in every
  // order, and then sweeps the last release across the core cycles of a
  // PCIe beat and a receive event crossing into clk_core, and of a word
  // crossing to clk_tx.
  localparam realtime RESET_MIN_NS = 64.0;

  function automatic int factorial(int n);
    int product;
    product = 1;
    for (int k = 2; k <= n; k++)
      product *= k;
    return product;
  endfunction

  // k-th order (0 to n! - 1) of the resets in a set, by its factorial digits
  function automatic void reset_order(int set, int k, ref int order[$]);
    int pool[$];
    int pick;
    order.delete();
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (set & (1 << bit_index))
        pool.push_back(1 << bit_index);
    while (pool.size() > 0) begin
      pick = k % pool.size();
      k = k / pool.size();
      order.push_back(pool[pick]);
      pool.delete(pick);
    end
  endfunction

  function automatic string reset_names(int order[$]);
    string text;
    text = "";
    foreach (order[i])
      text = {text, i > 0 ? "," : "", order[i] == RESET_CORE ? "core" : order[i] == RESET_TX ? "tx"
              : order[i] == RESET_PCIE ? "pcie" : "rx"};
    return text;
  endfunction

  // Each reset falls at its offset from now and rises RESET_MIN_NS later.
  // Where a rise and a fall meet, the fall goes first.
  task automatic overlap_resets(int order[$], realtime offset[$]);
    realtime edge_time[$];
    int      edge_reset[$];
    realtime start;
    int      next;
    if (trace)
      $display("TRACE %0t resets %s", $time, reset_names(order));
    foreach (order[i]) begin
      edge_time.push_back(offset[i]);
      edge_reset.push_back(order[i]);
      edge_time.push_back(offset[i] + RESET_MIN_NS);
      edge_reset.push_back(-order[i]);
    end
    start = $realtime;
    while (edge_time.size() > 0) begin
      next = 0;
      foreach (edge_time[i])
        if (edge_time[i] < edge_time[next] || (edge_time[i] == edge_time[next] && edge_reset[i] > 0 && edge_reset[next] < 0))
          next = i;
      #(start + edge_time[next] - $realtime);
      load_every_port();
      if (edge_reset[next] > 0)
        reset_fall(edge_reset[next]);
      else begin
        reset_rise(-edge_reset[next]);
        if (edge_reset[next] == -RESET_CORE)
          restart_link();
      end
      edge_time.delete(next);
      edge_reset.delete(next);
    end
  endtask

  // Traffic from a random state. The link restart of the last trial must be
  // through the event FIFO first, because a configuration write lost to a
  // reset would leave the model with the wrong registers.
  task automatic overlap_traffic(int pcie_gap_high, int owed_low, int wait_low, int wait_high);
    owed_auto = 0;
    wait_events_sent();
    wait_core(40);
    pcie_malformed_percent = random_range(0, 4);
    pcie_queue_mode = random_range(0, 1);
    start_traffic(random_range(0, pcie_gap_high), random_range(4, 40), random_range(2, 12), random_range(owed_low, 40));
    wait_tx(random_range(wait_low, wait_high));
  endtask

  task automatic run_reset_overlap();
    int      order[$];
    realtime offset[$];
    longint  taken;
    realtime quarter;

    run_reset_min();
    far_ack_delay_low = 10;
    far_ack_delay_high = 40;

    // every set of two or more resets in every order
    for (int set = 1; set < 16; set++) begin
      int size;
      size = $countones(set);
      if (size < 2)
        continue;
      for (int k = 0; k < factorial(size); k++) begin
        reset_order(set, k, order);
        offset.delete();
        offset.push_back(0);
        for (int i = 1; i < size; i++)
          offset.push_back(offset[i - 1] + (chance(25) ? random_range(20, 1000) : random_range(20, 60000 / (size - 1))) / 1000.0);
        overlap_traffic(60, 2, 40, 200);
        #(random_range(0, 3200) / 1000.0);
        overlap_resets(order, offset);
      end
      wait_tx(200);
      drain(8000);
    end

    // The first reset falls in the first quarter of a core cycle after a
    // transfer is taken at its port. The second falls, and so rises, one to
    // 24 quarters of a core cycle later, in both orders. Then, for the two
    // resets of each FIFO, the second falls from two core cycles before to
    // two after the first one rises.
    quarter = core_period / 4.0;
    for (int sweep = 0; sweep < 5; sweep++) begin
      int other;
      int anchor;
      int steps;
      other = sweep == 0 || sweep == 3 ? RESET_PCIE : sweep == 1 || sweep == 4 ? RESET_RX : RESET_TX;
      anchor = other == RESET_PCIE ? 0 : other == RESET_RX ? 1 : 2;
      steps = sweep == 2 ? 12 : sweep < 3 ? 24 : 17;
      for (int core_first = 0; core_first < 2; core_first++)
        for (int step = 1; step <= steps; step++) begin
          overlap_traffic(20, 30, 20, 60);
          if (anchor == 0) begin
            taken = pcie_beats_taken;
            repeat (2000) if (pcie_beats_taken == taken) @(posedge clk_pcie);
            if (pcie_beats_taken == taken)
              model.fail("bench fault: no PCIe beat taken to time a reset from");
          end else if (anchor == 1) begin
            taken = events_sent;
            repeat (2000) if (events_sent == taken) @(posedge clk_rx);
            if (events_sent == taken)
              model.fail("bench fault: no event taken to time a reset from");
          end else
            @(posedge clk_tx);
          #(random_range(0, 999) / 1000.0 * quarter);
          order.delete();
          order.push_back(core_first ? RESET_CORE : other);
          order.push_back(core_first ? other : RESET_CORE);
          offset.delete();
          offset.push_back(0);
          offset.push_back(sweep < 3 ? step * quarter : RESET_MIN_NS + (step - 9) * quarter);
          overlap_resets(order, offset);
        end
      wait_tx(200);
      drain(8000);
    end

    $display("NOTE %0d first transfers after a reset; ready back at most %0.1f ns (PCIe), %0.1f ns (receive), %0.1f ns (display) after the last release",
             first_transfers, pcie_reopen_most, rx_reopen_most, display_reopen_most);
    check_counters();
  endtask

  //----------------------------------------------------------------
  // Main
  //----------------------------------------------------------------

  realtime watchdog_ns = 300000;

  initial begin
    real period_argument;
    foreach (queue_sent[q]) begin
      queue_sent[q] = 0;
      queue_pushed[q] = 0;
    end
    foreach (owed_seq[h]) owed_seq[h] = 0;
    foreach (response_seen[t]) begin
      response_seen[t] = 0;
      response_data[t] = 0;
      acks_at_read[t] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("buffer_slots=%d", buffer_slots));
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period = period_argument;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random32());
    flit_key = random32() & 32'hfff0_0000;
    display_count = random32();
    $display("pts_tb test=%s seed=%0d clk_core period %0.7f ns", test_name, seed, core_period);

    pcie_phase = random_range(1, 1999) / 1000.0;
    rx_phase = random_range(1, 2133) / 1000.0;

    // Resets fall just after time zero and the clocks start 1 ps later, so
    // that gate-level flop models see a falling edge and no clock edge meets it
    #0.001;
    rst_core_n = 0;
    rst_tx_n = 0;
    rst_pcie_n = 0;
    rst_rx_n = 0;
    #0.001;
    clocks_on = 1;
    fork
      run_core_clocks();
      begin
        #(watchdog_ns);
        model.fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "replay": run_replay();
      "inflight": run_inflight();
      "owed": run_owed();
      "config": run_config();
      "calendar": run_calendar();
      "banks": run_banks();
      "reset_each": run_reset_each();
      "reset_fifo": run_reset_fifo();
      // The signoff command runs at most twelve bench items, so reset_min
      // also runs the overlap trials, which start with its own.
      "reset_min", "reset_overlap": run_reset_overlap();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
