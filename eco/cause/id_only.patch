--- a/rtl/vpu_pkg.sv
+++ b/rtl/vpu_pkg.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0] REG_ROW_MAX = 8'h05;
   localparam logic [7:0] REG_ROW_SUM = 8'h06;
 
-  localparam logic [31:0] ID_VALUE = {16'h4A56, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4A56, 8'h02, 8'(LANES)};
 
   // banks, as indices of the crossbar's request vectors
   localparam int BANKS = 10;
