--- a/tests/unit/gen_datapath_vectors.py
+++ b/tests/unit/gen_datapath_vectors.py
@@ -7,6 +7,7 @@
 """
 
 import argparse
+import bisect
 import os
 import random
 import sys
@@ -142,9 +143,114 @@
 
 # requantizer
 
+# The clip table of the Release 1.1 change document. The second stage holds the product of the
+# significands p (2^17 to below 2^19) and the exponent sum e, the value being
+# p 2^(e - 271); the rounded value lies outside -128 to 127 at these bounds.
+CLIP_BOUNDS = [0x7F800, 0x3FC00, 0x40400, 0x20200]
+CLIP_SUMS = range(257, 264)
+
+
+def table_clips(e, p, negative):
+    """The clip flag as the Release 1.1 change document's table states it."""
+    if e <= 258:
+        return False
+    if e == 259:
+        return not negative and p >= 0x7F800
+    if e == 260:
+        return p > 0x40400 if negative else p >= 0x3FC00
+    if e == 261:
+        return not negative or p > 0x20200
+    return True
+
+
+def significand_products():
+    """Every product of an 11-bit and an 8-bit significand, with its factor pairs."""
+    products = {}
+    for y_significand in range(1024, 2048):
+        for scale_significand in range(128, 256):
+            products.setdefault(y_significand * scale_significand, []).append((y_significand, scale_significand))
+    return products
+
+
+def operands(rng, y_significand, scale_significand, e, y_sign, scale_sign, ones=False):
+    """y (F19) and scale (BF16) with these significands, signs and exponent
+    sum e. With ones, a significand of all ones takes the all-ones exponent,
+    which reads as 254 with that significand, where the sum allows it."""
+    y_ones = ones and y_significand == 2047 and 1 <= e - 254 <= 254
+    scale_ones = ones and not y_ones and scale_significand == 255 and 1 <= e - 254 <= 254
+    if y_ones:
+        y_exponent = 254
+    elif scale_ones:
+        y_exponent = e - 254
+    else:
+        y_exponent = rng.randrange(max(1, e - 254), min(254, e - 1) + 1)
+    scale_exponent = e - y_exponent
+    if y_ones:
+        y = f19(y_sign, 255, rng.randrange(1024))
+    else:
+        y = f19(y_sign, y_exponent, y_significand - 1024)
+    if scale_ones:
+        scale = (scale_sign << 15) | (255 << 7) | rng.randrange(128)
+    else:
+        scale = (scale_sign << 15) | (scale_exponent << 7) | (scale_significand - 128)
+    return y, scale
+
+
+def clip_boundary_operands(rng):
+    """(y, scale) on every boundary of the clip table: at exponent sums 257 to
+    263, with every sign, the two products below each bound that the table
+    names and the three from it up, and the smallest and largest product,
+    each from two factor pairs; then random products at those sums and zero
+    operands at large exponents."""
+    products = significand_products()
+    ordered = sorted(products)
+    chosen = {ordered[0], ordered[-1]}
+    for bound in CLIP_BOUNDS:
+        index = bisect.bisect_left(ordered, bound)
+        chosen.update(ordered[max(index - 2, 0):index + 3])
+    result = []
+    for p in sorted(chosen):
+        pairs = products[p]
+        for y_significand, scale_significand in {pairs[0], pairs[-1]}:
+            for e in CLIP_SUMS:
+                for y_sign in range(2):
+                    for scale_sign in range(2):
+                        result.append(operands(rng, y_significand, scale_significand, e, y_sign, scale_sign,
+                                               ones=rng.randrange(2) == 0))
+    for _ in range(2000):
+        p = rng.choice(ordered)
+        y_significand, scale_significand = rng.choice(products[p])
+        result.append(operands(rng, y_significand, scale_significand, rng.choice(CLIP_SUMS), rng.randrange(2),
+                               rng.randrange(2), ones=rng.randrange(4) == 0))
+    for _ in range(200):
+        e = rng.randrange(262, 509)
+        result.append(operands(rng, rng.randrange(1024, 2048), rng.randrange(128, 256), e, rng.randrange(2),
+                               rng.randrange(2), ones=True))
+        # a zero operand beside the largest exponents of the other
+        y = f19(rng.randrange(2), rng.choice([0, 0, rng.randrange(1, 256)]), rng.randrange(1024))
+        scale = (rng.randrange(2) << 15) | (rng.choice([0, 255, 254]) << 7) | rng.randrange(128)
+        if (y >> 10) & 0xFF:
+            scale &= 0x807F
+        result.append((y, scale))
+    return result
+
+
+def check_table(y, scale, clipped):
+    """The model's flag against the table, for operands that are not zero."""
+    y_exponent = min((y >> 10) & 0xFF, 254)
+    scale_exponent = min((scale >> 7) & 0xFF, 254)
+    if y_exponent == 0 or scale_exponent == 0:
+        assert not clipped
+        return
+    y_significand = 0x7FF if (y >> 10) & 0xFF == 255 else 1024 | (y & 0x3FF)
+    scale_significand = 0xFF if (scale >> 7) & 0xFF == 255 else 128 | (scale & 0x7F)
+    negative = (y >> 18) ^ (scale >> 15)
+    expected = table_clips(y_exponent + scale_exponent, y_significand * scale_significand, negative)
+    assert clipped == expected, f"y {y:05x} scale {scale:04x}: model {clipped}, table {expected}"
 
