diff -ru a/rtl/async_fifo.sv b/rtl/async_fifo.sv
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -21,7 +21,12 @@
   input  logic               rd_en,
   output logic [WIDTH-1:0]   rd_data,
   output logic               rd_open,
-  output logic               rd_empty
+  output logic               rd_empty,
+
+  // The read side opens only while rd_start is high, a level of the read
+  // clock's domain (release 1.4). The write side opens two write-clock
+  // edges after the read side, as before.
+  input  logic               rd_start
 );
 
   logic [WIDTH-1:0] mem_q [DEPTH];
@@ -108,7 +113,7 @@
   sync_2ff u_rd_run_sync (
     .clk   (rd_clk),
     .rst_n (1'b1),
-    .d     (rst_n),
+    .d     (rst_n & rd_start),
     .q     (rd_run)
   );
 
diff -ru a/rtl/deferred_ack.sv b/rtl/deferred_ack.sv
--- a/rtl/deferred_ack.sv
+++ b/rtl/deferred_ack.sv
@@ -11,6 +11,7 @@
 
   input  logic        ev_owed_valid,
   output logic        ev_owed_ready,
+  output logic        table_clear_done,
   input  logic [7:0]  ev_owed_hop,
   input  logic [15:0] ev_owed_seq,
 
@@ -88,6 +89,10 @@
     end
   end
 
+  // The clear has ended: a register's output, for the reader of the
+  // receive-event FIFO (release 1.4)
+  assign table_clear_done = ~init_active_q;
+
   // Sweep timer and pointer. An interval of 0 behaves as 1.
   assign sweep_tick = {1'b0, sweep_timer_q} + 17'd1 >= {1'b0, cfg_sweep_interval};
 
diff -ru a/rtl/pcie_ingress.sv b/rtl/pcie_ingress.sv
--- a/rtl/pcie_ingress.sv
+++ b/rtl/pcie_ingress.sv
@@ -106,7 +106,8 @@
     .rd_en    (head_pop),
     .rd_data  (head_beat),
     .rd_open  (rd_open),
-    .rd_empty (head_empty)
+    .rd_empty (head_empty),
+    .rd_start (1'b1)
   );
 
   assign head_data  = head_beat[255:0];
diff -ru a/rtl/pts.sv b/rtl/pts.sv
--- a/rtl/pts.sv
+++ b/rtl/pts.sv
@@ -191,6 +191,7 @@
   logic [11:0] ev_ack_seq;
   logic        ev_owed_valid;
   logic        ev_owed_ready;
+  logic        table_clear_done;
   logic [7:0]  ev_owed_hop;
   logic [15:0] ev_owed_seq;
   logic        ev_cfg_wr_valid;
@@ -214,6 +215,7 @@
     .ev_ack_seq      (ev_ack_seq),
     .ev_owed_valid   (ev_owed_valid),
     .ev_owed_ready   (ev_owed_ready),
+    .table_clear_done(table_clear_done),
     .ev_owed_hop     (ev_owed_hop),
     .ev_owed_seq     (ev_owed_seq),
     .ev_cfg_wr_valid (ev_cfg_wr_valid),
@@ -298,6 +300,7 @@
     .rst_n              (rst_n),
     .ev_owed_valid      (ev_owed_valid),
     .ev_owed_ready      (ev_owed_ready),
+    .table_clear_done   (table_clear_done),
     .ev_owed_hop        (ev_owed_hop),
     .ev_owed_seq        (ev_owed_seq),
     .cfg_sweep_interval (cfg_sweep_interval),
diff -ru a/rtl/rx_events.sv b/rtl/rx_events.sv
--- a/rtl/rx_events.sv
+++ b/rtl/rx_events.sv
@@ -21,6 +21,7 @@
 
   output logic        ev_owed_valid,
   input  logic        ev_owed_ready,
+  input  logic        table_clear_done,
   output logic [7:0]  ev_owed_hop,
   output logic [15:0] ev_owed_seq,
 
@@ -72,6 +73,9 @@
 
   // The ready register is the last stage of the port reset synchronizer, so
   // ready falls at the second clk_rx edge after either reset pin falls.
+  // After rst_core_n it rises only once the deferred-ack table clear has
+  // ended: the FIFO's read side waits for table_clear_done, and the write
+  // side (wr_open, so port_room) for the read side (release 1.4).
   sync_2ff u_port_sync (
     .clk   (clk_rx),
     .rst_n (port_room),
@@ -108,7 +112,8 @@
     /* verilator lint_off PINCONNECTEMPTY */
     .rd_open  (),
     /* verilator lint_on PINCONNECTEMPTY */
-    .rd_empty (head_empty)
+    .rd_empty (head_empty),
+    .rd_start (table_clear_done)
   );
 
   // Decoder
