diff -ru a/rtl/framer.sv b/rtl/framer.sv
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -115,11 +115,11 @@
   end
 
   // Descriptor stages
-  // A tx reset drops the flits here, which stay in flight and are replayed
-  // on timeout. One-word packets wait and go out after the reset, because
-  // their sources have already been popped. The last stage is cleared once
-  // it has gone to the holding register, so a reset between that and the
-  // next shift cannot send it twice.
+  // A tx reset drops every packet here. Flits stay in flight and are
+  // replayed on timeout; a display packet, coalesced ack or configuration
+  // response is lost, since its source was popped at the grant. The last
+  // stage is cleared once it has gone to the holding register, so a reset
+  // between that and the next shift cannot send it twice.
   logic        stage_valid  [3];
   logic        stage_flit   [3];
   logic [31:0] stage_header [3];
@@ -133,9 +133,7 @@
       end
     end else if (tx_flush) begin
       for (int s = 0; s < 3; s++) begin
-        if (stage_flit[s]) begin
-          stage_valid[s] <= 1'b0;
-        end
+        stage_valid[s] <= 1'b0;
       end
     end else if (slot_zero) begin
       stage_valid[0] <= any_grant;
@@ -161,7 +159,7 @@
 
   // Latency check state
   // The age in core cycles since the grant feeds only the assertion below,
-  // so synthesis removes it. A packet held over a tx reset is not timed.
+  // so synthesis removes it.
   logic [3:0] stage_age   [3];
   logic       stage_timed [3];
 
diff -ru a/rtl/scheduler.sv b/rtl/scheduler.sv
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -6,11 +6,11 @@
 // and the ack requester, or, during a go-back-N replay, between the replay
 // stream and the ack requester.
 //
-// The grant_ registers take a late clock from the skew schedule and the
-// deficit_ registers zero or early. No grant_ register feeds another one.
-// Deficits are updated from the grant registers in the cycle after the
-// grant, and the pointers, which feed themselves, are kept out of both
-// groups.
+// The grant_ and deficit_ registers are groups of the skew schedule, both at
+// zero offset, since placed timing closed them without one. No grant_
+// register feeds another one. Deficits are updated from the grant registers
+// in the cycle after the grant, and the pointers, which feed themselves, are
+// kept out of both groups.
 module scheduler (
   input  logic        clk,
   input  logic        rst_n,
@@ -278,15 +278,22 @@
   // Pointers
   // They update at the same edge as the grant registers. Their own loops
   // cannot gain from any clock offset, so they stay at zero offset.
+  // replay_turn is 0 outside replay mode, so every replay starts with a
+  // replayed flit or an ack visit, and each of those loads
+  // deficit_replay_ack from ACK_QUANTUM as it stands. ack_first reads the
+  // deficit only after such a load: a decision comes every third core
+  // cycle, when deficit_replay_afford already shows the last grant.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       round_robin_pointer <= REQUESTERS'(1);
       replay_turn         <= 1'b0;
-    end else if (decide_now && !display_pick) begin
-      if (!replay_mode && any_request && !stay) begin
+    end else begin
+      if (decide_now && !display_pick && !replay_mode && any_request && !stay) begin
         round_robin_pointer <= next_requester;
       end
-      if (replay_mode) begin
+      if (!replay_mode) begin
+        replay_turn <= 1'b0;
+      end else if (decide_now && !display_pick) begin
         if (replay_pick || ack_visit) begin
           replay_turn <= 1'b1;
         end else if (!ack_first) begin
