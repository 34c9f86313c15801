--- a/rtl/vpu.sv
+++ b/rtl/vpu.sv
@@ -170,6 +170,12 @@
   logic [LANES-1:0][15:0] y_fmt;
   logic [LANES-1:0]       requant_out_valid;
   logic [LANES-1:0][7:0]  result_q;
+  logic [LANES-1:0][18:0] stage_product;
+  logic [LANES-1:0][8:0]  stage_exponent;
+  logic [LANES-1:0]       stage_sign;
+  logic [LANES-1:0]       result_clip_clk;
+  logic                   status_saturated;
+  logic                   saturated_clear;
   logic [LANES-1:0][15:0] result_fmt;
   logic                   tree_out_valid;
   logic [31:0]            tree_sum;
@@ -264,7 +270,21 @@
     .row_max_valid(row_max_valid),
     .row_max(row_max),
     .row_sum_valid(row_sum_valid),
-    .row_sum(row_sum)
+    .row_sum(row_sum),
+    .status_saturated(status_saturated),
+    .saturated_clear(saturated_clear)
+  );
+
+  vpu_saturation u_saturation (
+    .clk(clk_q[Q_CONFIG]),
+    .rst(rst),
+    .lane_clk(result_clip_clk),
+    .product(stage_product),
+    .exponent(stage_exponent),
+    .sign(stage_sign),
+    .int8_written(write_valid & write_enable & write_int8),
+    .clear(saturated_clear),
+    .saturated(status_saturated)
   );
 
   // ports and engines
@@ -526,6 +546,10 @@
       .y_fmt(y_fmt[l]),
       .out_valid(requant_out_valid[l]),
       .q(result_q[l]),
+      .stage_product(stage_product[l]),
+      .stage_exponent(stage_exponent[l]),
+      .stage_sign(stage_sign[l]),
+      .clip_clk(result_clip_clk[l]),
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
--- a/rtl/vpu_pkg.sv
+++ b/rtl/vpu_pkg.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0] REG_ROW_MAX = 8'h05;
   localparam logic [7:0] REG_ROW_SUM = 8'h06;
 
-  localparam logic [31:0] ID_VALUE = {16'h4A56, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4A56, 8'h02, 8'(LANES)};
 
   // banks, as indices of the crossbar's request vectors
   localparam int BANKS = 10;
--- a/rtl/vpu_requant.sv
+++ b/rtl/vpu_requant.sv
@@ -9,6 +9,10 @@
   input  logic [15:0] y_fmt,
   output logic        out_valid,
   output logic [7:0]  q,
+  output logic [18:0] stage_product,
+  output logic [8:0]  stage_exponent,
+  output logic        stage_sign,
+  output logic        clip_clk,
   output logic [15:0] y_fmt_d
 );
 
@@ -107,6 +111,11 @@
     end
   end
 
+  assign stage_product = s1_product;
+  assign stage_exponent = s1_exponent;
+  assign stage_sign = s1_sign;
+  assign clip_clk = gclk[1];
+
   always_ff @(posedge gclk[1]) begin
     q <= result;
     y_fmt_d <= s1_y_fmt;
--- a/rtl/vpu_saturation.sv
+++ b/rtl/vpu_saturation.sv
@@ -0,0 +1,54 @@
+module vpu_saturation
+  import vpu_pkg::*;
+(
+  input  logic                   clk,
+  input  logic                   rst,
+  input  logic [LANES-1:0]       lane_clk,
+  input  logic [LANES-1:0][18:0] product,
+  input  logic [LANES-1:0][8:0]  exponent,
+  input  logic [LANES-1:0]       sign,
+  input  logic                   int8_written,
+  input  logic                   clear,
+  output logic                   saturated
+);
+
+  logic [LANES-1:0] clip;
+  logic [LANES-1:0] clipped;
+  logic             saturate;
+
+  // clip: the rounded value lies outside -128 to 127. The value is
+  // product 2^(exponent - 271), and product lies between 2^17 and
+  // 2047 x 255, so only exponent sums from 260 up clip
+  for (genvar l = 0; l < LANES; l++) begin : g_clip
+    always_comb begin
+      case (exponent[l])
+        9'd260: clip[l] = sign[l] ? (product[l] > 19'h40400) : (product[l] >= 19'h3FC00);
+        9'd261: clip[l] = ~sign[l] | (product[l] > 19'h20200);
+        default: clip[l] = (exponent[l] >= 9'd262);
+      endcase
+    end
+  end
+
+  // clip flags, each beside its lane's result on that stage's clock
+  for (genvar l = 0; l < LANES; l++) begin : g_clipped
+    always_ff @(posedge lane_clk[l]) begin
+      clipped[l] <= clip[l];
+    end
+  end
+
+  // set by every int8 group that the write stage takes, whether it goes to
+  // the bank at once or waits in the pack register. A clearing write in the
+  // same cycle leaves the flag set, so that no clip is lost
+  assign saturate = int8_written & (|clipped);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated <= 1'b0;
+    end else if (saturate) begin
+      saturated <= 1'b1;
+    end else if (clear) begin
+      saturated <= 1'b0;
+    end
+  end
+
+endmodule
