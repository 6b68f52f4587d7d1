--- a/tb/pts_ref.sv
+++ b/tb/pts_ref.sv
@@ -18,6 +18,11 @@
 
   localparam int MAX_IN_FLIGHT = 128;
 
+  // A read taken this many core cycles or more before rst_tx_n rises is
+  // decoded before the core grants again, even behind a full event FIFO of
+  // 8 events at one every two core cycles and its crossing.
+  localparam longint TX_RESET_DECODE = 32;
+
   // Status counters as the model keeps them. FLIT_DROP_COUNT has two
   // readings, so there are six.
   localparam int COUNT_FLIT_WHOLE = 0;
@@ -89,6 +94,12 @@
     byte         mode;
     logic [31:0] expected;
     bit          must_answer;
+    longint      taken;
+    int          taken_in_cut;
+    int          waiting_at_cut;
+    longint      cut_released;
+    bit          decoded_in_cut;
+    int          dropped_behind;
   } read_t;
 
   function automatic int seq_distance(int from, int to);
@@ -178,10 +189,16 @@
     int unsigned event_drops;
     bit          counters_exact;
 
+    // rst_tx_n falls so far, and the pin low
+    int          tx_cuts;
+    bit          tx_low;
+
     // Counters since their last clear. Of the events near a clear, those
     // the model saw before it may be counted after it (early), and those it
     // saw after it may be counted before it (late). Discarded reads are
-    // split exactly at the write in event order.
+    // split exactly at the write in event order. A read that got no response
+    // and was waiting at an rst_tx_n may instead have lost its response to
+    // the reset, which is not counted, so it is late as well.
     int unsigned total_at_clear[6];
     int unsigned early[6];
     int unsigned late[6];
@@ -209,6 +226,8 @@
       read_next = 0;
       responses_seen = 0;
       open_tainted = 0;
+      tx_cuts = 0;
+      tx_low = 0;
       for (int q = 0; q < 16; q++)
         queue_next[q] = 0;
       for (int h = 0; h < 256; h++) begin
@@ -469,6 +488,7 @@
         ADDR_READ_DROP_COUNT: begin
           read_clear_from = reads.size();
           reads_dropped_since = 0;
+          late[COUNT_READ_DROP] = 0;
         end
         ADDR_REPLAY_COUNT: clear_counter(COUNT_REPLAY);
         default: clear_counter(COUNT_STALE_ACK);
@@ -738,11 +758,28 @@
         for (int i = owed_next[h]; i < owed[h].size(); i++)
           if (owed[h][i].state == EXPECTED)
             owed[h][i].state = OPTIONAL;
-      if (outstanding_reads() > 0)
-        counters_exact = 0;
+      tx_cuts++;
+      tx_low = 1;
+      for (int i = read_next; i < reads.size(); i++) begin
+        reads[i].waiting_at_cut = tx_cuts;
+        reads[i].cut_released = -1;
+      end
       excuse_reads();
     endfunction
 
+    // rst_tx_n rose. A read taken early enough in the reset was decoded
+    // while the core granted nothing, so if a response waited over the
+    // reset, that read found it waiting and was discarded.
+    function void tx_release();
+      tx_low = 0;
+      for (int i = read_next; i < reads.size(); i++) begin
+        if (reads[i].waiting_at_cut == tx_cuts && reads[i].cut_released < 0)
+          reads[i].cut_released = now;
+        if (reads[i].taken_in_cut == tx_cuts && reads[i].taken <= now - TX_RESET_DECODE)
+          reads[i].decoded_in_cut = 1;
+      end
+    endfunction
+
     // A read waiting at a reset may lose its response, or still get it
     function void excuse_reads();
       for (int i = read_next; i < reads.size(); i++)
@@ -869,6 +906,12 @@
       read.mode = mode;
       read.expected = (mode == READ_SHADOW) ? read_value(addr) : expected;
       read.must_answer = (read_next == reads.size());
+      read.taken = now;
+      read.taken_in_cut = tx_low ? tx_cuts : -1;
+      read.waiting_at_cut = -1;
+      read.cut_released = -1;
+      read.decoded_in_cut = 0;
+      read.dropped_behind = -1;
       reads.push_back(read);
     endfunction
 
@@ -878,8 +921,11 @@
         if (check && reads[i].must_answer)
           fail($sformatf("configuration read of %04x (tag %02x) got no response", reads[i].addr, reads[i].tag));
         reads_dropped++;
-        if (i >= read_clear_from)
+        if (i >= read_clear_from) begin
           reads_dropped_since++;
+          if (reads[i].waiting_at_cut >= 0)
+            late[COUNT_READ_DROP]++;
+        end
       end
       if (stop > read_next)
         read_next = stop;
@@ -996,8 +1042,20 @@
         fail($sformatf("configuration response tag %02x address %04x answers no pending read", tag, addr));
         return;
       end
