`timescale 1ns/1ps

module latency_tb;

  localparam int LIMIT = 20;
  localparam logic [31:0] NORM_SUM_EXPECTED = 32'h44E0_0000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [63:0] op_data = '0;
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [127:0] tile_data = '0;
  logic res_valid;
  logic [127:0] res_data;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [15:0] scan_out;
  logic scan_phase;

  vpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_phase(scan_phase),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  always #0.625 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // reads and the row-sum update are timed on the clocks that the macros and
  // the register see, so that no ordering within a time step matters
  localparam real PERIOD_NS = 1.25;
  realtime last_tile_read = -1.0;
  realtime last_s0_read = -1.0;
  realtime sum_load_time [2];
  realtime sum_read_time [2];
  int sum_loads = 0;
  int misses = 0;
  bit counting = 1'b0;

  always @(posedge dut.u_t0.u_macro.clk) begin
    if ((dut.u_t0.u_macro.ce_in && !dut.u_t0.u_macro.we_in) || (dut.u_t1.u_macro.ce_in && !dut.u_t1.u_macro.we_in)
        || (dut.u_t2.u_macro.ce_in && !dut.u_t2.u_macro.we_in) || (dut.u_t3.u_macro.ce_in && !dut.u_t3.u_macro.we_in))
      last_tile_read = $realtime;
  end

  always @(posedge dut.u_s0.u_macro.clk) begin
    if (dut.u_s0.u_macro.ce_in && !dut.u_s0.u_macro.we_in)
      last_s0_read = $realtime;
  end

  // the NORM_SUM sums its tile row in pass 1, the SOFTMAX its S0 row in pass 2
  always @(posedge dut.u_row_accum.gclk_sum) begin
    if (counting) begin
      if (sum_loads < 2) begin
        sum_load_time[sum_loads] = $realtime;
        sum_read_time[sum_loads] = sum_loads == 0 ? last_tile_read : last_s0_read;
      end
      sum_loads++;
    end
  end

  // ready is sampled in the low half of clk, where it is stable
  task automatic send_op(logic [63:0] word);
    bit taken;
    @(negedge clk);
    op_valid = 1'b1;
    op_data = word;
    do begin
      taken = op_ready;
      @(negedge clk);
    end while (!taken);
    op_valid = 1'b0;
  endtask

  task automatic send_beat(logic [127:0] beat);
    bit taken;
    @(negedge clk);
    tile_valid = 1'b1;
    tile_data = beat;
    do begin
      taken = tile_ready;
      @(negedge clk);
    end while (!taken);
    tile_valid = 1'b0;
  endtask

  function automatic logic [63:0] load_op(logic [1:0] target, logic [7:0] base, logic [7:0] count);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd1;
    word[53:52] = target;
    word[51:44] = base;
    word[43:36] = count;
    return word;
  endfunction

  // 512 int8 elements of pair A with group size 512 and parameter word 0
  function automatic logic [63:0] compute_op(logic [3:0] opcode, logic [1:0] dst, logic int8, logic [1:0] slot);
    logic [63:0] word;
    word = '0;
    word[63:60] = opcode;
    word[59:55] = 5'd31;
    word[53:52] = 2'd0;
    word[42:39] = 4'd9;
    word[30:29] = dst;
    word[20] = int8;
    word[17:16] = slot;
    word[15:0] = 16'h3F80;
    return word;
  endfunction

  task automatic measure(int index, string name);
    int latency;
    // read in cycle 0 and register loaded at the end of cycle n - 1 gives n
    latency = int'((sum_load_time[index] - sum_read_time[index]) / PERIOD_NS) + 1;
    if (sum_read_time[index] < 0.0) begin
      $display("FAIL %s: no bank read before the row-sum update", name);
      misses++;
      return;
    end
    $display("FIGURE %s %0d", name, latency);
    if (latency > LIMIT) begin
      $display("FAIL %s: %0d cycles from the last read to the row-sum register, limit %0d", name, latency, LIMIT);
      misses++;
    end
  endtask

  initial begin
    logic [127:0] beat;

    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    counting = 1'b1;

    // scale 1.0 and zero point 0 in P0 word 0, elements e mod 8 in pair A
    fork
      begin
        send_op(load_op(2'd2, 8'd0, 8'd0));
        send_op(load_op(2'd0, 8'd0, 8'd31));
        send_op(compute_op(4'd5, 2'd0, 1'b0, 2'd0));
        send_op(compute_op(4'd4, 2'd2, 1'b1, 2'd1));
      end
      begin
        send_beat({4{32'h0000_3F80}});
        for (int word = 0; word < 32; word++) begin
          for (int e = 0; e < 16; e++)
            beat[8 * e +: 8] = 8'(e % 8);
          send_beat(beat);
        end
      end
    join

    fork
      wait (sum_loads >= 2);
      begin
        repeat (4000) @(posedge clk);
        $display("FAIL timed out: %0d row-sum updates seen, 2 expected", sum_loads);
        $fatal(1);
      end
    join_any
    disable fork;
    repeat (4) @(posedge clk);

    measure(0, "norm_sum_tile_read_to_row_sum_cycles");
    measure(1, "softmax_scratch_read_to_row_sum_cycles");
    if (sum_loads > 2) begin
      $display("FAIL %0d row-sum updates, 2 expected", sum_loads);
      misses++;
    end
    if (misses == 0)
      $display("PASS latency");
    else
      $fatal(1, "%0d misses", misses);
    $finish;
  end

  // the row sum of pass 1 of the NORM_SUM is 64 x (0 + 1 + ... + 7)
  initial begin
    wait (sum_loads >= 1);
    @(negedge clk);
    if (dut.u_row_accum.row_sum !== NORM_SUM_EXPECTED) begin
      $display("FAIL NORM_SUM row sum %h, expected %h", dut.u_row_accum.row_sum, NORM_SUM_EXPECTED);
      misses++;
    end
  end

endmodule
