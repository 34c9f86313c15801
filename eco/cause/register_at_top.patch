--- a/rtl/vpu.sv
+++ b/rtl/vpu.sv
@@ -172,6 +172,8 @@
   logic [LANES-1:0][7:0]  result_q;
   logic [LANES-1:0][15:0] result_fmt;
   logic                   tree_out_valid;
+  logic                   status_saturated;
+  logic                   saturated_clear;
   logic [31:0]            tree_sum;
   logic [18:0]            tree_max;
   logic [31:0]            row_sum;
@@ -264,7 +266,9 @@
     .row_max_valid(row_max_valid),
     .row_max(row_max),
     .row_sum_valid(row_sum_valid),
-    .row_sum(row_sum)
+    .row_sum(row_sum),
+    .status_saturated(status_saturated),
+    .saturated_clear(saturated_clear)
   );
 
   // ports and engines
@@ -663,6 +667,16 @@
     .rdata(wide_ram_rdata[3])
   );
 
+  always_ff @(posedge clk_q[Q_CONFIG]) begin
+    if (rst) begin
+      status_saturated <= 1'b0;
+    end else if (write_valid & write_enable & write_int8) begin
+      status_saturated <= 1'b1;
+    end else if (saturated_clear) begin
+      status_saturated <= 1'b0;
+    end
+  end
+
 `ifndef SYNTHESIS
   // a random start can leave a pulse of up to three cycles in the reset
   // synchronizer, so the checks start after four cycles of reset in a row
--- a/rtl/vpu_config.sv
+++ b/rtl/vpu_config.sv
@@ -24,7 +24,9 @@
   input  logic        row_max_valid,
   input  logic [18:0] row_max,
   input  logic        row_sum_valid,
-  input  logic [31:0] row_sum
+  input  logic [31:0] row_sum,
+  input  logic        status_saturated,
+  output logic        saturated_clear
 );
 
   logic        req_sync;
@@ -118,12 +120,13 @@
   assign access_error = ~address_valid | (ring_write & ~address_writable);
   assign write_strobe = accept & ring_write & ~access_error;
   assign status_clear = write_strobe & (ring_addr == REG_STATUS) & ring_wdata[1];
+  assign saturated_clear = write_strobe & (ring_addr == REG_STATUS) & ring_wdata[2];
 
   always_comb begin
     case (ring_addr)
       REG_ID: read_value = ID_VALUE;
       REG_CONTROL: read_value = {20'd0, cfg_throttle, 7'd0, cfg_op_enable};
-      REG_STATUS: read_value = {24'd0, status_code, 2'd0, status_error, stat_busy};
+      REG_STATUS: read_value = {24'd0, status_code, 1'b0, status_saturated, status_error, stat_busy};
       REG_OPS_DONE: read_value = ops_done;
       REG_SCRATCH: read_value = scratch;
       REG_ROW_MAX: read_value = {13'd0, row_max_q};
