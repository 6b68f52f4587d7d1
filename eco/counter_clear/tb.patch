--- a/tb/pts_ref.sv
+++ b/tb/pts_ref.sv
@@ -18,6 +18,21 @@
 
   localparam int MAX_IN_FLIGHT = 128;
 
+  // Status counters as the model keeps them. FLIT_DROP_COUNT has two
+  // readings, so there are six.
+  localparam int COUNT_FLIT_WHOLE = 0;
+  localparam int COUNT_FLIT_SPLIT = 1;
+  localparam int COUNT_EVENT_DROP = 2;
+  localparam int COUNT_READ_DROP = 3;
+  localparam int COUNT_REPLAY = 4;
+  localparam int COUNT_STALE_ACK = 5;
+
+  // A flit drop or a replay has no fixed timing against the event FIFO, so
+  // one that the model sees this many core cycles or less from a clear may
+  // be counted on the other side of it. That covers both FIFOs with a
+  // backlog, a flit on the lane ahead of a replay and the grant latency.
+  localparam longint CLEAR_WINDOW = 128;
+
   typedef enum byte {EXPECTED, OPTIONAL, DEAD} item_state_t;
 
   // read checking modes
@@ -163,6 +178,20 @@
     int unsigned event_drops;
     bit          counters_exact;
 
+    // Counters since their last clear. Of the events near a clear, those
+    // the model saw before it may be counted after it (early), and those it
+    // saw after it may be counted before it (late). Discarded reads are
+    // split exactly at the write in event order.
+    int unsigned total_at_clear[6];
+    int unsigned early[6];
+    int unsigned late[6];
+    longint      clear_time[6];
+    longint      clear_event[6];
+    longint      recent[6][$];
+    longint      stale_event;
+    int          read_clear_from;
+    int unsigned reads_dropped_since;
+
     function new();
       errors = 0;
       now = 0;
@@ -236,6 +265,17 @@
       event_drops = 0;
       reads_dropped = 0;
       counters_exact = 1;
+      for (int k = 0; k < 6; k++) begin
+        total_at_clear[k] = 0;
+        early[k] = 0;
+        late[k] = 0;
+        clear_time[k] = -1;
+        clear_event[k] = -1;
+        recent[k].delete();
+      end
+      stale_event = -1;
+      read_clear_from = reads.size();
+      reads_dropped_since = 0;
       open = 0;
       split_open = 0;
 
@@ -278,6 +318,10 @@
     // A transfer taken while its port was in reset is already a fault; what
     // it carried is then optional, so that one fault is reported once.
     function void take_beat(logic [255:0] data, logic [3:0] queue, logic first, bit in_reset);
+      int unsigned whole_before;
+      int unsigned split_before;
+      whole_before = drops_whole;
+      split_before = drops_split;
       beats_taken++;
       if (in_reset)
         counters_exact = 0;
@@ -331,6 +375,8 @@
           end
         end
       end
+      counted(COUNT_FLIT_WHOLE, drops_whole - whole_before);
+      counted(COUNT_FLIT_SPLIT, drops_split - split_before);
     endfunction
 
     function void add_flit(logic [2047:0] data, logic [3:0] queue);
@@ -365,9 +411,91 @@
           flits[i].state = OPTIONAL;
     endfunction
 
