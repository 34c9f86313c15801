--- a/rtl/vpu.sv
+++ b/rtl/vpu.sv
@@ -170,6 +170,7 @@
   logic [LANES-1:0][15:0] y_fmt;
   logic [LANES-1:0]       requant_out_valid;
   logic [LANES-1:0][7:0]  result_q;
+  logic [LANES-1:0]       result_clipped;
   logic [LANES-1:0][15:0] result_fmt;
   logic                   tree_out_valid;
   logic [31:0]            tree_sum;
@@ -264,7 +265,9 @@
     .row_max_valid(row_max_valid),
     .row_max(row_max),
     .row_sum_valid(row_sum_valid),
-    .row_sum(row_sum)
+    .row_sum(row_sum),
+    .int8_written(write_valid & write_enable & write_int8),
+    .result_clipped(result_clipped)
   );
 
   // ports and engines
@@ -526,6 +529,7 @@
       .y_fmt(y_fmt[l]),
       .out_valid(requant_out_valid[l]),
       .q(result_q[l]),
+      .clipped(result_clipped[l]),
       .y_fmt_d(result_fmt[l])
     );
   end
--- a/rtl/vpu_config.sv
+++ b/rtl/vpu_config.sv
@@ -24,7 +24,9 @@
   input  logic        row_max_valid,
   input  logic [18:0] row_max,
   input  logic        row_sum_valid,
-  input  logic [31:0] row_sum
+  input  logic [31:0] row_sum,
+  input  logic        int8_written,
+  input  logic [LANES-1:0] result_clipped
 );
 
   logic        req_sync;
@@ -38,6 +40,9 @@
   logic        access_error;
   logic        write_strobe;
   logic        status_clear;
+  logic        saturated_clear;
+  logic        saturate;
+  logic        status_saturated;
   logic        status_error;
   logic [3:0]  status_code;
   logic [31:0] ops_done;
@@ -118,12 +123,13 @@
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
@@ -174,6 +180,21 @@
     end
   end
 
+  // saturation: set by every int8 group that the write stage takes, whether
+  // it goes to the bank at once or waits in the pack register. A clearing
+  // write in the same cycle leaves the bit set, so that no clip is lost
+  assign saturate = (|result_clipped);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_saturated <= 1'b0;
+    end else if (saturate) begin
+      status_saturated <= 1'b1;
+    end else if (saturated_clear) begin
+      status_saturated <= 1'b0;
+    end
+  end
+
   // OPS_DONE
   assign ops_done_enable = rst | (ops_done_inc != 2'd0);
 
--- a/rtl/vpu_requant.sv
+++ b/rtl/vpu_requant.sv
@@ -9,6 +9,7 @@
   input  logic [15:0] y_fmt,
   output logic        out_valid,
   output logic [7:0]  q,
+  output logic        clipped,
   output logic [15:0] y_fmt_d
 );
 
@@ -107,8 +108,23 @@
     end
   end
 
+  // clip flag: the rounded value lay outside -128 to 127. The value is
+  // s1_product 2^(s1_exponent - 271), and s1_product lies between 2^17 and
+  // 2047 x 255, so only exponent sums from 260 up clip. Stated on the stage's
+  // registers, apart from the rounding, so that it leaves the result path alone
+  logic clip;
+
+  always_comb begin
+    case (s1_exponent)
+      9'd260: clip = s1_sign ? (s1_product > 19'h40400) : (s1_product >= 19'h3FC00);
+      9'd261: clip = ~s1_sign | (s1_product > 19'h20200);
+      default: clip = (s1_exponent >= 9'd262);
+    endcase
+  end
+
   always_ff @(posedge gclk[1]) begin
     q <= result;
+    clipped <= clip;
     y_fmt_d <= s1_y_fmt;
   end
 
