--- a/rtl/vpu_config.sv
+++ b/rtl/vpu_config.sv
@@ -24,7 +24,8 @@
   input  logic        row_max_valid,
   input  logic [18:0] row_max,
   input  logic        row_sum_valid,
-  input  logic [31:0] row_sum
+  input  logic [31:0] row_sum,
+  input  logic        int8_written
 );
 
   logic        req_sync;
@@ -123,7 +124,7 @@
     case (ring_addr)
       REG_ID: read_value = ID_VALUE;
       REG_CONTROL: read_value = {20'd0, cfg_throttle, 7'd0, cfg_op_enable};
-      REG_STATUS: read_value = {24'd0, status_code, 2'd0, status_error, stat_busy};
+      REG_STATUS: read_value = {24'd0, status_code, 1'b0, int8_written, status_error, stat_busy};
       REG_OPS_DONE: read_value = ops_done;
       REG_SCRATCH: read_value = scratch;
       REG_ROW_MAX: read_value = {13'd0, row_max_q};
--- a/rtl/vpu.sv
+++ b/rtl/vpu.sv
@@ -264,7 +264,8 @@
     .row_max_valid(row_max_valid),
     .row_max(row_max),
     .row_sum_valid(row_sum_valid),
-    .row_sum(row_sum)
+    .row_sum(row_sum),
+    .int8_written(write_valid & write_enable & write_int8)
   );
 
   // ports and engines
