--- a/rtl/trr_cdc_handshake.sv
+++ b/rtl/trr_cdc_handshake.sv
@@ -49,6 +49,12 @@
   logic         request_rst_n;
   logic         stat_ack_seen;
   logic         copy_ack_seen;
+  logic [1:0]   request_valid_q;
+  logic         request_valid;
+  logic         copy_armed_q;
+  logic         stat_armed_q;
+  logic         stat_armed_p;
+  logic         clk_seen_running;
 
   // Hold the request synchronizers in reset until the pclk side is seen out of
   // reset. The request flops reset synchronously and are unknown until the first
@@ -83,18 +89,33 @@
   );
 
   trr_sync #(
-    .WIDTH (4)
+    .WIDTH (5)
   ) u_ack_sync (
     .clk   (pclk),
     .rst_n (prst_n),
-    .d     ({rst_n, configured_q, stat_ack_q, copy_ack_q}),
-    .q     ({p_clk_running, configured_p, stat_ack_seen, copy_ack_seen})
+    .d     ({rst_n, configured_q, stat_armed_q, stat_ack_q, copy_ack_q}),
+    .q     ({clk_seen_running, configured_p, stat_armed_p, stat_ack_seen, copy_ack_seen})
   );
 
+  // Mark the synchronized requests valid two edges after their reset
+  always_ff @(posedge clk) begin
+    if (!request_rst_n) begin
+      request_valid_q <= '0;
+    end else begin
+      request_valid_q <= {request_valid_q[0], 1'b1};
+    end
+  end
+
+  assign request_valid = request_valid_q[1];
+
   // Ignore the acknowledges while the clk side is seen in reset, because its flops
   // hold power-up values until the first clk edge in rst_n
-  assign stat_ack_p = stat_ack_seen && p_clk_running;
-  assign copy_ack_p = copy_ack_seen && p_clk_running;
+  assign stat_ack_p = stat_ack_seen && clk_seen_running;
+  assign copy_ack_p = copy_ack_seen && clk_seen_running;
+
+  // End an access whose request the clk side acknowledged without an answer as if
+  // clk were in reset, with apb_pslverr
+  assign p_clk_running = clk_seen_running && !(stat_ack_p && !stat_armed_p);
 
   // Copy side in pclk: the snapshot has no reset, so a presetn in mid-copy cannot change it
   logic [39:0]  snapshot_q;
@@ -124,19 +145,30 @@
   end
 
   // Copy side in clk
+  // A request that is already high when the synchronized requests become valid was
+  // raised before or during rst_n and may carry older values. It is acknowledged and
+  // dropped, and configured_q stays low, so the pclk side starts a new copy. The clk
+  // side arms once it has seen the request low, and every request that it takes
+  // then rose after it left reset.
   logic [39:0]  copy_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       copy_ack_q <= 1'b0;
+      copy_armed_q <= 1'b0;
       configured_q <= 1'b0;
       copy_q <= {1'b0, 4'd8, 35'd0};
     end else if (copy_req_c && !copy_ack_q) begin
       copy_ack_q <= 1'b1;
-      configured_q <= 1'b1;
-      copy_q <= snapshot_q;
+      if (copy_armed_q) begin
+        configured_q <= 1'b1;
+        copy_q <= snapshot_q;
+      end
     end else if (!copy_req_c) begin
       copy_ack_q <= 1'b0;
+      if (request_valid) begin
+        copy_armed_q <= 1'b1;
+      end
     end
   end
 
@@ -173,7 +205,15 @@
   end
 
   // Status answer in clk, held until the request falls
+  // The clk side arms as for the copy. A request that it sees before it is armed is
+  // acknowledged with stat_armed_q low, with neither answer nor clear, and the pclk
+  // side ends that access with apb_pslverr. stat_armed_q rises only while the
+  // acknowledge is low or falling, after the pclk side has dropped its request, so
+  // it is settled whenever the pclk side can take an answer. stat_data_q has no
+  // reset, so that rst_n cannot change it while the pclk side takes an answer given
+  // before the reset.
   logic [31:0]  stat_data_q;
+  logic         stat_answer;
   logic [31:0]  stat_value;
 
   always_comb begin
@@ -187,26 +227,33 @@
     endcase
   end
 
+  assign stat_answer = stat_req_c && !stat_ack_q && stat_armed_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stat_ack_q <= 1'b0;
-      stat_data_q <= '0;
+      stat_armed_q <= 1'b0;
     end else if (stat_req_c && !stat_ack_q) begin
       stat_ack_q <= 1'b1;
-      stat_data_q <= stat_value;
     end else if (!stat_req_c) begin
       stat_ack_q <= 1'b0;
+      if (request_valid) begin
+        stat_armed_q <= 1'b1;
+      end
     end
   end
 
-  // Clear the error fields in the cycle that answers a clear request
-  logic         stat_answer;
+  always_ff @(posedge clk) begin
+    if (stat_answer) begin
+      stat_data_q <= stat_value;
+    end
+  end
 
-  assign stat_answer = stat_req_c && !stat_ack_q;
+  // Clear the error fields in the cycle that answers a clear request
   assign c_clear_count = stat_answer && stat_index_q[2] && stat_index_q[0];
   assign c_clear_addr = stat_answer && stat_index_q[2] && stat_index_q[1];
 
-  assign p_stat_done = stat_req_q && stat_ack_p && owned_q;
+  assign p_stat_done = stat_req_q && stat_ack_p && stat_armed_p && owned_q;
   assign p_stat_data = stat_data_q;
 
 endmodule