-def requant_vectors(folder, rng, count):
-    writer = Writer(folder, "vpu_requant", 2, ["0", "00", "0000"])
+
+def requant_vectors(folder, rng, count, boundary_rng):
+    writer = Writer(folder, "vpu_requant", 2, ["0", "00", "0", "0000"])
     writer.drain_fields = ["0", "0", "00000", "0000", "0", "0000"]
     for _ in range(4):
         writer.cycle(["1", "0", "00000", "0000", "0", "0000"])
@@ -167,9 +273,20 @@
             scale = rng.randrange(1 << 16)
             y = random_f19(rng)
         y_fmt = rng.randrange(1 << 16)
-        q = arith.requant(y, scale) & 0xFF
+        q, clipped = arith.requant(y, scale)
+        check_table(y, scale, clipped)
         writer.cycle(["0", "1", hexs(y, 5), hexs(scale, 4), rng.choice("01"), hexs(y_fmt, 4)],
-                     ["1", hexs(q, 2), hexs(y_fmt, 4)])
+                     ["1", hexs(q & 0xFF, 2), str(int(clipped)), hexs(y_fmt, 4)])
+    # the boundaries of the clip table, with bubbles between some, from a
+    # generator of their own so that the other units' vectors stay as they were
+    for y, scale in clip_boundary_operands(boundary_rng):
+        if boundary_rng.randrange(8) == 0:
+            writer.cycle(["0", "0", hexs(boundary_rng.randrange(1 << 19), 5), "0000", "0", "0000"])
+        y_fmt = boundary_rng.randrange(1 << 16)
+        q, clipped = arith.requant(y, scale)
+        check_table(y, scale, clipped)
+        writer.cycle(["0", "1", hexs(y, 5), hexs(scale, 4), boundary_rng.choice("01"), hexs(y_fmt, 4)],
+                     ["1", hexs(q & 0xFF, 2), str(int(clipped)), hexs(y_fmt, 4)])
     writer.close(4)
     return writer.cycles
 
@@ -339,7 +456,7 @@
     os.makedirs(args.out, exist_ok=True)
     rng = random.Random(args.seed)
     print("vpu_lane", lane_vectors(args.out, rng, 12000))
-    print("vpu_requant", requant_vectors(args.out, rng, 4000))
+    print("vpu_requant", requant_vectors(args.out, rng, 4000, random.Random(args.seed + 1)))
     print("vpu_dequant", dequant_vectors(args.out, rng, 2000))
     print("vpu_reduce_tree", tree_vectors(args.out, rng, 3000))
     print("vpu_row_accum", accum_vectors(args.out, rng, 300))
