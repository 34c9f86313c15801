`timescale 1ns / 1ps

module tb_vpu_reduce_tree;

  import vpu_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst;
  logic                   in_valid;
  logic                   fmt;
  logic                   abs_max;
  logic [LANES-1:0][15:0] v;
  logic                   out_valid;
  logic [31:0]            sum;
  logic [18:0]            max;

  vpu_reduce_tree dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .fmt(fmt),
    .abs_max(abs_max),
    .v(v),
    .out_valid(out_valid),
    .sum(sum),
    .max(max)
  );

  always #5 clk = ~clk;

  string cases;
  int    stim_file;
  int    expect_file;
  int    fields;
  int    cycle = 0;
  int    checks = 0;
  int    misses = 0;
  string header;
  logic        e_valid;
  logic [31:0] e_sum;
  logic [18:0] e_max;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases");
    end
    stim_file = $fopen({cases, "/vpu_reduce_tree.stim"}, "r");
    expect_file = $fopen({cases, "/vpu_reduce_tree.expect"}, "r");
    if (stim_file == 0 || expect_file == 0) begin
      $fatal(1, "vector files missing in %s", cases);
    end
    void'($fgets(header, stim_file));
    void'($fgets(header, expect_file));
    forever begin
      @(negedge clk);
      fields = $fscanf(stim_file, "%h %h %h %h %h\n", rst, in_valid, fmt, abs_max, v);
      if (fields != 5) begin
        break;
      end
      @(posedge clk);
      #1;
      fields = $fscanf(expect_file, "%h %h %h\n", e_valid, e_sum, e_max);
      if (fields != 3) begin
        $display("MISS cycle %0d: expect file short", cycle);
        misses++;
        break;
      end
      if (out_valid !== e_valid) begin
        misses++;
        if (misses <= 20) $display("MISS cycle %0d: out_valid %b, expected %b", cycle, out_valid, e_valid);
      end else if (e_valid) begin
        checks++;
        if (sum !== e_sum || max !== e_max) begin
          misses++;
          if (misses <= 20) $display("MISS cycle %0d: sum %08h max %05h, expected %08h %05h", cycle, sum, max, e_sum, e_max);
        end
      end
      cycle++;
    end
    $display("RESULT vpu_reduce_tree cycles %0d checks %0d misses %0d", cycle, checks, misses);
    if (misses != 0 || checks == 0) begin
      $fatal(1, "vpu_reduce_tree failed");
    end
    $finish;
  end

endmodule
