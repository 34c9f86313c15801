--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [7:0] REG_SCRATCH = 8'h04;
   localparam logic [7:0] REG_ROW_MAX = 8'h05;
   localparam logic [7:0] REG_ROW_SUM = 8'h06;
-  localparam logic [31:0] ID_VALUE = 32'h4A56_0108;
+  localparam logic [31:0] ID_VALUE = 32'h4A56_0208;
 
   // clocks and resets
   real period_ns = 1.25;
@@ -343,7 +343,7 @@
 
   task automatic load_segment(string run_name, string name);
     string base;
-    base = {"tests/cases/", run_name, "/", name};
+    base = {"build/eco1/src/tests/cases/", run_name, "/", name};
     for (int i = 0; i < 16; i++)
       info_mem[i] = '0;
     $readmemh({base, ".info.hex"}, info_mem);
@@ -423,11 +423,15 @@
     end
   endtask
 
+  // STATUS as check_registers last read it
+  logic [31:0] last_status = '0;
+
   // registers once every operation has finished
   task automatic check_registers();
     logic [31:0] status;
     logic [31:0] value;
     logic [31:0] mask;
+    logic [31:0] clear;
     bit error;
     int polls;
 
@@ -438,12 +442,15 @@
     end while (status[0] && polls < 40);
     if (error || status[0])
       miss($sformatf("%s: STATUS %h (frame error %b) after every operation finished", segment_label, status, error));
+    last_status = status;
 
     mask = info_mem[8];
     if (mask[0]) begin
       if (status[1] !== info_mem[4][1] || status[7:4] !== info_mem[4][7:4])
         miss($sformatf("%s: STATUS error bit %b code %0d, expected %b code %0d", segment_label, status[1],
                        status[7:4], info_mem[4][1], info_mem[4][7:4]));
+      if (status[2] !== info_mem[4][2])
+        miss($sformatf("%s: STATUS saturated bit %b, expected %b", segment_label, status[2], info_mem[4][2]));
     end
     if (mask[1])
       ring_expect(REG_OPS_DONE, info_mem[5], "OPS_DONE");
@@ -452,8 +459,17 @@
     if (mask[3])
       ring_expect(REG_ROW_SUM, info_mem[7], "ROW_SUM");
 
+    // the error and the saturated bit are cleared after every checked
+    // segment, each unless info word 12 keeps it, with one write. A saturated
+    // bit that reads 1 against the model is cleared too, so that a wrong set
+    // does not carry into the next segment's check
+    clear = '0;
     if (mask[0] && info_mem[4][1] && !info_mem[12][0])