--- a/tests/unit/run_config.py
+++ b/tests/unit/run_config.py
@@ -0,0 +1,85 @@
+#!/usr/bin/env python3
+"""Build and run the unit testbench of vpu_config's saturation flag in Verilator.
+
+Exits 1 if the build fails, the run fails or times out, or the run prints no
+PASS line.
+"""
+
+import argparse
+import os
+import pathlib
+import subprocess
+import sys
+import time
+
+ROOT = pathlib.Path(__file__).resolve().parents[2]
+STDCELL = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
+CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v"]
+RTL = ["vpu_pkg.sv", "vpu_clock_gate.sv", "vpu_sync.sv", "vpu_config.sv"]
+BENCH = "tb_vpu_config"
+TESTS = ["saturation"]
+TIMEOUT_S = 600
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--build", default=str(ROOT / "build/config/unit"))
+    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL files")
+    parser.add_argument("--threads", type=int, default=4)
+    parser.add_argument("--seed", type=int, default=1)
+    args = parser.parse_args()
+
+    obj_dir = pathlib.Path(args.build) / BENCH
+    obj_dir.mkdir(parents=True, exist_ok=True)
+    cells = []
+    for name in CELL_MODELS:
+        path = STDCELL / name
+        if not path.exists():
+            print(f"FAIL missing cell model {path}")
+            return 1
+        cells += ["-v", str(path)]
+    command = [
+        "verilator", "--binary", "--timing", "-j", str(args.threads),
+        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
+        "--top-module", BENCH, "--Mdir", str(obj_dir), "-o", BENCH,
+        *[str(pathlib.Path(args.rtl) / name) for name in RTL], str(ROOT / "tests/unit" / f"{BENCH}.sv"), *cells,
+    ]
+    built = subprocess.run(command, capture_output=True, text=True)
+    if built.returncode != 0:
+        print(built.stdout[-4000:])
+        print(built.stderr[-4000:])
+        print(f"FAIL build of {BENCH}")
+        return 1
+
+    failed = []
+    for test in TESTS:
+        start = time.monotonic()
+        try:
+            ran = subprocess.run([str(obj_dir / BENCH), f"+test={test}", f"+verilator+seed+{args.seed}"],
+                                 capture_output=True, text=True, timeout=TIMEOUT_S)
+        except subprocess.TimeoutExpired:
+            print(f"FAIL {test}: timed out after {TIMEOUT_S} s")
+            failed.append(test)
+            continue
+        lines = [line for line in ran.stdout.splitlines()
+                 if line.startswith(("PASS", "FAIL", "MISS", "NOTE", "RESULT"))]
+        for line in lines:
+            print(line)
+        passed = ran.returncode == 0 and any(line.startswith(f"PASS {test}") for line in lines)
+        if not passed:
+            if not any(line.startswith("FAIL") for line in lines):
+                print(ran.stdout[-2000:])
+                print(ran.stderr[-2000:])
+                print(f"FAIL {test}: exit code {ran.returncode}, no PASS line")
+            failed.append(test)
+        print(f"  {test}: {time.monotonic() - start:.1f} s")
+
+    if failed:
+        print(f"FAILED: {' '.join(failed)}")
+        return 1
+    print("ALL PASSED")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/tests/unit/run_datapath.py
+++ b/tests/unit/run_datapath.py
@@ -1,6 +1,9 @@
 #!/usr/bin/env python3
 """Build and run the datapath unit testbenches in Verilator.
 
+The vectors are written again from the model (tests/unit/gen_datapath_vectors.py)
+into the build folder, unless --cases names a folder of them.
+
 Exits 1 when a unit fails to build, fails to run, reports a miss, or prints
 no result line.
 """
@@ -55,7 +58,7 @@
                          capture_output=True, text=True, timeout=600)
     output = ran.stdout + ran.stderr
     for line in output.splitlines():
-        if line.startswith("MISS"):
+        if line.startswith(("MISS", "NOTE")):
             print(f"{unit}: {line}")
     match = RESULT.search(output)
     if not match:
@@ -69,7 +72,8 @@
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "unit"))
+    parser.add_argument("--cases", default=None,
+                        help="folder of vectors; by default they are written again into BUILD/cases")
     parser.add_argument("--build", default=os.path.join(ROOT, "build", "datapath", "unit"))
     parser.add_argument("--cells", default=default_cell_model())
     parser.add_argument("--threads", type=int, default=4)
@@ -78,6 +82,14 @@
     if not os.path.isfile(args.cells):
         print(f"FAIL: clock gate cell model not found: {args.cells}")
         return 1
+    if args.cases is None:
+        args.cases = os.path.join(args.build, "cases")
+        generated = subprocess.run([sys.executable, os.path.join(HERE, "gen_datapath_vectors.py"), "--out", args.cases],
+                                   capture_output=True, text=True)
+        if generated.returncode != 0:
+            print(generated.stdout[-2000:] + generated.stderr[-2000:])
+            print("FAIL: the vectors could not be written")
+            return 1
     failed = 0
     for unit in args.units:
         passed, summary = run_unit(unit, args)
--- a/tests/unit/tb_ring.sv
+++ b/tests/unit/tb_ring.sv
@@ -130,7 +130,10 @@
       .row_max_valid(row_max_valid[u]),
       .row_max(row_max[u]),
       .row_sum_valid(row_sum_valid[u]),
