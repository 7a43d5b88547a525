diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 0551a56..60f9371 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -120,6 +120,9 @@ module reg_file #(
   logic [15:0]   freq_now_low;
   logic [15:0]   log_low;
   logic          reacquired;
+  logic          locked_reported;
+  logic          locked_reported_last;
+  logic          lock_lost;
   logic          bank_a_valid;
   logic          bank_b_valid;
   logic          swap_busy;
@@ -162,6 +165,10 @@ module reg_file #(
   assign is_read  = host_req & ~host_write;
   assign is_write = host_req & host_write;
 
+  // The loop clock stops one edge after run falls, with locked still
+  // set, so STATUS reports locked only while tracking.
+  assign locked_reported = locked & tracking;
+
   always_comb begin
     addr_known    = 1'b1;
     addr_writable = 1'b0;
@@ -175,8 +182,8 @@ module reg_file #(
         read_value    = {8'h00, decim, log_freeze, loop_open, chan_q_en, chan_i_en, run};
       end
       ADDR_STATUS: begin
-        read_value = {8'h00, link_active, reacquired, bank_b_valid, bank_a_valid,
-                      swap_busy, bank_sel, tracking, locked};
+        read_value = {7'h00, lock_lost, link_active, reacquired, bank_b_valid, bank_a_valid,
+                      swap_busy, bank_sel, tracking, locked_reported};
       end
       ADDR_KP: begin
         addr_writable = 1'b1;
@@ -386,6 +393,25 @@ module reg_file #(
     end
   end
 
+  // ==================================================================
+  // Lock loss, sticky
+  // ==================================================================
+
+  always_ff @(posedge clk_bb or negedge rst_n) begin
+    if (!rst_n) begin
+      locked_reported_last <= 1'b0;
+      lock_lost            <= 1'b0;
+    end else begin
+      locked_reported_last <= locked_reported;
+
+      if (locked_reported_last & ~locked_reported) begin
+        lock_lost <= 1'b1;
+      end else if (is_read & (host_addr == ADDR_STATUS)) begin
+        lock_lost <= 1'b0;
+      end
+    end
+  end
+
   // ==================================================================
   // Coefficient address and bank state
   // ==================================================================