+    function int unsigned counter_total(int counter);
+      case (counter)
+        COUNT_FLIT_WHOLE: return drops_whole;
+        COUNT_FLIT_SPLIT: return drops_split;
+        COUNT_EVENT_DROP: return event_drops;
+        COUNT_READ_DROP: return reads_dropped_since;
+        COUNT_REPLAY: return replay_streams;
+        default: return stale_acks;
+      endcase
+    endfunction
+
+    // A malformed event right behind a clear may be counted before it, and
+    // an ignored ack right ahead of it after it, when the decoder takes them
+    // in consecutive cycles
+    function void counted(int counter, int unsigned events);
+      repeat (events) begin
+        case (counter)
+          COUNT_EVENT_DROP:
+            if (clear_event[counter] >= 0 && events_taken == clear_event[counter] + 1)
+              late[counter]++;
+          COUNT_STALE_ACK:
+            stale_event = events_taken;
+          default: begin
+            if (clear_time[counter] >= 0 && now - clear_time[counter] <= CLEAR_WINDOW)
+              late[counter]++;
+            recent[counter].push_back(now);
+            while (recent[counter][0] < now - CLEAR_WINDOW)
+              void'(recent[counter].pop_front());
+          end
+        endcase
+      end
+    endfunction
+
+    function void clear_counter(int counter);
+      total_at_clear[counter] = counter_total(counter);
+      early[counter] = 0;
+      late[counter] = 0;
+      clear_time[counter] = now;
+      clear_event[counter] = events_taken;
+      if (counter == COUNT_STALE_ACK && stale_event == events_taken - 1)
+        early[counter] = 1;
+      if (counter == COUNT_FLIT_WHOLE || counter == COUNT_FLIT_SPLIT || counter == COUNT_REPLAY)
+        foreach (recent[counter][i])
+          if (recent[counter][i] >= now - CLEAR_WINDOW)
+            early[counter]++;
+    endfunction
+
+    // A write of any value to a status counter clears it
+    function void clear_status(logic [15:0] addr);
+      case (addr)
+        ADDR_FLIT_DROP_COUNT: begin
+          clear_counter(COUNT_FLIT_WHOLE);
+          clear_counter(COUNT_FLIT_SPLIT);
+        end
+        ADDR_EVENT_DROP_COUNT: clear_counter(COUNT_EVENT_DROP);
+        ADDR_READ_DROP_COUNT: begin
+          read_clear_from = reads.size();
+          reads_dropped_since = 0;
+        end
+        ADDR_REPLAY_COUNT: clear_counter(COUNT_REPLAY);
+        default: clear_counter(COUNT_STALE_ACK);
+      endcase
+    endfunction
+
+    // The values a counter may read, saturated as the block saturates them
+    function void counter_range(int counter, output int unsigned low, output int unsigned high);
+      int unsigned since;
+      since = counter_total(counter) - total_at_clear[counter];
+      low = since > late[counter] ? since - late[counter] : 0;
+      high = since + early[counter];
+      if (low > 16'hffff)
+        low = 16'hffff;
+      if (high > 16'hffff)
+        high = 16'hffff;
+    endfunction
+
+    function bit counter_matches(int counter, int unsigned value);
+      int unsigned low;
+      int unsigned high;
+      counter_range(counter, low, high);
+      return value >= low && value <= high;
+    endfunction
+
     function bit flit_drops_match(int unsigned value);
-      return value == (drops_whole > 16'hffff ? 16'hffff : drops_whole)
-          || value == (drops_split > 16'hffff ? 16'hffff : drops_split);
+      return counter_matches(COUNT_FLIT_WHOLE, value) || counter_matches(COUNT_FLIT_SPLIT, value);
     endfunction
 
     //--------------------------------------------------------------
@@ -546,6 +674,7 @@
         stream_start = now;
         stream_newest = newest_sent;
         replay_streams++;
+        counted(COUNT_REPLAY, 1);
         // the first resent flits may have been cut by a PHY reset
         if (distance > 1 && distance <= in_flight()) begin
           if (distance - 1 <= stream_skip_allowance)
@@ -636,6 +765,10 @@
     //--------------------------------------------------------------
 
     function void take_event(logic [63:0] data, byte mode, logic [31:0] expected, bit in_reset);
+      int unsigned drops_before;
+      int unsigned stale_before;
+      drops_before = event_drops;
+      stale_before = stale_acks;
       events_taken++;
       if (in_reset)
         counters_exact = 0;
@@ -654,6 +787,8 @@
         end
         default: event_drops++;
       endcase
+      counted(COUNT_EVENT_DROP, event_drops - drops_before);
+      counted(COUNT_STALE_ACK, stale_acks - stale_before);
     endfunction
 
     // An ack taken while its port was going into reset may have been lost
@@ -685,6 +820,10 @@
 
     function void take_write(logic [15:0] addr, logic [31:0] data);
       logic [31:0] mask;
+      if (addr >= ADDR_FLIT_DROP_COUNT && addr <= ADDR_STALE_ACK_COUNT) begin
+        clear_status(addr);
+        return;
+      end
       case (addr)
         ADDR_CTRL: mask = 32'h1;
         ADDR_SEQ_NEXT: mask = link_enabled ? 32'h0 : 32'hfff;
@@ -739,6 +878,8 @@
         if (check && reads[i].must_answer)
           fail($sformatf("configuration read of %04x (tag %02x) got no response", reads[i].addr, reads[i].tag));
         reads_dropped++;
+        if (i >= read_clear_from)
+          reads_dropped_since++;
       end
       if (stop > read_next)
         read_next = stop;
--- a/tb/pts_tb.sv
+++ b/tb/pts_tb.sv
@@ -1172,6 +1172,20 @@
     wait_core(200);
   endtask
 
+  function automatic string counter_expected(int counter);
+    int unsigned low;
+    int unsigned high;
+    model.counter_range(counter, low, high);
+    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
+  endfunction
+
+  task automatic expect_counter(logic [15:0] addr, int counter, string name, string after = "");
+    logic [31:0] value;
+    read_register(addr, value);
+    if (!model.counter_matches(counter, value))
+      model.fail($sformatf("%s reads %0d%s, expected %s", name, value, after, counter_expected(counter)));
+  endtask
+
   task automatic check_counters();
     logic [31:0] value;
     if (!model.counters_exact) begin
@@ -1184,13 +1198,15 @@
     read_register(ADDR_FLIT_DROP_COUNT, value);
     if (model.drops_whole != model.drops_split)
       $display("NOTE FLIT_DROP_COUNT %0d: a flit with a wrong queue counts as %s", value,
-               value == model.drops_whole ? "one drop" : value == model.drops_split ? "one drop plus its later beats" : "neither");
+               model.counter_matches(COUNT_FLIT_WHOLE, value) ? "one drop"
+               : model.counter_matches(COUNT_FLIT_SPLIT, value) ? "one drop plus its later beats" : "neither");
     if (!model.flit_drops_match(value))
-      model.fail($sformatf("FLIT_DROP_COUNT reads %0d, expected %0d (or %0d)", value, model.drops_whole, model.drops_split));
-    expect_register(ADDR_EVENT_DROP_COUNT, model.event_drops, "EVENT_DROP_COUNT");
-    expect_register(ADDR_READ_DROP_COUNT, model.reads_dropped, "READ_DROP_COUNT");
-    expect_register(ADDR_REPLAY_COUNT, model.replay_streams, "REPLAY_COUNT");
-    expect_register(ADDR_STALE_ACK_COUNT, model.stale_acks, "STALE_ACK_COUNT");
+      model.fail($sformatf("FLIT_DROP_COUNT reads %0d, expected %s (or %s)", value,
+                           counter_expected(COUNT_FLIT_WHOLE), counter_expected(COUNT_FLIT_SPLIT)));
+    expect_counter(ADDR_EVENT_DROP_COUNT, COUNT_EVENT_DROP, "EVENT_DROP_COUNT");
+    expect_counter(ADDR_READ_DROP_COUNT, COUNT_READ_DROP, "READ_DROP_COUNT");
+    expect_counter(ADDR_REPLAY_COUNT, COUNT_REPLAY, "REPLAY_COUNT");
+    expect_counter(ADDR_STALE_ACK_COUNT, COUNT_STALE_ACK, "STALE_ACK_COUNT");
     expect_register(ADDR_ID, ID_VALUE, "ID");
   endtask
 
@@ -2883,6 +2899,286 @@
     check_counters();
   endtask
 
+  // Status counters cleared by a write
+  // The decoder takes events that arrive back to back on clk_rx two core
+  // cycles apart, the write's clear lands two cycles after it is taken, and
+  // a malformed event is counted in the cycle it is taken. So a malformed
+  // event right behind the write is counted at the clear edge. When owed
+  // acks hold the decoder, it takes the events behind them in consecutive
+  // cycles, and the second event behind the write meets the clear edge.
+  localparam logic [15:0] STATUS_ADDRESSES[5] = '{ADDR_FLIT_DROP_COUNT, ADDR_EVENT_DROP_COUNT, ADDR_READ_DROP_COUNT,
+                                                  ADDR_REPLAY_COUNT, ADDR_STALE_ACK_COUNT};
+  localparam int STATUS_COUNTERS[5] = '{COUNT_FLIT_WHOLE, COUNT_EVENT_DROP, COUNT_READ_DROP, COUNT_REPLAY, COUNT_STALE_ACK};
+  string status_names[5] = '{"FLIT_DROP_COUNT", "EVENT_DROP_COUNT", "READ_DROP_COUNT", "REPLAY_COUNT", "STALE_ACK_COUNT"};
+
+  // With no flit in flight, every far-end ack is ignored
+  function automatic void push_stale_ack();
+    logic [63:0] data;
+    data = filler64();
+    data[63:60] = 4'h1;
+    push_event(data);
+  endfunction
+
+  // The port and the decoder are idle once the last event has crossed
+  task automatic events_settle();
+    wait_events_sent(70000);
+    wait_core(40);
+  endtask
+
+  task automatic check_back_to_back(string what);
+    if (last_take_rx_cycle != previous_take_rx_cycle + 1)
+      model.fail($sformatf("bench fault: %s were not taken on consecutive clk_rx edges", what));
+  endtask
+
+  task automatic hold_decoder();
+    repeat (24)
+      push_owed(random_range(0, 255));
+  endtask
+
+  task automatic expect_value(logic [15:0] addr, logic [31:0] expected, string message);
+    logic [31:0] value;
+    read_register(addr, value);
+    if (value != expected)
+      model.fail($sformatf("%s reads %0d %s, expected %0d", status_names[addr - ADDR_FLIT_DROP_COUNT], value, message, expected));
+  endtask
+
+  task automatic run_counter_clear();
+    int          order[5];
+    int unsigned before_clear[5];
+    int unsigned drops_before_stream;
+    int unsigned replays_before_stream;
+    logic [31:0] value;
+
+    replay_timeout = 1500;
+    sweep_interval = 1;
+    power_on();
+    restart_link();
+    events_settle();
+    foreach (STATUS_ADDRESSES[i])
+      expect_register(STATUS_ADDRESSES[i], 0, $sformatf("%s after rst_core_n", status_names[i]));
+
+    // a malformed event at the clear edge
+    repeat (3)
+      push_bad_event();
+    events_settle();
+    cfg_write(ADDR_EVENT_DROP_COUNT, random32());
+    push_bad_event();
+    events_settle();
+    check_back_to_back("the clear and the malformed event");
+    expect_value(ADDR_EVENT_DROP_COUNT, 1, "after a clear with a malformed event at its edge");
+
+    // the same in consecutive cycles: the first is cleared, the second is not
+    hold_decoder();
+    cfg_write(ADDR_EVENT_DROP_COUNT, random32());
+    push_bad_event();
+    push_bad_event();
+    events_settle();
+    expect_value(ADDR_EVENT_DROP_COUNT, 1, "after a clear taken in consecutive cycles with two malformed events");
+
+    // An ignored ack two cycles ahead of a clear is counted before it, and
+    // one in the cycle ahead is counted at the clear edge
+    repeat (2)
+      push_stale_ack();
+    events_settle();
+    push_stale_ack();
+    cfg_write(ADDR_STALE_ACK_COUNT, random32());
+    events_settle();
+    check_back_to_back("the ignored ack and the clear");
+    expect_value(ADDR_STALE_ACK_COUNT, 0, "after a clear with an ignored ack two cycles ahead of it");
+    hold_decoder();
+    push_stale_ack();
+    cfg_write(ADDR_STALE_ACK_COUNT, random32());
+    events_settle();
+    expect_value(ADDR_STALE_ACK_COUNT, 1, "after a clear with an ignored ack in the cycle ahead of it");
+
+    // discarded reads on both sides of a clear
+    repeat (3)
+      void'(cfg_read(spare_addresses[random_range(0, 5)]));
+    cfg_write(ADDR_READ_DROP_COUNT, random32());
+    repeat (3)
+      void'(cfg_read(16'(random_range(0, 5))));
+    events_settle();
+    wait_tx(100);
+    model.resolve_reads(model.reads.size(), 1);
+    if (model.reads_dropped_since == 0 || model.reads_dropped_since == model.reads_dropped)
+      model.fail("bench fault: no discarded read on one side of the READ_DROP_COUNT clear");
+    expect_counter(ADDR_READ_DROP_COUNT, COUNT_READ_DROP, "READ_DROP_COUNT", " after a clear between discarded reads");
+
+    // EVENT_DROP_COUNT held at 0xFFFF, then cleared
+    repeat (65544)
+      push_bad_event();
+    events_settle();
+    expect_value(ADDR_EVENT_DROP_COUNT, 16'hffff, "after 65,544 malformed events");
+    cfg_write(ADDR_EVENT_DROP_COUNT, random32());
+    push_bad_event();
+    events_settle();
+    check_back_to_back("the clear at 0xFFFF and the malformed event");
+    expect_value(ADDR_EVENT_DROP_COUNT, 1, "after its clear at 0xFFFF with a malformed event at its edge");
+    repeat (5)
+      push_bad_event();
+    events_settle();
+    expect_value(ADDR_EVENT_DROP_COUNT, 6, "after five more malformed events");
+
+    // Every counter cleared in mid-traffic, in random order, with lost flits
+    // for replays. Each must have counted well beyond the events near its
+    // clear before it, so that a clear that did nothing shows.
+    sweep_interval = 4;
+    cfg_write(ADDR_SWEEP_INTERVAL, sweep_interval);
+    replay_timeout = 300;
+    cfg_write(ADDR_REPLAY_TIMEOUT, replay_timeout);
+    far_ack_delay_low = 10;
+    far_ack_delay_high = 40;
+    far_drop_percent = 8;
+    pcie_malformed_percent = 15;
+    pcie_queue_mode = 0;
+    start_traffic(20, 20, 5, 6);
+    bad_event_percent = 2;
+    stale_ack_percent = 2;
+    config_auto = 1;
+    config_reads_only = 1;
+    config_auto_percent = 3;
+    wait_tx(2000);
+    foreach (order[i])
+      order[i] = i;
+    for (int i = 4; i > 0; i--) begin
+      int j;
+      int swap;
+      j = random_range(0, i);
+      swap = order[i];
+      order[i] = order[j];
+      order[j] = swap;
+    end
+    foreach (order[i]) begin
+      int counter;
+      counter = STATUS_COUNTERS[order[i]];
+      before_clear[order[i]] = model.counter_total(counter) - model.total_at_clear[counter];
+      cfg_write(STATUS_ADDRESSES[order[i]], random32());
+      wait_tx(random_range(300, 500));
+    end
+    wait_tx(800);
+    drain(8000);
+    wait_tx(100);
+    model.resolve_reads(model.reads.size(), 1);
+    foreach (STATUS_ADDRESSES[i]) begin
+      int          counter;
+      int unsigned low;
+      int unsigned high;
+      counter = STATUS_COUNTERS[i];
+      model.counter_range(counter, low, high);
+      $display("NOTE %s cleared in mid-traffic: %0d counted before the clear, %0d to %0d after", status_names[i],
+               before_clear[i], low, high);
+      if (before_clear[i] < high - low + 3 || low == 0)
+        model.fail($sformatf("bench fault: %s counted %0d before its clear in mid-traffic and %0d to %0d after",
+                             status_names[i], before_clear[i], low, high));
+      if (counter == COUNT_FLIT_WHOLE) begin
+        read_register(ADDR_FLIT_DROP_COUNT, value);
+        if (!model.flit_drops_match(value))
+          model.fail($sformatf("FLIT_DROP_COUNT reads %0d after its clear in mid-traffic, expected %s (or %s)", value,
+                               counter_expected(COUNT_FLIT_WHOLE), counter_expected(COUNT_FLIT_SPLIT)));
+      end else
+        expect_counter(STATUS_ADDRESSES[i], counter, status_names[i], " after its clear in mid-traffic");
+    end
+
+    // Clears in a stream against flit drops and replays
+    // Neither event has a fixed timing against the event FIFO, so we keep
+    // each one frequent and write its counter's clear in most clk_rx cycles,
+    // which brings clear and event to one edge many times. Replays are the
+    // rarer, so their stream is the longer. Events that arrive back to back
+    // are taken on every second clk_core edge, always of the same phase, and
+    // drops can keep to the other phase. An owed ack now and then holds the
+    // decoder, so that the writes behind it are taken in consecutive cycles.
+    replay_timeout = 300;
+    cfg_write(ADDR_REPLAY_TIMEOUT, replay_timeout);
+    far_drop_percent = 25;
+    pcie_malformed_percent = 30;
+    start_traffic(10, 20, 5, 0);
+    wait_tx(500);
+    drops_before_stream = model.drops_whole;
+    replays_before_stream = model.replay_streams;
+    for (int round = 0; round < 14; round++) begin
+      repeat (400) begin
+        @(posedge clk_rx);
+        if (chance(8))
+          push_owed(random_range(0, 255));
+        else
+          cfg_write(round < 4 ? ADDR_FLIT_DROP_COUNT : ADDR_REPLAY_COUNT, random32());
+      end
+      events_settle();
+    end
+    $display("NOTE %0d flit drops and %0d replays during the streams of clears", model.drops_whole - drops_before_stream,
+             model.replay_streams - replays_before_stream);
+    wait_tx(800);
+    drain(8000);
+    read_register(ADDR_FLIT_DROP_COUNT, value);
+    if (!model.flit_drops_match(value))
+      model.fail($sformatf("FLIT_DROP_COUNT reads %0d after a stream of clears, expected %s (or %s)", value,
+                           counter_expected(COUNT_FLIT_WHOLE), counter_expected(COUNT_FLIT_SPLIT)));
+    expect_counter(ADDR_REPLAY_COUNT, COUNT_REPLAY, "REPLAY_COUNT", " after a stream of clears");
+
+    // Writes one address bit of 15:6 away from a counter clear nothing, so
+    // the counters keep what they hold for the last comparison
+    foreach (STATUS_ADDRESSES[i])
+      for (int bit_index = 6; bit_index < 16; bit_index++)
+        cfg_write(STATUS_ADDRESSES[i] ^ (16'h1 << bit_index), random32());
+    events_settle();
+
+    // ID and IN_FLIGHT stay read-only, with flits in flight
+    replay_timeout = 1500;
+    cfg_write(ADDR_REPLAY_TIMEOUT, replay_timeout);
+    far_hold_acks = 1;
+    repeat (5)
+      push_flit(4'(random_range(0, 15)));
+    wait_sent(int'(model.new_flits_sent) + 5);
+    cfg_write(ADDR_ID, random32());
+    cfg_write(ADDR_IN_FLIGHT, 0);
+    cfg_write(ADDR_IN_FLIGHT, 32'hffff_ffff);
+    expect_register(ADDR_IN_FLIGHT, 32'(model.in_flight()), "IN_FLIGHT after writes of 0 and 0xFFFFFFFF");
+    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
+    far_hold_acks = 0;
+    if (far_held_ack >= 0)
+      push_far_ack(far_held_ack, 0);
+    drain(6000);
+    check_counters();
+    check_clear_edges();
+  endtask
+
+  // Our own RTL runs bind a check of each of these counters into the design
+  // (tb/pts_clear_check.sv), which sets these flags and counts. A discarded
+  // read is counted two edges after it is taken, so it never meets the clear
+  // of a write, which the decoder takes in a cycle of its own.
+  localparam int CLEAR_CHECK_FLIT_DROP = 0;
+  localparam int CLEAR_CHECK_READ_DROP = 1;
+  localparam int CLEAR_CHECK_REPLAY = 2;
+  string       clear_check_names[3] = '{"FLIT_DROP_COUNT", "READ_DROP_COUNT", "REPLAY_COUNT"};
+  bit          clear_checks_bound[3] = '{0, 0, 0};
+  int unsigned clear_edge_hits[3] = '{0, 0, 0};
+
+  task automatic check_clear_edges();
+    if (!clear_checks_bound.and()) begin
+      $display("NOTE clear-edge checks not bound, as in the signoff command's runs and on netlists");
+      return;
+    end
+    foreach (clear_edge_hits[i])
+      $display("NOTE %s cleared and counted at one clk_core edge %0d times", clear_check_names[i], clear_edge_hits[i]);
+    if (clear_edge_hits[CLEAR_CHECK_FLIT_DROP] == 0)
+      model.fail("FLIT_DROP_COUNT was never cleared and counted at one clk_core edge");
+    if (clear_edge_hits[CLEAR_CHECK_REPLAY] == 0)
+      model.fail("REPLAY_COUNT was never cleared and counted at one clk_core edge");
+    if (clear_edge_hits[CLEAR_CHECK_READ_DROP] != 0)
+      model.fail("READ_DROP_COUNT was cleared and counted at one clk_core edge");
+  endtask
+
+  // A chained trial starts as from power-on. Every reset falls through the
+  // bench's own calls, so that the model follows, and rst_core_n falls last
+  // because it makes the counters exact again.
+  task automatic reset_for_next_trial();
+    drain(8000);
+    reset_fall(RESET_TX | RESET_PCIE | RESET_RX);
+    reset_fall(RESET_CORE);
+  endtask
+
+  string next_test;
+
   //----------------------------------------------------------------
   // Main
   //----------------------------------------------------------------
@@ -2936,6 +3232,7 @@
     join_none
 
     case (test_name)
+      "counter_clear": run_counter_clear();
       "workload": run_workload();
       "random": run_random();
       "replay": run_replay();
@@ -2951,6 +3248,18 @@
       "reset_min", "reset_overlap": run_reset_overlap();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // The signoff command runs at most twelve bench items, so an item can
+    // run a second trial after the first
+    if ($value$plusargs("then=%s", next_test)) begin
+      $display("NOTE test=%s ends at %0t, test=%s follows after every reset", test_name, $time, next_test);
+      reset_for_next_trial();
+      test_name = next_test;
+      case (test_name)
+        "counter_clear": run_counter_clear();
+        default: model.fail($sformatf("unknown test %s to follow", test_name));
+      endcase
+    end
     finish_run();
   end
 
--- /dev/null
+++ b/tb/pts_clear_check.sv
@@ -0,0 +1,55 @@
+// Clear-edge checks of the status counters, bound into the RTL units
+
+// A clear and a counted event at one clk_core edge must leave the counter at
+// 1. The counter is read at the next edge, before that edge loads it again.
+module pts_clear_check #(
+  parameter int    CHECK = 0,
+  parameter string NAME = ""
+) (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        clear,
+  input logic        counted,
+  input logic [15:0] count
+);
+  bit pending = 0;
+
+  initial
+    pts_tb.clear_checks_bound[CHECK] = 1;
+
+  always @(posedge clk) begin
+    if (pending && count != 16'd1)
+      pts_tb.model.fail($sformatf("%s reads %0d after a clear and an event at one clk_core edge, expected 1", NAME, count));
+    pending = rst_n && clear && counted;
+    if (pending)
+      pts_tb.clear_edge_hits[CHECK]++;
+  end
+endmodule
+
+// The signoff command's design check does not let its bench reach inside
+// the design, so this file is not one of the bench files of design.json.
+// tb/bench.mk adds it to our own RTL builds of the patched bench only. The
+// binds name RTL modules, which a flat netlist does not have either.
+bind pcie_ingress pts_clear_check #(.CHECK(0), .NAME("FLIT_DROP_COUNT")) u_clear_check (
+  .clk     (clk_core),
+  .rst_n   (rst_n),
+  .clear   (u_config.write_valid_q && u_config.addr_q == pts_ref_pkg::ADDR_FLIT_DROP_COUNT),
+  .counted (drop_count),
+  .count   (stat_flit_drop)
+);
+
+bind config_regs pts_clear_check #(.CHECK(1), .NAME("READ_DROP_COUNT")) u_read_clear_check (
+  .clk     (clk),
+  .rst_n   (rst_n),
+  .clear   (write_valid_q && addr_q == pts_ref_pkg::ADDR_READ_DROP_COUNT),
+  .counted (read_dropped),
+  .count   (read_drop_count)
+);
+
+bind config_regs pts_clear_check #(.CHECK(2), .NAME("REPLAY_COUNT")) u_replay_clear_check (
+  .clk     (clk),
+  .rst_n   (rst_n),
+  .clear   (write_valid_q && addr_q == pts_ref_pkg::ADDR_REPLAY_COUNT),
+  .counted (replay_start),
+  .count   (replay_count)
+);
--- a/design.json
+++ b/design.json
@@ -85,7 +85,7 @@
       "+test=replay",
       "+test=inflight",
       "+test=owed",
-      "+test=config",
+      "+test=config +then=counter_clear",
       "+test=calendar",
       "+test=banks",
       "+test=reset_each",