-      .row_sum(row_sum[u])
+      .row_sum(row_sum[u]),
+      // release 1.1: no int8 store here; tests/unit/tb_vpu_config.sv tests the flag
+      .int8_written(1'b0),
+      .result_clipped('0)
     );
 
     assign core_rst[u] = rst;
--- a/tests/unit/tb_vpu_config.sv
+++ b/tests/unit/tb_vpu_config.sv
@@ -0,0 +1,523 @@
+`timescale 1ps/1ps
+
+// Unit test of vpu_config's saturation flag (STATUS bit 2, release 1.1).
+//
+// The bench stands in for the ring node and for the write stage. A ring
+// access takes effect in the cycle in which the core raises core_ack; the
+// bench measures that latency from ring_req once, predicts the edge of every
+// later access from it, and checks that core_ack rises there. It drives
+// int8_written and result_clipped into the cycle before, the same cycle as and
+// the cycle after a clearing write of STATUS, and keeps its own model of the
+// bit: rst clears it, an int8 store with any lane's clip sets it, and a write
+// of 1 to STATUS bit 2 clears it unless a clip comes in the same cycle. The
+// register (status_saturated, as the ECO plan names it) is compared with the
+// model after every rising edge, and STATUS reads through the ring port are
+// compared with it at the edge of the read.
+
+module tb_vpu_config;
+
+  import vpu_pkg::*;
+
+  localparam int CLK_HALF = 625;
+  localparam int ACK_TIMEOUT = 40;
+
+  logic             clk = 1'b0;
+  logic             rst = 1'b1;
+  logic             ring_rst = 1'b1;
+  logic             ring_req = 1'b0;
+  logic             ring_write = 1'b0;
+  logic [7:0]       ring_addr = 8'd0;
+  logic [31:0]      ring_wdata = 32'd0;
+  logic             ring_epoch = 1'b0;
+  logic             core_ack;
+  logic [31:0]      core_rdata;
+  logic             core_error;
+  logic             core_hold;
+  logic             core_epoch;
+  logic             cfg_op_enable;
+  logic [3:0]       cfg_throttle;
+  logic             stat_busy = 1'b0;
+  logic             err_event = 1'b0;
+  logic [3:0]       err_code = 4'd0;
+  logic [1:0]       ops_done_inc = 2'd0;
+  logic             row_max_valid = 1'b0;
+  logic [18:0]      row_max = 19'd0;
+  logic             row_sum_valid = 1'b0;
+  logic [31:0]      row_sum = 32'd0;
+  logic             int8_written = 1'b0;
+  logic [LANES-1:0] result_clipped = '0;
+
+  vpu_config dut (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(1'b0),
+    .ring_rst(ring_rst),
+    .ring_req(ring_req),
+    .ring_write(ring_write),
+    .ring_addr(ring_addr),
+    .ring_wdata(ring_wdata),
+    .ring_epoch(ring_epoch),
+    .core_ack(core_ack),
+    .core_rdata(core_rdata),
+    .core_error(core_error),
+    .core_hold(core_hold),
+    .core_epoch(core_epoch),
+    .cfg_op_enable(cfg_op_enable),
+    .cfg_throttle(cfg_throttle),
+    .stat_busy(stat_busy),
+    .err_event(err_event),
+    .err_code(err_code),
+    .ops_done_inc(ops_done_inc),
+    .row_max_valid(row_max_valid),
+    .row_max(row_max),
+    .row_sum_valid(row_sum_valid),
+    .row_sum(row_sum),
+    .int8_written(int8_written),
+    .result_clipped(result_clipped)
+  );
+
+  always #CLK_HALF clk = ~clk;
+
+  int errors = 0;
+  int checks = 0;
+  int cycle_checks = 0;
+  string test_name;
+
+  task automatic check(input bit condition, input string message);
+    checks++;
+    if (!condition) begin
+      errors++;
+      if (errors < 30) begin
+        $display("MISS %0t %s", $time, message);
+      end
+    end
+  endtask
+
+  // edges of clk so far; an input driven at a falling edge is sampled at
+  // edge edges + 1
+  longint edges = 0;
+
+  // the write stage: int8 stores driven at falling edges, from a schedule of
+  // single cycles or from random traffic
+  bit          random_traffic = 1'b0;
+  int unsigned clip_percent = 0;
+  longint      store_edge = -1;
+  bit          store_written = 1'b0;
+  logic [LANES-1:0] store_lanes = '0;
+
+  always @(negedge clk) begin
+    if (edges + 1 == store_edge) begin
+      int8_written = store_written;
+      result_clipped = store_lanes;
+    end else if (random_traffic) begin
+      // the lanes' clip bits change in every cycle, stored or not
+      int8_written = 1'($urandom_range(0, 1));
+      result_clipped = ($urandom_range(0, 99) < clip_percent) ? LANES'(1 << $urandom_range(0, LANES - 1))
+                       : (($urandom_range(0, 9) == 0) ? LANES'($urandom) : '0);
+      if (!int8_written && $urandom_range(0, 1))
+        result_clipped = LANES'($urandom);
+    end else begin
+      int8_written = 1'b0;
+      result_clipped = '0;
+    end
+    // the other status inputs keep moving
+    stat_busy = 1'($urandom_range(0, 1));
+    ops_done_inc = 2'($urandom_range(0, 3));
+    row_max_valid = ($urandom_range(0, 7) == 0);
+    row_max = 19'($urandom);
+    row_sum_valid = ($urandom_range(0, 7) == 0);
+    row_sum = $urandom;
+  end
+
+  // the model of the bit, and of the error bit beside it
+  bit     model_saturated = 1'b0;
+  bit     model_before = 1'b0;
+  longint clear_edge = -1;
+  longint error_clear_edge = -1;
+  bit     model_error = 1'b0;
+  bit     model_on = 1'b0;
+
+  bit               last_written = 1'b0;
+  logic [LANES-1:0] last_clipped = '0;
+
+  always @(posedge clk) begin
+    edges++;
+    last_written = int8_written;
+    last_clipped = result_clipped;
+    model_before = model_saturated;
+    if (rst)
+      model_saturated = 1'b0;
+    else if (int8_written && result_clipped != '0)
+      model_saturated = 1'b1;
+    else if (edges == clear_edge)
+      model_saturated = 1'b0;
+    if (rst)
+      model_error = 1'b0;
+    else if (err_event)
+      model_error = 1'b1;
+    else if (edges == error_clear_edge)
+      model_error = 1'b0;
+  end
+
+  // the register after every edge
+  always @(negedge clk) begin
+    if (model_on) begin
+      cycle_checks++;
+      if (dut.status_saturated !== model_saturated) begin
+        string note;
+        note = (edges == clear_edge) ? ", with the clearing write" : "";
+        errors++;
+        if (errors < 30)
+          $display("MISS %0t edge %0d: status_saturated %b, model %b (store %b, clips %b at that edge%s)", $time,
+                   edges, dut.status_saturated, model_saturated, last_written, last_clipped, note);
+      end
+    end
+  end
+
+  // a store at edge `at`: int8_written and result_clipped high in the cycle before it
+  task automatic store_at(input longint at, input bit written, input logic [LANES-1:0] lanes);
+    store_edge = at;
+    store_written = written;
+    store_lanes = lanes;
+  endtask
+
+  // ring access latency: edges from the falling edge that raises ring_req to
+  // the edge at which core_ack rises, the access's own edge
+  int latency = 0;
+
+  // raise a request at the next falling edge; returns the edge at which it
+  // is predicted to take effect
+  task automatic start_access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                              output longint at);
+    @(negedge clk);
+    ring_write = write;
+    ring_addr = address;
+    ring_wdata = data;
+    ring_req = 1'b1;
+    at = edges + latency;
+    if (write && address == REG_STATUS && data[2])
+      clear_edge = at;
+    if (write && address == REG_STATUS && data[1])
+      error_clear_edge = at;
+  endtask
+
+  // wait for the acknowledge, check its edge, and end the four phases
+  task automatic finish_access(input longint at, input string name, output logic [31:0] rdata, output bit error,
+                               output bit saturated_then);
+    int waited;
+    waited = 0;
+    saturated_then = 1'bx;
+    while (core_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
+      @(posedge clk);
+      #1;
+      saturated_then = model_before;
+      waited++;
+    end
+    check(core_ack === 1'b1, $sformatf("%s: no acknowledge", name));
+    if (latency != 0)
+      check(edges == at, $sformatf("%s: acknowledged at edge %0d, predicted %0d", name, edges, at));
+    rdata = core_rdata;
+    error = core_error;
+    @(negedge clk);
+    ring_req = 1'b0;
+    waited = 0;
+    while (core_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
+      @(negedge clk);
+      waited++;
+    end
+    check(core_ack === 1'b0, $sformatf("%s: acknowledge stayed high", name));
+    repeat (2) @(negedge clk);
+  endtask
+
+  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, input string name,
+                        output logic [31:0] rdata, output bit error);
+    longint at;
+    bit saturated_then;
+    start_access(write, address, data, at);
+    finish_access(at, name, rdata, error, saturated_then);
+    if (!write && !error && address == REG_STATUS)
+      check(rdata[2] === saturated_then && rdata[3] === 1'b0,
+            $sformatf("%s: STATUS read %h, saturated bit %b expected", name, rdata, saturated_then));
+  endtask
+
+  task automatic write_status(input logic [31:0] data, input string name);
+    logic [31:0] rdata;
+    bit error;
+    access(1'b1, REG_STATUS, data, name, rdata, error);
+    check(!error, $sformatf("%s: write of STATUS gave an error", name));
+  endtask
+
+  task automatic read_status(input bit expected, input string name);
+    logic [31:0] rdata;
+    bit error;
+    access(1'b0, REG_STATUS, 32'h0, name, rdata, error);
+    check(!error && rdata[2] === expected, $sformatf("%s: STATUS %h (error %b), bit 2 %b expected", name, rdata,
+                                                      error, expected));
+  endtask
+
+  // set the bit with one store of lane 0, then check it
+  task automatic set_bit(input string name);
+    store_at(edges + 2, 1'b1, LANES'(1));
+    repeat (3) @(negedge clk);
+    check(model_saturated && dut.status_saturated === 1'b1, $sformatf("%s: the bit was not set", name));
+  endtask
+
+  // the ring node's answer to a core reset: the episode bit copied back with
+  // the request low, then the hold released
+  task automatic answer_reset();
+    int waited;
+    repeat (4) @(negedge clk);
+    ring_epoch = core_epoch;
+    waited = 0;
+    while (core_hold !== 1'b0 && waited < 40) begin
+      @(negedge clk);
+      waited++;
+    end
+    check(core_hold === 1'b0, "core_hold stayed high after the reset was answered");
+    repeat (2) @(negedge clk);
+  endtask
+
+  task automatic core_reset(input int cycles);
+    @(negedge clk);
+    rst = 1'b1;
+    repeat (cycles) @(negedge clk);
+    rst = 1'b0;
+    answer_reset();
+  endtask
+
+  // a clearing write (data) with a store `offset` cycles from its edge
+  task automatic clear_against_store(input int offset, input bit written, input logic [LANES-1:0] lanes,
+                                     input logic [31:0] data, input bit start_set, input string name);
+    longint at;
+    logic [31:0] rdata;
+    bit error;
+    bit saturated_then;
+    if (start_set)
+      set_bit(name);
+    start_access(1'b1, REG_STATUS, data, at);
+    store_at(at + offset, written, lanes);
+    finish_access(at, name, rdata, error, saturated_then);
+    check(!error, $sformatf("%s: write gave an error", name));
+    repeat (3) @(negedge clk);
+    // where the store came after the write, or with it, the bit is set
+    check(dut.status_saturated === ((written && lanes != '0 && offset >= 0) || (!data[2] && start_set) ||
+                                    (written && lanes != '0 && !data[2])),
+          $sformatf("%s: bit %b after the write", name, dut.status_saturated));
+    read_status(model_saturated, name);
+    if (model_saturated)
+      write_status(32'h0000_0004, {name, ", cleared"});
+    check(dut.status_saturated === 1'b0, $sformatf("%s: not cleared", name));
+  endtask
+
+  initial begin
+    logic [31:0] rdata;
+    bit error;
+    longint at;
+
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "saturation";
+
+    // both resets, then the answer to the core reset
+    rst = 1'b1;
+    ring_rst = 1'b1;
+    repeat (6) @(negedge clk);
+    ring_rst = 1'b0;
+    repeat (4) @(negedge clk);
+    rst = 1'b0;
+    answer_reset();
+    model_on = 1'b1;
+    check(dut.status_saturated === 1'b0, "the bit is not 0 after the reset");
+
+    // the access latency, from a read of ID
+    start_access(1'b0, REG_ID, 32'h0, at);
+    begin
+      longint raised;
+      int waited;
+      raised = edges;
+      waited = 0;
+      while (core_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
+        @(posedge clk);
+        #1;
+        waited++;
+      end
+      latency = int'(edges - raised);
+    end
+    check(core_ack === 1'b1 && core_rdata === ID_VALUE && ID_VALUE === 32'h4A56_0208,
+          $sformatf("ID read %h", core_rdata));
+    @(negedge clk);
+    ring_req = 1'b0;
+    while (core_ack !== 1'b0)
+      @(negedge clk);
+    repeat (2) @(negedge clk);
+    $display("NOTE access latency %0d edges", latency);
+    read_status(1'b0, "after reset");
+
+    // a clip in each lane sets the bit, and only with int8_written
+    for (int lane = 0; lane < LANES; lane++) begin
+      store_at(edges + 2, 1'b0, LANES'(1 << lane));
+      repeat (3) @(negedge clk);
+      check(dut.status_saturated === 1'b0, $sformatf("lane %0d: clip with no int8 store set the bit", lane));
+      store_at(edges + 2, 1'b1, LANES'(1 << lane));
+      repeat (3) @(negedge clk);
+      check(dut.status_saturated === 1'b1, $sformatf("lane %0d: clip of an int8 store left the bit 0", lane));
+      read_status(1'b1, $sformatf("lane %0d", lane));
+      write_status(32'h0000_0004, $sformatf("lane %0d clear", lane));
+      check(dut.status_saturated === 1'b0, $sformatf("lane %0d: write of 1 to bit 2 left the bit", lane));
+    end
+    store_at(edges + 2, 1'b1, '0);
+    repeat (3) @(negedge clk);
+    check(dut.status_saturated === 1'b0, "an int8 store with no clip set the bit");
+
+    // writes that must leave the bit: 1 to bit 1 alone, to every bit but 2,
+    // a read with bit 2 in its data, a write of SCRATCH, of a read-only
+    // register and of an unmapped address
+    set_bit("writes that leave it");
+    write_status(32'h0000_0002, "write of 1 to bit 1");
+    write_status(32'hFFFF_FFFB, "write of 1 to every bit but 2");
+    access(1'b0, REG_STATUS, 32'h0000_0004, "read with bit 2 in its data", rdata, error);
+    access(1'b1, REG_SCRATCH, 32'h0000_0004, "write of SCRATCH", rdata, error);
+    check(!error, "write of SCRATCH gave an error");
+    access(1'b1, REG_ID, 32'h0000_0004, "write of ID", rdata, error);
+    check(error, "write of ID gave no error");
+    access(1'b1, 8'h07, 32'h0000_0004, "write of address 7", rdata, error);
+    check(error, "write of address 7 gave no error");
+    check(dut.status_saturated === 1'b1, "a write that is no clear of bit 2 cleared it");
+    write_status(32'h0000_0006, "write of 1 to bits 1 and 2");
+    check(dut.status_saturated === 1'b0, "write of 1 to bits 1 and 2 left the bit");
+
+    // the error bit is left by a clear of bit 2 alone
+    @(negedge clk);
+    err_event = 1'b1;
+    err_code = 4'd3;
+    @(negedge clk);
+    err_event = 1'b0;
+    set_bit("error beside the bit");
+    write_status(32'h0000_0004, "clear of the bit beside an error");
+    access(1'b0, REG_STATUS, 32'h0, "STATUS with an error", rdata, error);
+    check(rdata[1] === 1'b1 && rdata[7:4] === 4'd3 && rdata[2] === 1'b0,
+          $sformatf("STATUS %h after a clear of bit 2 alone, error code 3 expected", rdata));
+    write_status(32'h0000_0002, "clear of the error");
+
+    // a clearing write against a store in the cycle before, the same cycle
+    // and the cycle after, from each lane, from a set bit and from a clear one
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        clear_against_store(offset, 1'b1, LANES'(1 << lane), 32'h0000_0004, 1'b1,
+                            $sformatf("lane %0d store at %0d against the clear", lane, offset));
+      end
+      clear_against_store(0, 1'b1, LANES'(1 << lane), 32'h0000_0004, 1'b0,
+                          $sformatf("lane %0d store with the clear, bit 0 before", lane));
+    end
+    clear_against_store(0, 1'b1, '1, 32'h0000_0004, 1'b1, "every lane with the clear");
+    clear_against_store(0, 1'b0, '1, 32'h0000_0004, 1'b1, "clips with no int8 store, with the clear");
+    clear_against_store(0, 1'b1, '0, 32'h0000_0004, 1'b1, "int8 store with no clip, with the clear");
+    clear_against_store(-1, 1'b1, LANES'(8), 32'h0000_0002, 1'b0, "store before a write of bit 1");
+    clear_against_store(0, 1'b1, LANES'(16), 32'h0000_0002, 1'b1, "store with a write of bit 1");
+    clear_against_store(1, 1'b1, LANES'(32), 32'h0000_0002, 1'b0, "store after a write of bit 1");
+
+    // a STATUS read in the same cycle as a store sees the bit before it
+    begin
+      bit saturated_then;
+      start_access(1'b0, REG_STATUS, 32'h0, at);
+      store_at(at, 1'b1, LANES'(2));
+      finish_access(at, "read with a store", rdata, error, saturated_then);
+      check(!error && rdata[2] === 1'b0 && saturated_then === 1'b0,
+            $sformatf("a read in the cycle of a store gave %h, the bit before the store expected", rdata));
+      read_status(1'b1, "read after the store");
+      write_status(32'h0000_0004, "clear after the read");
+    end
+
+    // rst clears the bit, also against a store in its first and its last
+    // cycle; a store in the first cycle after it sets the bit again. A store
+    // is scheduled at a falling edge for the edge after next, and rst
+    // changes at the falling edge between
+    set_bit("core reset");
+    store_at(edges + 2, 1'b1, LANES'(4));
+    @(negedge clk);
+    #1;
+    rst = 1'b1;
+    store_at(edges + 2, 1'b1, LANES'(64));
+    @(negedge clk);
+    #1;
+    check(dut.status_saturated === 1'b0, "rst with a store in its first cycle left the bit");
+    store_at(edges + 2, 1'b1, LANES'(128));
+    @(negedge clk);
+    #1;
+    check(dut.status_saturated === 1'b0, "a store during rst set the bit");
+    store_at(edges + 2, 1'b1, LANES'(2));
+    @(negedge clk);
+    #1;
+    check(dut.status_saturated === 1'b0, "a store in the last cycle of rst set the bit");
+    rst = 1'b0;
+    @(negedge clk);
+    #1;
+    check(dut.status_saturated === 1'b1, "a store in the first cycle after rst left the bit 0");
+    answer_reset();
+    read_status(1'b1, "after the core reset");
+    write_status(32'h0000_0004, "clear after the core reset");
+    core_reset(3);
+    read_status(1'b0, "core reset with no store");
+
+    // ring_rst alone keeps the bit, and a store during it sets the bit
+    set_bit("ring reset");
+    @(negedge clk);
+    ring_rst = 1'b1;
+    ring_epoch = 1'b0;
+    repeat (10) @(negedge clk);
+    check(dut.status_saturated === 1'b1, "ring_rst cleared the bit");
+    write_status_during_ring_reset: begin
+      // a request that the core sees with the ring in reset is not carried out
+      ring_write = 1'b1;
+      ring_addr = REG_STATUS;
+      ring_wdata = 32'h0000_0004;
+      ring_req = 1'b1;
+      repeat (8) @(negedge clk);
+      check(core_ack === 1'b0 && dut.status_saturated === 1'b1, "a clearing write was carried out in a ring reset");
+      ring_req = 1'b0;
+    end
+    ring_rst = 1'b0;
+    repeat (8) @(negedge clk);
+    check(dut.status_saturated === 1'b1, "the bit was lost through a ring reset");
+    write_status(32'h0000_0004, "clear after the ring reset");
+    @(negedge clk);
+    ring_rst = 1'b1;
+    ring_epoch = 1'b0;
+    store_at(edges + 3, 1'b1, LANES'(32));
+    repeat (8) @(negedge clk);
+    ring_rst = 1'b0;
+    repeat (8) @(negedge clk);
+    read_status(1'b1, "store during a ring reset");
+    write_status(32'h0000_0004, "clear after the second ring reset");
+
+    // random stores and clips in every cycle, with clearing writes and
+    // reads among them, checked on every edge
+    random_traffic = 1'b1;
+    for (int i = 0; i < 300; i++) begin
+      logic [31:0] data;
+      clip_percent = (i % 3 == 0) ? 0 : ((i % 3 == 1) ? 3 : 40);
+      data = {29'($urandom), 1'($urandom_range(0, 3) != 0), 1'($urandom), 1'($urandom)};
+      if ($urandom_range(0, 2) == 0)
+        access(1'b0, REG_STATUS, data, $sformatf("random read %0d", i), rdata, error);
+      else
+        write_status(data, $sformatf("random write %0d of %h", i, data));
+      repeat ($urandom_range(0, 6)) @(negedge clk);
+    end
+    random_traffic = 1'b0;
+    repeat (4) @(negedge clk);
+
+    $display("RESULT tb_vpu_config edges %0d cycle checks %0d checks %0d misses %0d", edges, cycle_checks, checks,
+             errors);
+    if (errors == 0 && cycle_checks > 0)
+      $display("PASS %s", test_name);
+    else
+      $display("FAIL %s: %0d misses", test_name, errors);
+    $finish;
+  end
+
+  initial begin
+    #(200_000_000);
+    $display("FAIL %s: timed out", test_name);
+    $finish;
+  end
+
+endmodule
--- a/tests/unit/tb_vpu_requant.sv
+++ b/tests/unit/tb_vpu_requant.sv
@@ -11,6 +11,7 @@
   logic [15:0] y_fmt;
   logic        out_valid;
   logic [7:0]  q;
+  logic        clipped;
   logic [15:0] y_fmt_d;
 
   vpu_requant dut (
@@ -24,6 +25,7 @@
     .y_fmt(y_fmt),
     .out_valid(out_valid),
     .q(q),
+    .clipped(clipped),
     .y_fmt_d(y_fmt_d)
   );
 
@@ -39,7 +41,10 @@
   string header;
   logic        e_valid;
   logic [7:0]  e_q;
+  logic        e_clipped;
   logic [15:0] e_y_fmt;
+  int          clip_checks = 0;
+  int          clips = 0;
 
   initial begin
     if (!$value$plusargs("cases=%s", cases)) begin
@@ -60,8 +65,8 @@
       end
       @(posedge clk);
       #1;
-      fields = $fscanf(expect_file, "%h %h %h\n", e_valid, e_q, e_y_fmt);
-      if (fields != 3) begin
+      fields = $fscanf(expect_file, "%h %h %h %h\n", e_valid, e_q, e_clipped, e_y_fmt);
+      if (fields != 4) begin
         $display("MISS cycle %0d: expect file short", cycle);
         misses++;
         break;
@@ -75,11 +80,19 @@
           misses++;
           if (misses <= 20) $display("MISS cycle %0d: q %02h y_fmt_d %04h, expected %02h %04h", cycle, q, y_fmt_d, e_q, e_y_fmt);
         end
+        // the clip flag, registered with q: the rounded value lay outside -128 to 127
+        clip_checks++;
+        clips += int'(e_clipped);
+        if (clipped !== e_clipped) begin
+          misses++;
+          if (misses <= 20) $display("MISS cycle %0d: clipped %b with q %02h, expected %b", cycle, clipped, q, e_clipped);
+        end
       end
       cycle++;
     end
+    $display("NOTE vpu_requant clip flag checked %0d times, %0d of them clipped", clip_checks, clips);
     $display("RESULT vpu_requant cycles %0d checks %0d misses %0d", cycle, checks, misses);
-    if (misses != 0 || checks == 0) begin
+    if (misses != 0 || checks == 0 || clips == 0 || clips == clip_checks) begin
       $fatal(1, "vpu_requant failed");
     end
     $finish;
