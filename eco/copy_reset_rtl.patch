--- a/rtl/trr_cdc_handshake.sv
+++ b/rtl/trr_cdc_handshake.sv
@@ -49,6 +49,8 @@
   logic         request_rst_n;
   logic         stat_ack_seen;
   logic         copy_ack_seen;
+  logic         stat_armed_q;
+  logic         stat_armed_p;
 
   // Hold the request synchronizers in reset until the pclk side is seen out of
   // reset. The request flops reset synchronously and are unknown until the first
@@ -83,12 +85,12 @@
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
+    .q     ({p_clk_running, configured_p, stat_armed_p, stat_ack_seen, copy_ack_seen})
   );
 
   // Ignore the acknowledges while the clk side is seen in reset, because its flops
@@ -124,17 +126,25 @@
   end
 
   // Copy side in clk
+  // A request seen first after rst_n may have been raised before or during it, with
+  // older values, so it is acknowledged and dropped. configured_q stays low, so the
+  // pclk side then starts a copy of the values that it holds after the reset.
   logic [39:0]  copy_q;
+  logic         copy_armed_q;
 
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
+      copy_armed_q <= 1'b1;
+      if (copy_armed_q) begin
+        configured_q <= 1'b1;
+        copy_q <= snapshot_q;
+      end
     end else if (!copy_req_c) begin
       copy_ack_q <= 1'b0;
     end
@@ -164,6 +174,8 @@
     end else begin
       if (stat_req_q && stat_ack_p) begin
         stat_req_q <= 1'b0;
+      end
+      if (p_stat_done) begin
         owned_q <= 1'b0;
       end
       if (p_stat_abort) begin
@@ -173,7 +185,14 @@
   end
 
   // Status answer in clk, held until the request falls
+  // As for the copy, the first request after rst_n is acknowledged with
+  // stat_armed_q low and not answered, and the pclk side asks again. stat_armed_q
+  // rises only as that acknowledge falls, after the pclk side has dropped its
+  // request, so it is settled whenever the pclk side can take an answer.
+  // stat_data_q has no reset, so that rst_n cannot change it while the pclk side
+  // takes an answer given before the reset.
   logic [31:0]  stat_data_q;
+  logic         stat_answer;
   logic [31:0]  stat_value;
 
   always_comb begin
@@ -187,26 +206,33 @@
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
+      if (stat_ack_q) begin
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
