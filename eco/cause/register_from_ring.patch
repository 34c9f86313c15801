--- a/rtl/vpu_config.sv
+++ b/rtl/vpu_config.sv
@@ -39,6 +39,7 @@
   logic        write_strobe;
   logic        status_clear;
   logic        status_error;
+  logic        status_spare;
   logic [3:0]  status_code;
   logic [31:0] ops_done;
   logic [31:0] scratch;
@@ -123,7 +124,7 @@
     case (ring_addr)
       REG_ID: read_value = ID_VALUE;
       REG_CONTROL: read_value = {20'd0, cfg_throttle, 7'd0, cfg_op_enable};
-      REG_STATUS: read_value = {24'd0, status_code, 2'd0, status_error, stat_busy};
+      REG_STATUS: read_value = {24'd0, status_code, 1'b0, status_spare, status_error, stat_busy};
       REG_OPS_DONE: read_value = ops_done;
       REG_SCRATCH: read_value = scratch;
       REG_ROW_MAX: read_value = {13'd0, row_max_q};
@@ -174,6 +175,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_spare <= 1'b0;
+    end else if (write_strobe && (ring_addr == REG_STATUS)) begin
+      status_spare <= ring_wdata[2];
+    end
+  end
+
   // OPS_DONE
   assign ops_done_enable = rst | (ops_done_inc != 2'd0);
 
