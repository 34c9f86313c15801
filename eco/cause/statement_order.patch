--- a/rtl/vpu_config.sv
+++ b/rtl/vpu_config.sv
@@ -148,17 +148,6 @@
     core_rdata <= read_value;
   end
 
-  // CONTROL
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      cfg_op_enable <= 1'b1;
-      cfg_throttle <= 4'd0;
-    end else if (write_strobe && (ring_addr == REG_CONTROL)) begin
-      cfg_op_enable <= ring_wdata[0];
-      cfg_throttle <= ring_wdata[11:8];
-    end
-  end
-
   // STATUS
   // an error in the cycle of a clearing write is kept, so that none is lost
   always_ff @(posedge clk) begin
@@ -174,6 +163,17 @@
     end
   end
 
+  // CONTROL
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cfg_op_enable <= 1'b1;
+      cfg_throttle <= 4'd0;
+    end else if (write_strobe && (ring_addr == REG_CONTROL)) begin
+      cfg_op_enable <= ring_wdata[0];
+      cfg_throttle <= ring_wdata[11:8];
+    end
+  end
+
   // OPS_DONE
   assign ops_done_enable = rst | (ops_done_inc != 2'd0);
 
