--- a/tb/pts_tb.sv
+++ b/tb/pts_tb.sv
@@ -529,6 +529,13 @@
   int          rx_ready_low = 0;
   int          rx_ready_low_limit = 0;
 
+  // After a reset of the receive port falls, the transport offers nothing
+  // until ready is low and then offers an owed ack, so that an owed ack waits
+  // for the first edge of ready after the release
+  bit          owed_first_armed = 0;
+  bit          owed_first_shown = 0;
+  int          owed_first_hop = -1;
+
   function automatic logic [63:0] filler64();
     return {random32(), random32()};
   endfunction
@@ -609,6 +616,7 @@
 
   always @(posedge clk_rx) begin
     rx_cycle++;
+    event_ready_edge();
     if (!rst_rx_n || !rst_core_n) begin
       if ($realtime != reset_fell_at)
         rx_reset_edges++;
@@ -630,6 +638,7 @@
       previous_take_rx_cycle = last_take_rx_cycle;
       last_take_rx_cycle = rx_cycle;
       event_presented = 0;
+      owed_first_shown = 0;
     end
 
     if (rx_ready_low_limit > 0 && rst_rx_n && rst_core_n) begin
@@ -650,7 +659,15 @@
     if (stale_ack_percent > 0 && model.link_enabled && chance(stale_ack_percent))
       push_far_ack((model.last_acked - random_range(1, 1000)) & 12'hfff, 0);
 
-    if (!event_presented && !chance(event_gap_percent)) begin
+    if (owed_first_armed) begin
+      if (!event_presented && !rxt_event_ready) begin
+        push_owed(owed_first_hop >= 0 ? owed_first_hop : random_range(owed_hop_low, owed_hop_high));
+        event_shown = event_pending.pop_back();
+        event_presented = 1;
+        owed_first_armed = 0;
+        owed_first_shown = 1;
+      end
+    end else if (!event_presented && !chance(event_gap_percent)) begin
       if (ack_pending.size() > 0 && ack_pending[0].due <= core_cycle) begin
         event_shown.data = filler64();
         event_shown.data[63:60] = 4'h1;
@@ -988,6 +1005,8 @@
       model.rx_reset();
       model.counters_exact = 0;
     end
+    if ((which & (RESET_CORE | RESET_RX)) && !owed_first_shown)
+      owed_first_armed = 1;
   endfunction
 
   function automatic void reset_rise(int which);
@@ -1218,6 +1237,7 @@
     $display("SUMMARY reads=%0d reads_dropped=%0d stale_acks=%0d event_drops=%0d flit_drops=%0d/%0d far_accepted=%0d far_discarded=%0d words=%0d tx_cycles=%0d",
              model.reads.size(), model.reads_dropped, model.stale_acks, model.event_drops, model.drops_whole,
              model.drops_split, far_accepted, far_discarded, words_sent, tx_cycle);
+    report_event_ready();
     $display("FIGURE cycles %0d", tx_cycle);
     if (model.errors == 0)
       $display("BENCH PASS");
@@ -2328,10 +2348,16 @@
     // through the event FIFO are malformed and its pointers stand 1 to 8
     // past a multiple of 16, so a read pointer left uncleared would decode
     // them again and show in EVENT_DROP_COUNT.
-    for (int trial = 0; trial < 2; trial++) begin
+    // The read side now stays closed until the table clear has ended, long
+    // after the write side runs again, and a read side that cleared only
+    // while the write side runs would clear in that time. So a third trial
+    // holds rst_rx_n low until the clear has ended, and the read side then
+    // opens ahead of the write side, as it did before.
+    for (int trial = 0; trial < 3; trial++) begin
       int which;
       int bad_events;
-      which = trial == 0 ? (RESET_CORE | RESET_TX) : RESET_CORE;
+      int waited;
+      which = trial == 0 ? (RESET_CORE | RESET_TX) : trial == 1 ? RESET_CORE : (RESET_CORE | RESET_RX);
       owed_auto = 0;
       far_hold_acks = 1;
       wait_transport_idle();
@@ -2351,11 +2377,25 @@
       core_clock_stop = 0;
       #(64.0 + random_range(0, 20));
       load_every_port();
-      reset_rise(which);
+      reset_rise(which & ~RESET_RX);
       restart_link();
+      if (which & RESET_RX) begin
+        #(500.0 + random_range(0, 20));
+        load_every_port();
+        reset_rise(RESET_RX);
+      end
       far_hold_acks = 0;
       owed_auto = 1;
       wait_events_sent();
+
+      // The restart's read of SEQ_NEXT is taken after the table clear among
+      // many owed acks, and its response can still be waiting when the next
+      // read arrives, which would then be discarded
+      waited = 0;
+      while (model.outstanding_reads() > 0 && waited < 4000) begin
+        @(posedge clk_tx);
+        waited++;
+      end
       expect_register(ADDR_EVENT_DROP_COUNT, model.event_drops, "EVENT_DROP_COUNT after clk_core stopped");
       wait_tx(200);
     end
@@ -2437,10 +2477,11 @@
     reset_high_from[index] = $realtime;
 
     // A port edge in the same time step as the release may have sampled it
-    // already, so it counts as edge 1
+    // already, so it counts as edge 1. The receive port after rst_core_n is
+    // held to a window of its own (event_ready_edge).
     if (alone)
       for (int port = 0; port < 3; port++)
-        if (ready_edges_low[port][index] > 0) begin
+        if (ready_edges_low[port][index] > 0 && !(port == PORT_RX && index == 0)) begin
           window_reset[port] = index;
           window_edges[port] = port_edge_at[port] == $realtime ? 1 : 0;
         end
@@ -2505,61 +2546,207 @@
   endfunction
 
   //----------------------------------------------------------------
-  // Core reset with events during the deferred-ack table clear
+  // rxt_event_ready after rst_core_n
   //----------------------------------------------------------------
 
   // The core leaves reset 8 clk_core edges after rst_core_n rises, and the
-  // deferred-ack table then clears one record a cycle
+  // deferred-ack table then clears one record a cycle. The event FIFO's read
+  // side opens two clk_core edges after the clear, and ready rises at the
+  // fourth clk_rx edge after that. The port's synchronizer may sample the
+  // opening one edge late, which gives edge 5. The core's may sample the
+  // release one edge late, which moves the opening to edge 267, and in
+  // simulation that can only happen when the release shares a time step
+  // with a clk_core edge, so only then is edge 267 allowed. A release of
+  // rst_rx_n still gives ready at clk_rx edge 4 to 7 after it, and the later
+  // of the two rules holds.
   localparam int TABLE_CLEAR_EDGES = 8 + 256;
+  localparam int EVENT_OPEN_EDGE = TABLE_CLEAR_EDGES + 2;
+  localparam int EVENT_OPEN_LOW = 4;
+  localparam int EVENT_OPEN_HIGH = 5;
+  localparam int EVENT_RX_LOW = 4;
+  localparam int EVENT_RX_HIGH = 7;
+  localparam int LONG_AGO = 1 << 24;
+
+  realtime core_rose_at = -1;
+  realtime core_edge_at = -1;
+  realtime rx_edge_at = -1;
+  realtime open_at = -1;
+  realtime open_gap = -1;
+  bit      core_rose_on_edge = 0;
+  int      core_edges_since = LONG_AGO;
+  int      rx_edges_core = LONG_AGO;
+  int      rx_edges_rx = LONG_AGO;
+  int      rx_edges_open[2] = '{LONG_AGO, LONG_AGO};
+  bit      event_watch = 0;
+  bit      event_ready_notes = 0;
+
+  // Figures: rises by clk_rx edge after clk_core edge 266 where the core's
+  // rule was the later one, and after rst_rx_n where its rule was
+  int      open_seen[MAX_WINDOW_EDGES + 1] = '{default: 0};
+  int      rx_rule_seen[MAX_WINDOW_EDGES + 1] = '{default: 0};
+  realtime open_gap_low = 1.0e9;
+  realtime open_gap_high = -1;
+  int      release_edges_low = LONG_AGO;
+  int      release_edges_high = -1;
+  int      first_owed_taken = 0;
+  int      first_other_taken = 0;
+  int      first_owed_hop = -1;
+
+  always @(rst_core_n)
+    if (rst_core_n) begin
+      core_rose_at = $realtime;
+      core_rose_on_edge = core_edge_at == $realtime;
+      core_edges_since = core_rose_on_edge ? 1 : 0;
+      rx_edges_core = rx_edge_at == $realtime ? 1 : 0;
+      rx_edges_open = '{-1, -1};
+      event_watch = rst_rx_n;
+    end else
+      event_watch = 0;
+
+  always @(rst_rx_n)
+    if (rst_rx_n) begin
+      rx_edges_rx = rx_edge_at == $realtime ? 1 : 0;
+      event_watch = rst_core_n;
+    end else
+      event_watch = 0;
 
-  // ready has 64 ns at most to return after the clear, for a few owed acks
-  // through the table and the FIFO pointers through their synchronizers
-  localparam int READY_AFTER_CLEAR_EDGES = 60;
-  localparam int EVENT_FIFO_DEPTH = 8;
+  // A clk_rx edge in the same time step as clk_core edge 266 may have
+  // sampled the opening already, so it counts as edge 1, as for a release
+  always @(posedge clk_core) begin
+    core_edge_at = $realtime;
+    if (rst_core_n && core_edges_since <= EVENT_OPEN_EDGE) begin
+      if (core_edges_since == 0 && core_rose_at == $realtime)
+        core_rose_on_edge = 1;
+      core_edges_since++;
+      if (core_edges_since >= EVENT_OPEN_EDGE) begin
+        rx_edges_open[core_edges_since - EVENT_OPEN_EDGE] = rx_edge_at == $realtime ? 1 : 0;
+        if (core_edges_since == EVENT_OPEN_EDGE) begin
+          open_at = $realtime;
+          open_gap = rx_edge_at == $realtime ? 0 : -1;
+        end
+      end
+    end
+  end
+
+  // Called at each clk_rx edge before the transport acts. Ready is sampled
+  // before the edge loads it, so a 1 seen here was loaded at the edge before.
+  function automatic void event_ready_edge();
+    int open_edge;
+    int late_edge;
+    int rx_edge;
+    rx_edge_at = $realtime;
+    if (rx_edges_rx < LONG_AGO)
+      rx_edges_rx++;
+    if (rx_edges_core < LONG_AGO)
+      rx_edges_core++;
+    foreach (rx_edges_open[k])
+      if (rx_edges_open[k] >= 0 && rx_edges_open[k] < LONG_AGO)
+        rx_edges_open[k]++;
+    if (rx_edges_open[0] == 1 && open_gap < 0)
+      open_gap = $realtime - open_at;
+    if (!event_watch || !rst_core_n || !rst_rx_n)
+      return;
 
+    open_edge = rx_edges_open[0] - 1;
+    late_edge = (core_rose_on_edge ? rx_edges_open[1] : rx_edges_open[0]) - 1;
+    rx_edge = rx_edges_rx - 1;
+    if (rxt_event_ready) begin
+      if (rx_edges_open[0] < 0)
+        model.fail($sformatf("rxt_event_ready rose at clk_rx edge %0d after rst_core_n rose, before the event FIFO opens at clk_core edge %0d",
+                             rx_edges_core - 1, EVENT_OPEN_EDGE));
+      else if (open_edge < EVENT_OPEN_LOW)
+        model.fail($sformatf("rxt_event_ready rose at clk_rx edge %0d after clk_core edge %0d of the rst_core_n release, the window is %0d to %0d",
+                             open_edge, EVENT_OPEN_EDGE, EVENT_OPEN_LOW, EVENT_OPEN_HIGH));
+      if (rx_edge < EVENT_RX_LOW)
+        model.fail($sformatf("rxt_event_ready rose at clk_rx edge %0d after rst_rx_n rose, the window is %0d to %0d",
+                             rx_edge, EVENT_RX_LOW, EVENT_RX_HIGH));
+
+      if (open_edge >= 0 && open_edge - EVENT_OPEN_LOW <= rx_edge - EVENT_RX_LOW) begin
+        open_seen[open_edge > MAX_WINDOW_EDGES ? MAX_WINDOW_EDGES : open_edge]++;
+        if (open_gap < open_gap_low)
+          open_gap_low = open_gap;
+        if (open_gap > open_gap_high)
+          open_gap_high = open_gap;
+        if (rx_edges_core - 1 < release_edges_low)
+          release_edges_low = rx_edges_core - 1;
+        if (rx_edges_core - 1 > release_edges_high)
+          release_edges_high = rx_edges_core - 1;
+        if (event_ready_notes)
+          $display("NOTE rst_core_n rose at %0.3f ns: rxt_event_ready rose at clk_rx edge %0d after clk_core edge %0d, whose next clk_rx edge came %0.3f ns later, and at clk_rx edge %0d after the release",
+                   core_rose_at, open_edge, EVENT_OPEN_EDGE, open_gap, rx_edges_core - 1);
+      end else if (rx_edge >= 0)
+        rx_rule_seen[rx_edge > MAX_WINDOW_EDGES ? MAX_WINDOW_EDGES : rx_edge]++;
+
+      // the transport takes the event below, at this edge
+      if (rxt_event_valid && owed_first_shown) begin
+        first_owed_taken++;
+        first_owed_hop = int'(event_shown.data[47:40]);
+      end else begin
+        first_other_taken++;
+        first_owed_hop = -1;
+      end
+      event_watch = 0;
+      owed_first_armed = 0;
+    end else if (late_edge >= EVENT_OPEN_HIGH && rx_edge >= EVENT_RX_HIGH) begin
+      if (late_edge - EVENT_OPEN_HIGH <= rx_edge - EVENT_RX_HIGH)
+        model.fail($sformatf("rxt_event_ready still low at clk_rx edge %0d after clk_core edge %0d of the rst_core_n release, the window is %0d to %0d",
+                             late_edge, EVENT_OPEN_EDGE + core_rose_on_edge, EVENT_OPEN_LOW, EVENT_OPEN_HIGH));
+      else
+        model.fail($sformatf("rxt_event_ready still low at clk_rx edge %0d after rst_rx_n rose, the window is %0d to %0d",
+                             rx_edge, EVENT_RX_LOW, EVENT_RX_HIGH));
+      event_watch = 0;
+      owed_first_armed = 0;
+    end
+  endfunction
+
+  function automatic void report_event_ready();
+    for (int edges = 0; edges <= MAX_WINDOW_EDGES; edges++)
+      if (open_seen[edges] > 0)
+        $display("NOTE rxt_event_ready rose at clk_rx edge %0d after clk_core edge %0d of the rst_core_n release %0d times",
+                 edges, EVENT_OPEN_EDGE, open_seen[edges]);
+    if (release_edges_high >= 0)
+      $display("NOTE in those releases the next clk_rx edge came %0.3f to %0.3f ns after clk_core edge %0d, and ready rose at clk_rx edge %0d to %0d after the release",
+               open_gap_low, open_gap_high, EVENT_OPEN_EDGE, release_edges_low, release_edges_high);
+    for (int edges = 0; edges <= MAX_WINDOW_EDGES; edges++)
+      if (rx_rule_seen[edges] > 0)
+        $display("NOTE rxt_event_ready rose at clk_rx edge %0d after an rst_rx_n release that came later %0d times", edges,
+                 rx_rule_seen[edges]);
+    if (first_owed_taken + first_other_taken > 0)
+      $display("NOTE the first edge of rxt_event_ready after a reset took the owed ack held over it %0d times and another event %0d times",
+               first_owed_taken, first_other_taken);
+  endfunction
+
+  // Core reset with events waiting over the table clear
   bit     clear_watch = 0;
   longint clear_end = 0;
-  int     clear_taken = 0;
-  int     clear_taken_at_fall = -1;
+  longint clear_first_take = -1;
   longint clear_ack_taken = -1;
-  longint clear_ready_fell = -1;
-  longint clear_ready_back = -1;
 
   always @(posedge clk_rx)
-    if (clear_watch && rst_core_n) begin
-      if (rxt_event_valid && rxt_event_ready) begin
-        clear_taken++;
-        if (rxt_event_data[63:60] == 4'h1 && clear_ack_taken < 0)
-          clear_ack_taken = core_cycle;
-      end
-      if (clear_ack_taken >= 0 && clear_ready_fell < 0 && !rxt_event_ready && rxt_event_valid) begin
-        clear_ready_fell = core_cycle;
-        clear_taken_at_fall = clear_taken;
-      end
-      if (clear_ready_fell >= 0 && clear_ready_back < 0 && rxt_event_ready) begin
-        clear_ready_back = core_cycle;
-        if (core_cycle < clear_end)
-          model.fail($sformatf("rxt_event_ready rose again %0d core cycles after the release, before the table clear ended at %0d",
-                               core_cycle - (clear_end - TABLE_CLEAR_EDGES), TABLE_CLEAR_EDGES));
-      end
+    if (clear_watch && rst_core_n && rxt_event_valid && rxt_event_ready) begin
+      if (clear_first_take < 0)
+        clear_first_take = core_cycle;
+      if (rxt_event_data[63:60] == 4'h1 && clear_ack_taken < 0)
+        clear_ack_taken = core_cycle;
     end
 
   function automatic string since_release(longint cycle, longint release_cycle);
     return cycle < 0 ? "none" : $sformatf("%0d", cycle - release_cycle);
   endfunction
 
-  // One trial: rst_core_n alone for the minimum length while flits, display
-  // packets and owed acks are moving. From the first clk_rx cycle after the
-  // release the transport offers an owed ack for hop_held, the link restart,
-  // a second owed ack for hop_held and a write, then the far-end ack of the
-  // first new flit, a read of IN_FLIGHT, and owed acks until the clear ends.
-  // The first owed ack waits in the decoder for the clear, so the events
-  // ahead of the second are decoded at once. The second waits at the FIFO
-  // head and holds everything behind it until the clear ends.
+  // One trial: rst_core_n alone for the minimum length while flits and
+  // display packets are moving. The transport holds an owed ack for hop_held
+  // over the reset, and queues behind it the link restart, a second owed ack
+  // for hop_held and a write, then the far-end ack of the first new flit, a
+  // read of IN_FLIGHT and more owed acks. Nothing may be taken before the
+  // table clear ends, the held owed ack goes at the first edge of ready, and
+  // the two owed acks for hop_held leave in one coalesced ack that carries
+  // the seq of the second.
   task automatic table_clear_trial(int trial);
     int          hop_held;
     int          owed_before;
     int unsigned cacks_before;
+    int          owed_first_before;
     logic [31:0] quantum;
     logic [7:0]  early_tag;
     logic [7:0]  held_tag;
@@ -2568,7 +2755,6 @@
     longint      held_answer;
     longint      held_cack;
     longint      accepted_before;
-    int          taken_ahead;
     int          waited;
 
     // traffic on every port; events are offered only by the trial
@@ -2588,6 +2774,11 @@
     wait_events_sent();
     #(trial * 0.29 + random_range(0, 999) / 1000.0);
 
+    hop_held = random_range(128, 200);
+    owed_before = model.owed[hop_held].size();
+    cacks_before = model.cacks_seen[hop_held];
+    owed_first_before = first_owed_taken;
+    owed_first_hop = hop_held;
     reset_fall(RESET_CORE);
     start_seq = random_range(0, 4095);
     far_start(start_seq);
@@ -2595,15 +2786,11 @@
     if (display_pending.size() == 0)
       push_display();
 
-    // queued once ready has fallen, so that nothing of it is lost
+    // queued once ready has fallen, behind the held owed ack
     #(10.0);
     push_flit(4'(random_range(0, 15)));
     push_flit(4'(random_range(0, 15)));
-    hop_held = random_range(128, 200);
-    owed_before = model.owed[hop_held].size();
-    cacks_before = model.cacks_seen[hop_held];
     quantum = 32'(random_range(1, 16));
-    push_owed(hop_held);
     cfg_write(ADDR_REPLAY_TIMEOUT, 32'(replay_timeout));
     cfg_write(ADDR_SEQ_NEXT, 32'(start_seq));
     early_tag = read_tag + 1;
@@ -2613,15 +2800,12 @@
     push_owed(hop_held);
     cfg_write(ADDR_ACK_QUANTUM, quantum);
     push_owed(random_range(100, 127));
-    taken_ahead = 5;
-    clear_taken = 0;
-    clear_taken_at_fall = -1;
+    clear_first_take = -1;
     clear_ack_taken = -1;
-    clear_ready_fell = -1;
-    clear_ready_back = -1;
     #(64.0 - 10.0);
 
     reset_rise(RESET_CORE);
+    owed_first_hop = -1;
     release_cycle = core_cycle;
     clear_end = release_cycle + TABLE_CLEAR_EDGES;
     clear_watch = 1;
@@ -2631,16 +2815,22 @@
     held_answer = -1;
     held_cack = -1;
 
-    // the far-end ack of the first new flit, then hold the rest back
-    while (clear_ack_taken < 0 && core_cycle < clear_end) begin
+    // The far-end ack of the first new flit, then hold the rest back. The
+    // read of IN_FLIGHT waits for the response to the read of SEQ_NEXT,
+    // because a read that finds a response still waiting is discarded.
+    waited = 0;
+    while ((clear_ack_taken < 0 || early_answer < 0) && waited < 3000) begin
       @(posedge clk_core);
+      waited++;
       if (!far_hold_acks && far_accepted > accepted_before)
         far_hold_acks = 1;
       if (early_answer < 0 && response_seen[early_tag])
         early_answer = core_cycle;
     end
     if (clear_ack_taken < 0)
-      model.fail("bench fault: no far-end ack was taken during the table clear");
+      model.fail("bench fault: no far-end ack was taken after the table clear");
+    if (early_answer < 0)
+      model.fail("read queued behind the held owed ack got no response");
     held_tag = read_tag + 1;
     response_seen[held_tag] = 0;
     void'(cfg_read(ADDR_IN_FLIGHT, READ_EXPLICIT, 1));
@@ -2649,8 +2839,7 @@
 
     // until the held events have come out
     waited = 0;
-    while ((held_answer < 0 || model.owed_next[hop_held] < model.owed[hop_held].size()
-            || (clear_ready_fell >= 0 && clear_ready_back < 0)) && waited < 4000) begin
+    while ((held_answer < 0 || model.owed_next[hop_held] < model.owed[hop_held].size()) && waited < 4000) begin
       @(posedge clk_core);
       waited++;
       if (early_answer < 0 && response_seen[early_tag])
@@ -2662,39 +2851,29 @@
     end
     clear_watch = 0;
 
-    $display("NOTE table clear trial %0d in core cycles after the release: far-end ack taken at %s, ready low at %s with %0d events held and back at %s, reads answered at %s and %s, hop %0d acknowledged at %s, clear ends at %0d",
-             trial, since_release(clear_ack_taken, release_cycle), since_release(clear_ready_fell, release_cycle),
-             clear_taken_at_fall - taken_ahead, since_release(clear_ready_back, release_cycle),
+    $display("NOTE table clear trial %0d in core cycles after the release: first event taken at %s, far-end ack at %s, reads answered at %s and %s, hop %0d acknowledged at %s, clear ends at %0d",
+             trial, since_release(clear_first_take, release_cycle), since_release(clear_ack_taken, release_cycle),
              since_release(early_answer, release_cycle), since_release(held_answer, release_cycle), hop_held,
              since_release(held_cack, release_cycle), TABLE_CLEAR_EDGES);
-    if (early_answer < 0 || early_answer >= clear_end)
-      model.fail($sformatf("read ahead of the held owed ack was answered %0d core cycles after the release, not during the table clear",
-                           early_answer - release_cycle));
-    if (clear_ready_fell < 0 || clear_ready_fell >= clear_end)
-      model.fail("rxt_event_ready did not fall with the event FIFO full during the table clear");
-    else if (clear_taken_at_fall - taken_ahead != EVENT_FIFO_DEPTH)
-      model.fail($sformatf("rxt_event_ready fell with %0d events held behind the owed ack, the event FIFO holds %0d",
-                           clear_taken_at_fall - taken_ahead, EVENT_FIFO_DEPTH));
-    else if (clear_ready_back < 0 || clear_ready_back > clear_end + READY_AFTER_CLEAR_EDGES)
-      model.fail($sformatf("rxt_event_ready still low %0d core cycles after the table clear ended",
-                           (clear_ready_back < 0 ? core_cycle : clear_ready_back) - clear_end));
+    if (first_owed_taken == owed_first_before || first_owed_hop != hop_held)
+      model.fail($sformatf("the owed ack for hop %0d held over rst_core_n was not taken at the first edge of rxt_event_ready", hop_held));
+    if (clear_first_take >= 0 && clear_first_take < clear_end)
+      model.fail($sformatf("event taken %0d core cycles after the release, before the table clear ended at %0d",
+                           clear_first_take - release_cycle, TABLE_CLEAR_EDGES));
     if (held_answer < 0)
-      model.fail("read held behind an owed ack during the table clear got no response");
-    else if (held_answer < clear_end)
-      model.fail($sformatf("read held behind an owed ack was answered %0d core cycles after the release, before the table clear ended at %0d",
-                           held_answer - release_cycle, TABLE_CLEAR_EDGES));
+      model.fail("read of IN_FLIGHT after the table clear got no response");
     if (held_cack >= 0 && held_cack < clear_end)
       model.fail($sformatf("hop %0d was acknowledged %0d core cycles after the release, before the table clear ended at %0d",
                            hop_held, held_cack - release_cycle, TABLE_CLEAR_EDGES));
     if (model.owed_next[hop_held] < owed_before + 2)
-      model.fail($sformatf("owed ack %0d of 2 for hop %0d taken during the table clear was never coalesced",
+      model.fail($sformatf("owed ack %0d of 2 for hop %0d held over rst_core_n was never coalesced",
                            model.owed_next[hop_held] > owed_before ? 2 : 1, hop_held));
     else if (model.cacks_seen[hop_held] - cacks_before != 1)
-      model.fail($sformatf("two owed acks for hop %0d taken during the table clear left in %0d coalesced acks, not one",
+      model.fail($sformatf("two owed acks for hop %0d held over rst_core_n left in %0d coalesced acks, not one",
                            hop_held, model.cacks_seen[hop_held] - cacks_before));
 
-    // the held write landed, then traffic and acks as before
-    expect_register(ADDR_ACK_QUANTUM, quantum, "ACK_QUANTUM written during the table clear");
+    // the queued write landed, then traffic and acks as before
+    expect_register(ADDR_ACK_QUANTUM, quantum, "ACK_QUANTUM written behind the held owed ack");
     far_hold_acks = 0;
     if (far_held_ack >= 0)
       push_far_ack(far_held_ack, 0);
@@ -2899,6 +3078,59 @@
     check_counters();
   endtask
 
+  // rst_core_n alone in mid-traffic, with clk_rx at 16 phases against
+  // clk_core and the release on either clk_core edge of a clk_rx cycle.
+  // clk_rx may stop only while rst_rx_n is low, so each phase is set in an
+  // rst_rx_n pulse in which the clock stops and restarts.
+  localparam int EVENT_PHASES = 16;
+
+  task automatic run_event_ready();
+    realtime rx_period;
+    int      waited;
+    rx_period = 2.0 * core_period;
+    replay_timeout = 1500;
+    power_on();
+    far_ack_delay_low = 10;
+    far_ack_delay_high = 40;
+    restart_link();
+    pcie_queue_mode = 0;
+    start_traffic(30, 24, 8, 6);
+    wait_tx(200);
+    event_ready_notes = 1;
+    for (int phase = 0; phase < EVENT_PHASES; phase++) begin
+      // clk_rx restarts at the next phase
+      wait_events_sent();
+      load_every_port();
+      reset_fall(RESET_RX);
+      rx_clock_stop = 1;
+      wait (rx_clock_stopped);
+      @(posedge clk_core);
+      #(phase * rx_period / EVENT_PHASES + random_range(0, 40) / 1000.0);
+      rx_clock_stop = 0;
+      #(RESET_MIN_NS + random_range(0, 10));
+      load_every_port();
+      reset_rise(RESET_RX);
+
+      // rst_core_n once on each clk_core edge of a clk_rx cycle
+      for (int parity = 0; parity < 2; parity++) begin
+        wait_events_sent();
+        wait_tx(80);
+        @(posedge clk_rx);
+        #((parity + random_range(1, 999) / 1000.0) * core_period);
+        pulse_reset(RESET_CORE, RESET_MIN_NS);
+        waited = 0;
+        do begin
+          @(posedge clk_core);
+          waited++;
+        end while (event_watch && waited < 2000);
+      end
+    end
+    event_ready_notes = 0;
+    wait_tx(200);
+    drain(8000);
+    expect_register(ADDR_ID, ID_VALUE, "ID");
+  endtask
+
   // Status counters cleared by a write
   // The decoder takes events that arrive back to back on clk_rx two core
   // cycles apart, the write's clear lands two cycles after it is taken, and
@@ -2942,12 +3174,20 @@
       model.fail($sformatf("%s reads %0d %s, expected %0d", status_names[addr - ADDR_FLIT_DROP_COUNT], value, message, expected));
   endtask
 
+  function automatic bit counted_since_clear(int least);
+    foreach (STATUS_COUNTERS[i])
+      if (model.counter_total(STATUS_COUNTERS[i]) - model.total_at_clear[STATUS_COUNTERS[i]] < least)
+        return 0;
+    return 1;
+  endfunction
+
   task automatic run_counter_clear();
     int          order[5];
     int unsigned before_clear[5];
     int unsigned drops_before_stream;
     int unsigned replays_before_stream;
     logic [31:0] value;
+    int          waited;
 
     replay_timeout = 1500;
     sweep_interval = 1;
@@ -3038,6 +3278,14 @@
     config_reads_only = 1;
     config_auto_percent = 3;
     wait_tx(2000);
+
+    // Replays are few, and the first clear may come now, so the trial waits
+    // until every counter has counted well beyond the events near a clear
+    waited = 0;
+    while (waited < 80 && !counted_since_clear(8)) begin
+      wait_tx(100);
+      waited++;
+    end
     foreach (order[i])
       order[i] = i;
     for (int i = 4; i > 0; i--) begin
@@ -3233,6 +3481,7 @@
 
     case (test_name)
       "counter_clear": run_counter_clear();
+      "event_ready": run_event_ready();
       "workload": run_workload();
       "random": run_random();
       "replay": run_replay();
@@ -3257,6 +3506,7 @@
       test_name = next_test;
       case (test_name)
         "counter_clear": run_counter_clear();
+        "event_ready": run_event_ready();
         default: model.fail($sformatf("unknown test %s to follow", test_name));
       endcase
     end
--- a/design.json
+++ b/design.json
@@ -88,7 +88,7 @@
       "+test=config +then=counter_clear",
       "+test=calendar",
       "+test=banks",
-      "+test=reset_each",
+      "+test=reset_each +then=event_ready",
       "+test=reset_fifo",
       "+test=reset_min",
       "+test=random +seed=2"
