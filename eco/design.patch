--- a/design.json
+++ b/design.json
@@ -1,37 +1,37 @@
 {
   "top": "vpu",
   "files": [
-    "rtl/vpu_pkg.sv",
-    "rtl/vpu_clock_gate.sv",
-    "rtl/vpu_clock_mux.sv",
-    "rtl/vpu_sync.sv",
-    "rtl/vpu_reset_sync.sv",
-    "rtl/vpu_clock_ctrl.sv",
-    "rtl/vpu_sram_tile.sv",
-    "rtl/vpu_sram_param.sv",
-    "rtl/vpu_sram_wide.sv",
-    "rtl/vpu_ring_node.sv",
-    "rtl/vpu_config.sv",
-    "rtl/vpu_op_ingress.sv",
-    "rtl/vpu_sequencer.sv",
-    "rtl/vpu_stall_ctrl.sv",
-    "rtl/vpu_tile_ingress.sv",
-    "rtl/vpu_result_egress.sv",
-    "rtl/vpu_ctrl_pipe.sv",
-    "rtl/vpu_bank_xbar.sv",
-    "rtl/vpu_f19_round.sv",
-    "rtl/vpu_fmt_to_f19.sv",
-    "rtl/vpu_f19_max.sv",
-    "rtl/vpu_f19_recip.sv",
-    "rtl/vpu_exp_scale.sv",
-    "rtl/vpu_exp_pow2.sv",
-    "rtl/vpu_fp32_add.sv",
-    "rtl/vpu_dequant.sv",
-    "rtl/vpu_lane.sv",
-    "rtl/vpu_requant.sv",
-    "rtl/vpu_reduce_tree.sv",
-    "rtl/vpu_row_accum.sv",
-    "rtl/vpu.sv"
+    "build/eco1/src/rtl/vpu_pkg.sv",
+    "build/eco1/src/rtl/vpu_clock_gate.sv",
+    "build/eco1/src/rtl/vpu_clock_mux.sv",
+    "build/eco1/src/rtl/vpu_sync.sv",
+    "build/eco1/src/rtl/vpu_reset_sync.sv",
+    "build/eco1/src/rtl/vpu_clock_ctrl.sv",
+    "build/eco1/src/rtl/vpu_sram_tile.sv",
+    "build/eco1/src/rtl/vpu_sram_param.sv",
+    "build/eco1/src/rtl/vpu_sram_wide.sv",
+    "build/eco1/src/rtl/vpu_ring_node.sv",
+    "build/eco1/src/rtl/vpu_config.sv",
+    "build/eco1/src/rtl/vpu_op_ingress.sv",
+    "build/eco1/src/rtl/vpu_sequencer.sv",
+    "build/eco1/src/rtl/vpu_stall_ctrl.sv",
+    "build/eco1/src/rtl/vpu_tile_ingress.sv",
+    "build/eco1/src/rtl/vpu_result_egress.sv",
+    "build/eco1/src/rtl/vpu_ctrl_pipe.sv",
+    "build/eco1/src/rtl/vpu_bank_xbar.sv",
+    "build/eco1/src/rtl/vpu_f19_round.sv",
+    "build/eco1/src/rtl/vpu_fmt_to_f19.sv",
+    "build/eco1/src/rtl/vpu_f19_max.sv",
+    "build/eco1/src/rtl/vpu_f19_recip.sv",
+    "build/eco1/src/rtl/vpu_exp_scale.sv",
+    "build/eco1/src/rtl/vpu_exp_pow2.sv",
+    "build/eco1/src/rtl/vpu_fp32_add.sv",
+    "build/eco1/src/rtl/vpu_dequant.sv",
+    "build/eco1/src/rtl/vpu_lane.sv",
+    "build/eco1/src/rtl/vpu_requant.sv",
+    "build/eco1/src/rtl/vpu_reduce_tree.sv",
+    "build/eco1/src/rtl/vpu_row_accum.sv",
+    "build/eco1/src/rtl/vpu.sv"
   ],
   "inc": [],
   "clocks": [
@@ -44,9 +44,9 @@
   ],
   "bench": {
     "top": "vpu_tb",
-    "files": ["tb/vpu_tb.sv"],
+    "files": ["build/eco1/src/tb/vpu_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco1/src/tests/cases"],
     "timescale": "1ns/1ps",
     "seconds": 6,
     "plusargs": [
@@ -63,7 +63,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/vpu_model.py",
+  "model": "build/eco1/src/model/vpu_model.py",
   "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/vpu_func.sdc"]},