+      if (reads[index].dropped_behind >= 0)
+        fail($sformatf("configuration read of %04x (tag %02x) taken during rst_tx_n was answered, but the response to the read of %04x (tag %02x) waited over the reset and went after it",
+                       addr, tag, reads[reads[index].dropped_behind].addr, reads[reads[index].dropped_behind].tag));
       resolve_reads(index, 1);
       read_next = index + 1;
+
+      // A response sent after rst_tx_n rose was not granted before the reset,
+      // so it was waiting when the reads of that reset were decoded
+      if (reads[index].waiting_at_cut >= 0 && reads[index].cut_released >= 0 && now >= reads[index].cut_released)
+        for (int i = index + 1; i < reads.size(); i++)
+          if (reads[i].decoded_in_cut && reads[i].taken_in_cut == reads[index].waiting_at_cut) begin
+            reads[i].dropped_behind = index;
+            reads[i].must_answer = 0;
+          end
       if (reads[index].mode != READ_UNCHECKED && word[31:0] != reads[index].expected)
         fail($sformatf("read of %04x (tag %02x) returned %08x, expected %08x", addr, tag, word[31:0], reads[index].expected));
     endfunction
--- a/tb/pts_tb.sv
+++ b/tb/pts_tb.sv
@@ -632,8 +632,10 @@
       if (trace)
         $display("TRACE %0t rx event %016x", $time, event_shown.data);
       model.take_event(event_shown.data, event_shown.mode, event_shown.expected, !rst_rx_n || !rst_core_n);
