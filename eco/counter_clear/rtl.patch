diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -24,6 +24,10 @@
   input  logic        replay_start,
   input  logic        stale_ack,
 
+  // status counter clears
+  output logic        clear_flit_drop,
+  output logic        clear_event_drop,
+
   // register values
   output logic        link_enable,
   output logic        seq_load_valid,
@@ -99,6 +103,19 @@
   assign write_calendar_hi = write_valid_q && addr_q == ADDR_CALENDAR_HI;
   assign quantum_page      = addr_q[15:4] == 12'h001;
 
+  // Status counter clears
+  // A write of any value clears the counter. An event at the same edge is
+  // counted after the clear, so the counter then reads 1.
+  logic clear_read_drop;
+  logic clear_replay_count;
+  logic clear_stale_ack;
+
+  assign clear_flit_drop    = write_valid_q && addr_q == ADDR_FLIT_DROP;
+  assign clear_event_drop   = write_valid_q && addr_q == ADDR_EVENT_DROP;
+  assign clear_read_drop    = write_valid_q && addr_q == ADDR_READ_DROP;
+  assign clear_replay_count = write_valid_q && addr_q == ADDR_REPLAY_COUNT;
+  assign clear_stale_ack    = write_valid_q && addr_q == ADDR_STALE_ACK;
+
   // Link enable and sequence load
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -255,13 +272,19 @@
       replay_count    <= '0;
       stale_ack_count <= '0;
     end else begin
-      if (read_dropped && read_drop_count != 16'hFFFF) begin
+      if (clear_read_drop) begin
+        read_drop_count <= {15'd0, read_dropped};
+      end else if (read_dropped && read_drop_count != 16'hFFFF) begin
         read_drop_count <= read_drop_count + 16'd1;
       end
-      if (replay_start && replay_count != 16'hFFFF) begin
+      if (clear_replay_count) begin
+        replay_count <= {15'd0, replay_start};
+      end else if (replay_start && replay_count != 16'hFFFF) begin
         replay_count <= replay_count + 16'd1;
       end
-      if (stale_ack && stale_ack_count != 16'hFFFF) begin
+      if (clear_stale_ack) begin
+        stale_ack_count <= {15'd0, stale_ack};
+      end else if (stale_ack && stale_ack_count != 16'hFFFF) begin
         stale_ack_count <= stale_ack_count + 16'd1;
       end
     end
diff --git a/rtl/pcie_ingress.sv b/rtl/pcie_ingress.sv
--- a/rtl/pcie_ingress.sv
+++ b/rtl/pcie_ingress.sv
@@ -22,6 +22,7 @@
   output logic [2:0]   ing_beat,
   output logic         ing_abort,
 
+  input  logic         clear_flit_drop,
   output logic [15:0]  stat_flit_drop
 );
 
@@ -168,6 +169,8 @@
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       stat_flit_drop <= '0;
+    end else if (clear_flit_drop) begin
+      stat_flit_drop <= {15'd0, drop_count};
     end else if (drop_count && stat_flit_drop != 16'hFFFF) begin
       stat_flit_drop <= stat_flit_drop + 16'd1;
     end
diff --git a/rtl/rx_events.sv b/rtl/rx_events.sv
--- a/rtl/rx_events.sv
+++ b/rtl/rx_events.sv
@@ -30,6 +30,7 @@
   output logic [31:0] ev_cfg_data,
   output logic [7:0]  ev_cfg_tag,
 
+  input  logic        clear_event_drop,
   output logic [15:0] stat_event_drop
 );
 
@@ -163,6 +164,8 @@
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       stat_event_drop <= '0;
+    end else if (clear_event_drop) begin
+      stat_event_drop <= {15'd0, is_bad};
     end else if (is_bad && stat_event_drop != 16'hFFFF) begin
       stat_event_drop <= stat_event_drop + 16'd1;
     end
diff --git a/rtl/pts.sv b/rtl/pts.sv
--- a/rtl/pts.sv
+++ b/rtl/pts.sv
@@ -97,6 +97,7 @@
   logic [3:0]           ing_queue;
   logic [2:0]           ing_beat;
   logic                 ing_abort;
+  logic                 clear_flit_drop;
   logic [15:0]          stat_flit_drop;
   logic                 buf_wr_valid;
   logic                 buf_wr_ready;
@@ -134,6 +135,7 @@
     .ing_queue       (ing_queue),
     .ing_beat        (ing_beat),
     .ing_abort       (ing_abort),
+    .clear_flit_drop (clear_flit_drop),
     .stat_flit_drop  (stat_flit_drop)
   );
 
@@ -196,6 +198,7 @@
   logic [15:0] ev_cfg_addr;
   logic [31:0] ev_cfg_data;
   logic [7:0]  ev_cfg_tag;
+  logic        clear_event_drop;
   logic [15:0] stat_event_drop;
 
   rx_events u_rx_events (
@@ -218,6 +221,7 @@
     .ev_cfg_addr     (ev_cfg_addr),
     .ev_cfg_data     (ev_cfg_data),
     .ev_cfg_tag      (ev_cfg_tag),
+    .clear_event_drop(clear_event_drop),
     .stat_event_drop (stat_event_drop)
   );
 
@@ -253,6 +257,8 @@
     .stat_event_drop    (stat_event_drop),
     .replay_start       (replay_start),
     .stale_ack          (stale_ack),
+    .clear_flit_drop    (clear_flit_drop),
+    .clear_event_drop   (clear_event_drop),
     .link_enable        (link_enable),
     .seq_load_valid     (seq_load_valid),
     .seq_load_value     (seq_load_value),