-      ring_write_expect(REG_STATUS, 32'h0000_0002, 1'b0);
+      clear[1] = 1'b1;
+    if (mask[0] && (info_mem[4][2] || status[2] === 1'b1) && !info_mem[12][1])
+      clear[2] = 1'b1;
+    if (clear != '0)
+      ring_write_expect(REG_STATUS, clear, 1'b0);
   endtask
 
   task automatic play(string run_name, string name);
@@ -615,7 +631,7 @@
   function automatic logic [31:0] defined_bits(logic [7:0] address);
     case (address)
       REG_CONTROL: return 32'h0000_0F01;
-      REG_STATUS: return 32'h0000_00F3;
+      REG_STATUS: return 32'h0000_00F7;
       REG_ROW_MAX: return 32'h0007_FFFF;
       default: return 32'hFFFF_FFFF;
     endcase
@@ -1326,6 +1342,209 @@
     res_stall_pct = 0;
   endtask
 
+  // Release 1.1: the saturation flag, STATUS bit 2, from the segments of
+  // model/gen_cases.py's saturation(), in the same order.
+  localparam int SWEEP_FIRST = 44;
+  localparam int SWEEP_POINTS = 32;
+  localparam int QUIET_FIRST = 76;
+  localparam int QUIET_POINTS = 4;
+  // ring cycles from a sweep point's reference edge to the clearing write
+  localparam int SWEEP_RING_CYCLES = 2;
+
+  task automatic play_saturation(int index);
+    play("saturation", $sformatf("s%02d", index));
+  endtask
+
+  // A write of 1 to STATUS bit 2 while the segment's one operation runs.
+  // The operation waits at the port until `offset` clk cycles after a
+  // falling edge of ring_clk, and the write's frame starts a fixed number of
+  // ring cycles after that edge. ring_clk runs at eight clk periods with a
+  // fixed phase, so the write takes effect in the same core cycle after the
+  // edge at every offset, while the operation's stores move one cycle later
+  // with each step of the offset. STATUS is read once every operation has
+  // finished, and checked against the model only if the segment says so.
+  task automatic clear_during(int index, int offset, output logic [31:0] status);
+    load_segment("saturation", $sformatf("s%02d", index));
+    hold_ops = 1'b1;
+    start_segment();
+    @(negedge ring_clk);
+    fork
+      begin
+        repeat (SWEEP_RING_CYCLES) @(negedge ring_clk);
+        ring_write_expect(REG_STATUS, 32'h0000_0004, 1'b0);
+      end
+      begin
+        repeat (offset) @(posedge clk);
+        hold_ops = 1'b0;
+      end
+    join
+    wait_segment_done();
+    check_registers();
+    status = last_status;
+  endtask
+
+  task automatic run_saturation();
+    logic [31:0] status;
+    logic [31:0] value;
+    logic [31:0] base;
+    bit error;
+    bit seen [SWEEP_POINTS];
+    string pattern;
+    int first_set;
+    int changes;
+    int polls;
+    int previous;
+
+    // values in range at the boundaries of the clip table (s00); one clip in
+    // every lane at each end, in even and odd groups (s01 to s32); scratch
+    // passes and int8 0 stores (s33); a clip from each operation that stores
+    // int8 results (s34 to s38); dropped operations whose values would clip
+    // (s39). The bench clears the bit after each.
+    for (int i = 0; i <= 39; i++)
+      play_saturation(i);
+
+    // writing 1 to bit 1 alone, or to every bit but 2, leaves the bit; 1 to
+    // bit 2 clears it with no operation running
+    play_saturation(40);
+    ring_write_expect(REG_STATUS, 32'h0000_0002, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0004, "STATUS after a write of 1 to bit 1");
+    ring_write_expect(REG_STATUS, 32'hFFFF_FFFB, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0004, "STATUS after a write of 1 to every bit but 2");
+    ring_write_expect(REG_STATUS, 32'h0000_0004, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS after a write of 1 to bit 2");
+
+    // an error (code 1, then code 3) and the bit, each cleared alone
+    play_saturation(41);
+    ring_write_expect(REG_STATUS, 32'h0000_0002, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0004, "STATUS after the error alone was cleared");
+    ring_write_expect(REG_STATUS, 32'h0000_0004, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS");
+    play_saturation(42);
+    ring_write_expect(REG_STATUS, 32'h0000_0004, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0032, "STATUS after the saturated bit alone was cleared");
+    ring_write_expect(REG_STATUS, 32'h0000_0002, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS");
+
+    // ring_rst_n alone keeps the bit, also when it cuts a clearing write
+    // while the frame comes in: that write is not carried out
+    play_saturation(43);
+    ring_reset_pulse();
+    ring_expect(REG_STATUS, 32'h0000_0004, "STATUS after a ring reset");
+    previous = frames_out;
+    for (int i = 0; i < 3; i++) begin
+      @(negedge ring_clk);
+      ring_in_frame = 1'b1;
+      ring_in_data = ring_frame(8'h00, 1'b1, 1'b0, REG_STATUS, 32'h0000_0004) >> (8 * i);
+    end
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    ring_in_frame = 1'b0;
+    ring_in_data = 8'h00;
+    repeat (5) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (40) @(negedge ring_clk);
+    if (frames_out != previous)
+      miss("a clearing write cut by a ring reset while it came in was sent on");
+    ring_expect(REG_STATUS, 32'h0000_0004, "STATUS after a clearing write cut by a ring reset");
+    ring_write_expect(REG_STATUS, 32'h0000_0004, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS");
+
+    // The clearing write swept across the end of a stream of clips: a
+    // DEQUANT of 64 groups whose every result clips, moved one cycle later
+    // at each point against a write that lands in a fixed cycle. The bit
+    // must read 0 where the write came after the last clip and 1 where a
+    // clip came after it or with it, so the points read 0 up to one point
+    // and 1 from there on. The bench cannot see in which cycle the write
+    // lands, so it cannot tell the point whose write met the last clip from
+    // the one after it: that a clip in the write's own cycle wins is shown
+    // by the unit test of vpu_config. What the sweep shows is that no write
+    // that lands before or inside the stream leaves the bit 0, that one
+    // after it clears the bit, and, since every point that reads 1 lies
+    // within 32 cycles of the end of a stream of 64 cycles, that writes
+    // landing in the cycles of the stream's clipping stores leave the bit
+    // set.
+    first_set = -1;
+    changes = 0;
+    pattern = "";
+    for (int k = 0; k < SWEEP_POINTS; k++) begin
+      clear_during(SWEEP_FIRST + k, k, status);
+      seen[k] = status[2];
+      pattern = {pattern, status[2] ? "1" : "0"};
+      if (k > 0 && seen[k] != seen[k - 1])
+        changes++;
+      if (seen[k] && first_set < 0)
+        first_set = k;
+    end
+    $display("clearing write against the end of a clip stream, offsets 0 to %0d: %s", SWEEP_POINTS - 1,
+             pattern);
+    if (seen[0] || !seen[SWEEP_POINTS - 1] || changes != 1)
+      miss($sformatf("the bit after a clearing write at offsets 0 to %0d read %s: one change from 0 to 1 expected",
+                     SWEEP_POINTS - 1, pattern));
+    ring_write_expect(REG_STATUS, 32'h0000_0004, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS after the sweep");
+
+    // the clearing write while int8 results that do not clip stream, after
+    // a clip that set the bit: the bit reads 0 at every point, from just
+    // after the stream to well inside it
+    if (first_set < 0)
+      first_set = SWEEP_POINTS / 2;
+    for (int p = 0; p < QUIET_POINTS; p++) begin
+      play_saturation(QUIET_FIRST + 2 * p);
+      clear_during(QUIET_FIRST + 2 * p + 1, first_set - 4 + 8 * p < 0 ? 0 : first_set - 4 + 8 * p, status);
+    end
+
+    // a clip, then softmax rows that clip: the bit read through the ring
+    // while they run, once OPS_DONE shows the clip's operation finished
+    ring_read(REG_OPS_DONE, base, error);
+    load_segment("saturation", "s84");
+    start_segment();
+    polls = 0;
+    do begin
+      ring_read(REG_OPS_DONE, value, error);
+      polls++;
+    end while (value - base < 32'd3 && polls < 20);
+    if (value - base < 32'd3)
+      miss($sformatf("OPS_DONE rose by %0d, not 3, while the softmax rows ran", value - base));
+    ring_read(REG_STATUS, status, error);
+    if (error || status[0] !== 1'b1 || status[2] !== 1'b1 || status[1] !== 1'b0)
+      miss($sformatf("STATUS %h (frame error %b) while a softmax ran after a clip: busy and saturated expected",
+                     status, error));
+    if (res_count != 0)
+      miss("the softmax rows had ended before the STATUS read");
+
+    // rst_n alone in mid-traffic clears the bit; STATUS read by a frame in
+    // the first ring cycle after the reset ends
+    core_reset_assert();
+    repeat (4) @(posedge clk);
+    cut_segment();
+    repeat (40) @(negedge clk);
+    rst_n = 1'b1;
+    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS in the first ring cycle after a core reset");
+
+    // and a clip sets it again
+    play_saturation(85);
+
+    // a clip only in the even group of a word, then only in the odd group,
+    // at throttle 1, which puts a pause cycle between the two groups' issue
+    ring_write_expect(REG_CONTROL, 32'h0000_0101, 1'b0);
+    ring_expect(REG_CONTROL, 32'h0000_0101, "CONTROL");
+    play_saturation(86);
+    play_saturation(87);
+    ring_write_expect(REG_CONTROL, 32'h0000_0001, 1'b0);
+
+    // a softmax and a NORM_SUM whose first pass would clip, the bit left 0
+    play_saturation(88);
+    play_saturation(89);
+
+    // an error of code 1 and the bit: 1 to bit 2 keeps the error and its
+    // code, then 1 to both clears both
+    play_saturation(90);
+    ring_write_expect(REG_STATUS, 32'h0000_0004, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0012, "STATUS after a write of 1 to bit 2 with the error set");
+    ring_write_expect(REG_STATUS, 32'h0000_0006, 1'b0);
+    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS after a write of 1 to bits 1 and 2");
+  endtask
+
   // watchdog
   task automatic watchdog();
     #(watchdog_ns);
@@ -1365,6 +1584,7 @@
       "registers": run_registers();
       "illegal": run_illegal();
       "shift": run_shift();
+      "saturation": run_saturation();
       default: miss($sformatf("unknown test '%s'", test_name));
     endcase
 