-      if (event_shown.data[63:60] == 4'h4)
+      if (event_shown.data[63:60] == 4'h4) begin
         acks_at_read[event_shown.data[23:16]] = ack_words;
+        read_taken_at[event_shown.data[23:16]] = core_cycle;
+      end
       events_sent++;
       previous_take_rx_cycle = last_take_rx_cycle;
       last_take_rx_cycle = rx_cycle;
@@ -764,11 +766,23 @@
   longint        acks_at_read[256];
   bit            check_response_order = 1;
   bit            response_seen[256];
+  longint        read_taken_at[256];
   int            last_replay_seqs[$];
   int            last_replay_queues[$];
   longint        last_replay_starts[$];
   int            new_flit_queues[$];
 
+  // One-word packets in order while short_log_on, with the core cycle of
+  // their word at the PHY
+  typedef struct {
+    longint      at;
+    logic [3:0]  kind;
+    logic [63:0] word;
+  } short_word_t;
+
+  bit            short_log_on = 0;
+  short_word_t   short_log[$];
+
   function automatic void check_header(logic [31:0] header);
     logic [3:0] kind;
     kind = header[31:28];
@@ -797,6 +811,8 @@
     if (packet_cut)
       return;
     model.now = packet_start;
+    if (short_log_on && kind != 4'h1)
+      short_log.push_back('{packet_start, kind, word[63:0]});
     case (kind)
       4'h1: begin
         seq = int'(packet_header[23:12]);
@@ -1016,8 +1032,10 @@
       rst_core_n = 1;
       model.core_reset_release();
     end
-    if (which & RESET_TX)
+    if (which & RESET_TX) begin
       rst_tx_n = 1;
+      model.tx_release();
+    end
     if (which & RESET_PCIE)
       rst_pcie_n = 1;
     if (which & RESET_RX)
@@ -3131,6 +3149,478 @@
     expect_register(ADDR_ID, ID_VALUE, "ID");
   endtask
 
+  //----------------------------------------------------------------
+  // Packets granted before rst_tx_n
+  //----------------------------------------------------------------
+
+  // A read of CALENDAR_LO is taken on an idle link, and rst_tx_n falls 0 to
+  // TX_FLUSH_DELAYS - 1 core cycles after the first clk_core edge behind it.
+  // 30 ns into the reset a read of ID is taken, and the reset rises 64 ns
+  // after that. The first response then either waited over the reset and
+  // the read of ID found it waiting (discarded, READ_DROP_COUNT 1), or it
+  // was granted and lost with the reset, or it left before the reset, and
+  // in the last two the read of ID is answered. A later reset can only find
+  // the response further along, so the outcome never goes back as the delay
+  // grows. Pass 0 has a display packet granted ahead of the response, and
+  // pass 1 a stream of coalesced acks through the reset.
+  localparam int TX_FLUSH_DELAYS = 25;
+  localparam int TX_WAITED = 0;
+  localparam int TX_LOST = 1;
+  localparam int TX_SENT = 2;
+  localparam int TX_WRONG = 3;
+  localparam longint TX_QUIET_TX = 150;
+  localparam logic [15:0] ADDR_UNMAPPED = 16'h0006;
+
+  string tx_outcome_names[4] = '{"waited over the reset", "lost with the reset", "sent before the reset", "wrong"};
+
+  function automatic int short_word_at(logic [3:0] kind, logic [63:0] word, logic [63:0] mask);
+    foreach (short_log[i])
+      if (short_log[i].kind == kind && (short_log[i].word & mask) == (word & mask))
+        return i;
+    return -1;
+  endfunction
+
+  function automatic int tx_outcome(int index, longint released);
+    if (index < 0)
+      return TX_LOST;
+    return short_log[index].at >= released ? TX_WAITED : TX_SENT;
+  endfunction
+
+  function automatic string delay_list(int delays[$]);
+    string text;
+    int    first;
+    text = "";
+    first = 0;
+    for (int i = 1; i <= delays.size(); i++)
+      if (i == delays.size() || delays[i] != delays[i - 1] + 1) begin
+        text = {text, text == "" ? "" : ", ", first == i - 1 ? $sformatf("%0d", delays[first])
+                                                              : $sformatf("%0d to %0d", delays[first], delays[i - 1])};
+        first = i;
+      end
+    return text;
+  endfunction
+
+  function automatic string tx_ranges(int outcome[TX_FLUSH_DELAYS]);
+    string text;
+    int    delays[$];
+    text = "";
+    for (int kind = 0; kind < 4; kind++) begin
+      delays.delete();
+      for (int delay = 0; delay < TX_FLUSH_DELAYS; delay++)
+        if (outcome[delay] == kind)
+          delays.push_back(delay);
+      if (delays.size() > 0)
+        text = {text, text == "" ? "" : ", ", tx_outcome_names[kind], " at ", delay_list(delays)};
+    end
+    return text;
+  endfunction
+
+  // Faults of one pass by the delays at which they came, reported once
+  int tx_faults[string][$];
+
+  function automatic void tx_fault(string what, int delay);
+    tx_faults[what].push_back(delay);
+  endfunction
+
+  function automatic void report_tx_faults(int pass);
+    foreach (tx_faults[what])
+      model.fail($sformatf("%s, with rst_tx_n %s core cycles after the first read (tx_flush pass %0d)", what,
+                           delay_list(tx_faults[what]), pass));
+    tx_faults.delete();
+  endfunction
+
+  task automatic wait_short_quiet(int limit_tx);
+    int quiet;
+    int seen;
+    int waited;
+    quiet = 0;
+    waited = 0;
+    seen = short_log.size();
+    while (quiet < TX_QUIET_TX && waited < limit_tx) begin
+      @(posedge clk_tx);
+      waited++;
+      if (short_log.size() != seen || in_packet || event_pending.size() > 0 || event_presented) begin
+        seen = short_log.size();
+        quiet = 0;
+      end else
+        quiet++;
+    end
+    if (quiet < TX_QUIET_TX)
+      model.fail($sformatf("one-word packets still going %0d clk_tx cycles after rst_tx_n rose", limit_tx));
+  endtask
+
+  task automatic tx_flush_point(int pass, int delay, output int outcome, output int display_outcome);
+    logic [63:0] display_word;
+    logic [7:0]  first_tag;
+    logic [7:0]  second_tag;
+    logic [31:0] value;
+    longint      fell;
+    longint      released;
+    int          first_index;
+    int          second_index;
+    int          display_index;
+    int          waited;
+
+    display_outcome = -1;
+    wait_transport_idle();
+    wait_short_quiet(4000);
+    cfg_write(ADDR_READ_DROP_COUNT, 0);
+    short_log.delete();
+    short_log_on = 1;
+
+    // Pass 0: the display packet waits without a credit until both halves
+    // of the calendar are set, and two ignored writes later comes the
+    // read. The writes load two core cycles after they are taken and events
+    // are taken two core cycles apart, so the packet has a credit and is
+    // granted one or two decisions before the response is there.
+    if (pass == 0) begin
+      cfg_write(ADDR_CALENDAR_LO, 0);
+      cfg_write(ADDR_CALENDAR_HI, 0);
+      wait_events_sent();
+      wait_tx(8);
+      push_display();
+      display_word = display_pending[$];
+      while (display_pending.size() > 0 || display_presented)
+        @(posedge clk_core);
+      wait_core(12);
+      cfg_write(ADDR_CALENDAR_HI, 32'hffff_ffff);
+      cfg_write(ADDR_CALENDAR_LO, 32'hffff_ffff);
+      repeat (2)
+        cfg_write(ADDR_UNMAPPED, random32());
+    end else begin
+      for (int hop = 0; hop < 256; hop++)
+        push_owed(hop);
+      wait_events_sent();
+      wait_core(40);
+    end
+
+    first_tag = read_tag + 1;
+    response_seen[first_tag] = 0;
+    read_taken_at[first_tag] = -1;
+    void'(cfg_read(ADDR_CALENDAR_LO));
+    waited = 0;
+    while (read_taken_at[first_tag] < 0 && waited < 20000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (read_taken_at[first_tag] < 0)
+      tx_fault("bench fault: the read ahead of rst_tx_n was not taken", delay);
+    repeat (delay) @(posedge clk_core);
+    #0.3;
+    fell = core_cycle;
+    reset_fall(RESET_TX);
+
+    #30.0;
+    second_tag = read_tag + 1;
+    response_seen[second_tag] = 0;
+    read_taken_at[second_tag] = -1;
+    void'(cfg_read(ADDR_ID));
+    waited = 0;
+    while (read_taken_at[second_tag] < 0 && waited < 2000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (read_taken_at[second_tag] < 0)
+      tx_fault("bench fault: the read during rst_tx_n was not taken", delay);
+    #(RESET_MIN_NS);
+    if (display_pending.size() == 0)
+      push_display();
+    reset_rise(RESET_TX);
+    released = core_cycle;
+    wait_short_quiet(4000);
+    short_log_on = 0;
+
+    first_index = short_word_at(4'h4, {8'd0, first_tag, 48'd0}, 64'h00ff_0000_0000_0000);
+    second_index = short_word_at(4'h4, {8'd0, second_tag, 48'd0}, 64'h00ff_0000_0000_0000);
+    outcome = tx_outcome(first_index, released);
+    if (outcome == TX_WAITED && second_index >= 0) begin
+      tx_fault("read of CALENDAR_LO answered after rst_tx_n rose, and the read of ID taken during the reset answered too", delay);
+      outcome = TX_WRONG;
+    end else if (outcome == TX_LOST && second_index < 0) begin
+      tx_fault("neither the read ahead of rst_tx_n nor the read during it was answered", delay);
+      outcome = TX_WRONG;
+    end else if (outcome == TX_SENT && second_index < 0) begin
+      tx_fault("read during rst_tx_n discarded although the response ahead of it left before the reset", delay);
+      outcome = TX_WRONG;
+    end
+    if (second_index >= 0 && short_log[second_index].at < released)
+      tx_fault("response to the read taken during rst_tx_n sent before the reset rose", delay);
+
+    if (trace)
+      $display("TRACE tx_flush pass %0d delay %0d: reset %0d to %0d, read taken at %0d answered at %0d, read during the reset at %0d answered at %0d",
+               pass, delay, fell, released, read_taken_at[first_tag], first_index < 0 ? -1 : short_log[first_index].at,
+               read_taken_at[second_tag], second_index < 0 ? -1 : short_log[second_index].at);
+    read_register(ADDR_READ_DROP_COUNT, value);
+    if (outcome != TX_WRONG && value != (outcome == TX_WAITED ? 1 : 0))
+      tx_fault($sformatf("READ_DROP_COUNT reads %0d after a read during rst_tx_n, expected %0d", value, outcome == TX_WAITED ? 1 : 0),
+               delay);
+
+    // the display packet went ahead of the response
+    if (pass == 0) begin
+      display_index = short_word_at(4'h2, display_word, '1);
+      display_outcome = tx_outcome(display_index, released);
+      if (display_index >= 0 && first_index >= 0 && short_log[first_index].at < released
+          && short_log[display_index].at > short_log[first_index].at)
+        tx_fault("bench fault: the display packet was not granted ahead of the response", delay);
+      if (second_index >= 0 && display_outcome == TX_WAITED)
+        tx_fault("display packet granted ahead of the response to the read of CALENDAR_LO was sent after rst_tx_n rose", delay);
+    end
+
+    // A response waited over the reset, so it must be the ack requester's
+    // first word after it. A coalesced ack ahead of it was granted before
+    // the reset and should have been lost.
+    if (pass == 1) begin
+      int stream_before;
+      stream_before = 0;
+      foreach (short_log[i])
+        if (short_log[i].kind == 4'h3 && short_log[i].at < fell && short_log[i].at >= fell - 12)
+          stream_before++;
+      if (stream_before == 0)
+        tx_fault("bench fault: no coalesced ack in the 12 core cycles before rst_tx_n fell", delay);
+      foreach (short_log[i])
+        if (short_log[i].at >= released && (short_log[i].kind == 4'h3 || short_log[i].kind == 4'h4)) begin
+          if (short_log[i].kind == 4'h3)
+            tx_fault("coalesced ack sent after rst_tx_n rose ahead of the response that waited over the reset", delay);
+          break;
+        end
+    end
+  endtask
+
+  task automatic run_tx_flush();
+    int outcome[2][TX_FLUSH_DELAYS];
+    int display_outcome[TX_FLUSH_DELAYS];
+
+    replay_timeout = 1500;
+    power_on();
+    restart_link();
+    wait_events_sent();
+    while (model.outstanding_reads() > 0)
+      @(posedge clk_tx);
+
+    for (int pass = 0; pass < 2; pass++) begin
+      int seen[4];
+      if (pass == 1) begin
+        sweep_interval = 1;
+        cfg_write(ADDR_SWEEP_INTERVAL, 1);
+      end
+      for (int delay = 0; delay < TX_FLUSH_DELAYS; delay++)
+        tx_flush_point(pass, delay, outcome[pass][delay], display_outcome[delay]);
+      report_tx_faults(pass);
+
+      seen = '{0, 0, 0, 0};
+      for (int delay = 0; delay < TX_FLUSH_DELAYS; delay++) begin
+        seen[outcome[pass][delay]]++;
+        if (delay > 0 && outcome[pass][delay] < outcome[pass][delay - 1] && outcome[pass][delay] != TX_WRONG
+            && outcome[pass][delay - 1] != TX_WRONG)
+          model.fail($sformatf("tx_flush pass %0d: the response was %s with rst_tx_n %0d core cycles after its read, but %s at %0d",
+                               pass, tx_outcome_names[outcome[pass][delay - 1]], delay - 1,
+                               tx_outcome_names[outcome[pass][delay]], delay));
+      end
+      $display("NOTE tx_flush pass %0d, by core cycles from the read to rst_tx_n: %s", pass, tx_ranges(outcome[pass]));
+      for (int kind = 0; kind < 3; kind++)
+        if (seen[kind] == 0)
+          model.fail($sformatf("tx_flush pass %0d: no response %s in %0d delays", pass, tx_outcome_names[kind], TX_FLUSH_DELAYS));
+      if (pass == 0) begin
+        $display("NOTE tx_flush display packet ahead of it: %s", tx_ranges(display_outcome));
+        seen = '{0, 0, 0, 0};
+        foreach (display_outcome[delay]) begin
+          seen[display_outcome[delay]]++;
+          if (delay > 0 && display_outcome[delay] < display_outcome[delay - 1])
+            model.fail($sformatf("tx_flush: the display packet was %s with rst_tx_n %0d core cycles after the read, but %s at %0d",
+                                 tx_outcome_names[display_outcome[delay - 1]], delay - 1,
+                                 tx_outcome_names[display_outcome[delay]], delay));
+        end
+        if (seen[TX_LOST] == 0)
+          model.fail($sformatf("tx_flush: the display packet granted ahead of the response was never lost in %0d delays", TX_FLUSH_DELAYS));
+        cfg_write(ADDR_CALENDAR_LO, 32'h0101_0101);
+        cfg_write(ADDR_CALENDAR_HI, 32'h0101_0101);
+      end
+    end
+    sweep_interval = 4;
+    cfg_write(ADDR_SWEEP_INTERVAL, 4);
+    drain(8000);
+    check_counters();
+  endtask
+
+  //----------------------------------------------------------------
+  // A replay after an earlier one with a larger ACK_QUANTUM
+  //----------------------------------------------------------------
+
+  // The first replay runs with ACK_QUANTUM 237 and no coalesced ack waiting.
+  // ACK_QUANTUM is then written 2, every hop is owed an ack while the sweep
+  // is held by SWEEP_INTERVAL 0xFFFF, and SHARE_SWEEP_LEAD core cycles
+  // before the second replay times out the sweep runs again, so the ack
+  // requester always has a coalesced ack waiting. It keeps its share of
+  // ACK_QUANTUM words a round, with the value as it stands at the decision,
+  // so at most two of its words go between the timeout and the first
+  // replayed flit, and one more from a decision that was already under way
+  // when the timeout came. Decisions come every third core cycle, and the
+  // three timeouts put the start of the replay in each phase of them, so in
+  // one the first decision finds the replay entry not yet read and visits
+  // the ack requester instead.
+  localparam int SHARE_TIMEOUT = 2088;
+  localparam int SHARE_PHASES = 3;
+  localparam int SHARE_QUANTUM_FIRST = 237;
+  localparam int SHARE_QUANTUM = 2;
+  localparam int SHARE_SWEEP_LEAD = 150;
+
+  // From the timeout to the first replayed flit at the PHY: a flit already
+  // on the lane (16 words), one display packet with a credit and the ack
+  // requester's share, 3 core cycles a word, and then at most 12 core cycles
+  // from the flit's decision to the lane. The timeout is taken from the
+  // oldest flit's first word at the PHY, which is later than the grant at
+  // which the block takes its send time, so the bound holds against it too.
+  localparam int SHARE_BOUND = (16 + 1 + SHARE_QUANTUM) * 3 + 12;
+
+  // One replay of count flits with every ack withheld. The delay and the
+  // ack-requester words are counted from the timeout to the first replayed
+  // flit, and the words between replayed flits of the stream are checked
+  // against the share.
+  task automatic share_replay(int replay, int timeout, int count, int quantum, output int delay);
+    longint timeout_at;
+    int     oldest;
+    int     waited;
+    int     resent_before;
+    int     ahead;
+    int     between;
+    int     most_between;
+    bit     swept;
+
+    delay = -1;
+    far_hold_acks = 1;
+    for (int i = 0; i < count; i++)
+      push_flit(4'(random_range(0, 15)));
+    wait_sent(int'(model.new_flits_sent) + count);
+    oldest = (model.last_acked + 1) & 12'hfff;
+    timeout_at = model.sent_time[oldest] + timeout;
+    if (core_cycle > timeout_at - SHARE_SWEEP_LEAD - 20)
+      model.fail($sformatf("bench fault: %0d flits took too long to send before the timeout", count));
+
+    short_log.delete();
+    short_log_on = 1;
+    last_replay_starts.delete();
+    resent_before = model.replayed_flits;
+    swept = 0;
+    waited = 0;
+    while (model.replayed_flits < resent_before + count && waited < 20000) begin
+      @(posedge clk_core);
+      waited++;
+      if (replay == 1 && !swept && core_cycle >= timeout_at - SHARE_SWEEP_LEAD) begin
+        cfg_write(ADDR_SWEEP_INTERVAL, 1);
+        swept = 1;
+      end
+    end
+    short_log_on = 0;
+    if (model.replayed_flits < resent_before + count) begin
+      model.fail($sformatf("replay %0d at REPLAY_TIMEOUT %0d resent %0d of %0d flits", replay, timeout,
+                           model.replayed_flits - resent_before, count));
+      return;
+    end
+
+    delay = int'(last_replay_starts[0] - timeout_at);
+    ahead = 0;
+    foreach (short_log[i])
+      if (short_log[i].at >= timeout_at && short_log[i].at < last_replay_starts[0]
+          && (short_log[i].kind == 4'h3 || short_log[i].kind == 4'h4))
+        ahead++;
+    most_between = 0;
+    for (int k = 1; k < count; k++) begin
+      between = 0;
+      foreach (short_log[i])
+        if (short_log[i].at > last_replay_starts[k - 1] && short_log[i].at < last_replay_starts[k])
+          between++;
+      if (between > most_between)
+        most_between = between;
+    end
+    $display("NOTE replay %0d of %0d flits at REPLAY_TIMEOUT %0d and ACK_QUANTUM %0d: first replayed flit %0d core cycles after the timeout, %0d ack-requester words ahead of it, at most %0d between replayed flits",
+             replay, count, timeout, quantum, delay, ahead, most_between);
+
+    if (replay == 1) begin
+      int before_timeout;
+      before_timeout = 0;
+      foreach (short_log[i])
+        if (short_log[i].kind == 4'h3 && short_log[i].at < timeout_at && short_log[i].at >= timeout_at - 30)
+          before_timeout++;
+      if (before_timeout == 0)
+        model.fail("bench fault: no coalesced ack went out in the 30 core cycles before the replay timed out");
+      if (ahead > quantum + 1)
+        model.fail($sformatf("%0d ack-requester words went between the timeout and the first replayed flit, ACK_QUANTUM is %0d and one decision may be under way (REPLAY_TIMEOUT %0d)",
+                             ahead, quantum, timeout));
+      if (most_between > quantum)
+        model.fail($sformatf("%0d ack-requester words went between two replayed flits, ACK_QUANTUM is %0d (REPLAY_TIMEOUT %0d)",
+                             most_between, quantum, timeout));
+    end
+    if (delay > SHARE_BOUND)
+      model.fail($sformatf("first replayed flit reached the PHY %0d core cycles after the timeout, the bound is %0d (16 + 1 + %0d words of 3 core cycles and 12 to the lane, REPLAY_TIMEOUT %0d)",
+                           delay, SHARE_BOUND, SHARE_QUANTUM, timeout));
+
+    far_hold_acks = 0;
+    if (far_held_ack >= 0)
+      push_far_ack(far_held_ack, 0);
+    waited = 0;
+    while (model.in_flight() > 0 && waited < 4000) begin
+      @(posedge clk_tx);
+      waited++;
+    end
+    if (model.in_flight() > 0)
+      model.fail($sformatf("%0d flits still in flight after the far end acknowledged replay %0d", model.in_flight(), replay));
+  endtask
+
+  task automatic run_replay_share();
+    int unsigned ack_first_before;
+    int unsigned stale_before;
+    int unsigned visits_before;
+    int unsigned starts_before;
+    int          delay;
+    int          worst;
+
+    ack_first_before = replay_ack_first_taken;
+    stale_before = replay_stale_decisions;
+    visits_before = replay_visit_loads;
+    starts_before = replay_starts_checked;
+    replay_timeout = SHARE_TIMEOUT;
+    sweep_interval = 4;
+    power_on();
+    far_ack_delay_low = 10;
+    far_ack_delay_high = 30;
+    restart_link();
+    worst = 0;
+    for (int phase = 0; phase < SHARE_PHASES; phase++) begin
+      replay_timeout = SHARE_TIMEOUT + phase;
+      cfg_write(ADDR_REPLAY_TIMEOUT, replay_timeout);
+      cfg_write(ADDR_SWEEP_INTERVAL, 4);
+      cfg_write(ADDR_ACK_QUANTUM, SHARE_QUANTUM_FIRST);
+      wait_events_sent();
+      wait_core(100);
+      share_replay(0, replay_timeout, random_range(6, 15), SHARE_QUANTUM_FIRST, delay);
+
+      cfg_write(ADDR_ACK_QUANTUM, SHARE_QUANTUM);
+      cfg_write(ADDR_SWEEP_INTERVAL, 16'hffff);
+      for (int hop = 0; hop < 256; hop++)
+        push_owed(hop);
+      wait_events_sent();
+      share_replay(1, replay_timeout, random_range(6, 15), SHARE_QUANTUM, delay);
+      if (delay > worst)
+        worst = delay;
+      cfg_write(ADDR_SWEEP_INTERVAL, 4);
+      drain(8000);
+    end
+    $display("FIGURE replay_share_delay %0d", worst);
+    if (!replay_check_bound)
+      $display("NOTE replay deficit check not bound, as in the signoff command's runs and on netlists");
+    else begin
+      $display("NOTE ack_first taken %0d times in replay mode (%0d on a deficit not loaded in that replay), %0d ack visits, %0d replay starts checked",
+               replay_ack_first_taken - ack_first_before, replay_stale_decisions - stale_before,
+               replay_visit_loads - visits_before, replay_starts_checked - starts_before);
+      if (replay_ack_first_taken == ack_first_before)
+        model.fail("ack_first was never taken in replay mode, so the replay deficit check went untried");
+      if (replay_visit_loads == visits_before)
+        model.fail("no replay started with an ack visit, so its load of deficit_replay_ack went untried");
+    end
+    sweep_interval = 4;
+    check_counters();
+  endtask
+
   // Status counters cleared by a write
   // The decoder takes events that arrive back to back on clk_rx two core
   // cycles apart, the write's clear lands two cycles after it is taken, and
@@ -3401,6 +3891,15 @@
   bit          clear_checks_bound[3] = '{0, 0, 0};
   int unsigned clear_edge_hits[3] = '{0, 0, 0};
 
+  // The same RTL runs bind a check of the ack requester's replay deficit
+  // into the scheduler
+  bit          replay_check_bound = 0;
+  int unsigned replay_ack_first_taken = 0;
+  int unsigned replay_deficit_loads = 0;
+  int unsigned replay_visit_loads = 0;
+  int unsigned replay_stale_decisions = 0;
+  int unsigned replay_starts_checked = 0;
+
   task automatic check_clear_edges();
     if (!clear_checks_bound.and()) begin
       $display("NOTE clear-edge checks not bound, as in the signoff command's runs and on netlists");
@@ -3444,6 +3943,7 @@
       response_seen[t] = 0;
       response_data[t] = 0;
       acks_at_read[t] = 0;
+      read_taken_at[t] = -1;
     end
 
     void'($value$plusargs("test=%s", test_name));
@@ -3482,6 +3982,8 @@
     case (test_name)
       "counter_clear": run_counter_clear();
       "event_ready": run_event_ready();
+      "tx_flush": run_tx_flush();
+      "replay_share": run_replay_share();
       "workload": run_workload();
       "random": run_random();
       "replay": run_replay();
@@ -3507,6 +4009,8 @@
       case (test_name)
         "counter_clear": run_counter_clear();
         "event_ready": run_event_ready();
+        "tx_flush": run_tx_flush();
+        "replay_share": run_replay_share();
         default: model.fail($sformatf("unknown test %s to follow", test_name));
       endcase
     end
--- a/tb/pts_clear_check.sv
+++ b/tb/pts_clear_check.sv
@@ -1,4 +1,4 @@
-// Clear-edge checks of the status counters, bound into the RTL units
+// Checks bound into the RTL units, for our own bench runs
 
 // A clear and a counted event at one clk_core edge must leave the counter at
 // 1. The counter is read at the next edge, before that edge loads it again.
@@ -26,6 +26,94 @@
   end
 endmodule
 
+// Replay share of the ack requester, bound into the scheduler
+// We follow what the loads of this replay leave in deficit_replay_ack: a
+// replayed grant loads ACK_QUANTUM, an ack visit ACK_QUANTUM - 1, and each
+// ack grant in replay mode spends one. ack_first decides on
+// deficit_replay_afford, which follows the register one cycle late, so the
+// followed value does too. Outside replay mode nothing counts as loaded.
+// The ack decisions of a replay ahead of its first replayed flit are
+// counted against the largest ACK_QUANTUM seen at those decisions.
+module pts_replay_deficit_check (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       replay_mode,
+  input logic       decide_now,
+  input logic       display_pick,
+  input logic       ack_first,
+  input logic       ack_pick,
+  input logic       replay_pick,
+  input logic       replay_turn,
+  input logic       load,
+  input logic       visit,
+  input logic       spend,
+  input logic [7:0] deficit,
+  input logic [7:0] quantum
+);
+  bit       loaded = 0;
+  bit       afford_loaded = 0;
+  bit [7:0] share = 0;
+  bit [7:0] afford_share = 0;
+  bit       stale_shown = 0;
+  bit       below_shown = 0;
+  bit       first_seen = 0;
+  int       acks_ahead = 0;
+  int       quantum_most = 0;
+
+  initial
+    pts_tb.replay_check_bound = 1;
+
+  // Each kind of fault is shown once a replay and counted every time
+  always @(posedge clk) begin
+    if (rst_n && replay_mode && decide_now && !display_pick && ack_first) begin
+      pts_tb.replay_ack_first_taken++;
+      if (!afford_loaded || afford_share == 8'd0) begin
+        pts_tb.replay_stale_decisions++;
+        if (!stale_shown)
+          pts_tb.model.fail($sformatf("ack_first taken in replay mode on a deficit_replay_ack not loaded since the replay began (now %0d, the loads of this replay leave %0d)",
+                                      deficit, afford_loaded ? afford_share : 0));
+        stale_shown = 1;
+      end
+    end
+    if (rst_n && replay_turn && spend && !load && deficit == 8'd0) begin
+      if (!below_shown)
+        pts_tb.model.fail("deficit_replay_ack passed below zero while replay_turn was 1");
+      below_shown = 1;
+    end
+    if (rst_n && replay_mode && decide_now && !display_pick && !first_seen) begin
+      if (quantum > quantum_most)
+        quantum_most = quantum;
+      if (ack_pick)
+        acks_ahead++;
+      else if (replay_pick) begin
+        pts_tb.replay_starts_checked++;
+        if (acks_ahead > quantum_most)
+          pts_tb.model.fail($sformatf("%0d ack decisions in replay mode ahead of the first replayed flit, ACK_QUANTUM is %0d",
+                                      acks_ahead, quantum_most));
+        first_seen = 1;
+      end
+    end
+    if (rst_n && load)
+      pts_tb.replay_deficit_loads++;
+    if (rst_n && visit)
+      pts_tb.replay_visit_loads++;
+    afford_loaded = rst_n && loaded;
+    afford_share = share;
+    if (load)
+      share = visit ? quantum - 8'd1 : quantum;
+    else if (spend)
+      share = share - 8'd1;
+    loaded = rst_n && replay_mode && (loaded || load);
+    if (!rst_n || !replay_mode) begin
+      stale_shown = 0;
+      below_shown = 0;
+      first_seen = 0;
+      acks_ahead = 0;
+      quantum_most = 0;
+    end
+  end
+endmodule
+
 // The signoff command's design check does not let its bench reach inside
 // the design, so this file is not one of the bench files of design.json.
 // tb/bench.mk adds it to our own RTL builds of the patched bench only. The
@@ -53,3 +141,20 @@
   .counted (replay_start),
   .count   (replay_count)
 );
+
+bind scheduler pts_replay_deficit_check u_replay_deficit_check (
+  .clk          (clk),
+  .rst_n        (rst_n),
+  .replay_mode  (replay_mode),
+  .decide_now   (decide_now),
+  .display_pick (display_pick),
+  .ack_first    (ack_first),
+  .ack_pick     (ack_first || ack_visit),
+  .replay_pick  (replay_pick),
+  .replay_turn  (replay_turn),
+  .load         (grant_replay || grant_replay_visit),
+  .visit        (grant_replay_visit),
+  .spend        (replay_mode && (grant_cack || grant_response)),
+  .deficit      (deficit_replay_ack),
+  .quantum      (ack_quantum)
+);
--- a/design.json
+++ b/design.json
@@ -82,14 +82,14 @@
     "plusargs": [
       "+test=workload",
       "+test=random +seed=1",
-      "+test=replay",
+      "+test=replay +then=replay_share",
       "+test=inflight",
       "+test=owed",
       "+test=config +then=counter_clear",
       "+test=calendar",
       "+test=banks",
       "+test=reset_each +then=event_ready",
-      "+test=reset_fifo",
+      "+test=reset_fifo +then=tx_flush",
       "+test=reset_min",
       "+test=random +seed=2"
     ]
