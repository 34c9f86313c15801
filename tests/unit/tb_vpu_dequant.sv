`timescale 1ns / 1ps

module tb_vpu_dequant;

  import vpu_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst;
  logic                   in_valid;
  logic                   src_tile;
  logic                   qfmt;
  logic                   fmt;
  logic [15:0]            scale;
  logic [7:0]             zero_point;
  logic [LANES-1:0][15:0] x_raw;
  logic [LANES-1:0][15:0] b_raw;
  logic                   out_valid;
  logic [LANES-1:0][18:0] x;
  logic [LANES-1:0][18:0] b;

  vpu_dequant dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .src_tile(src_tile),
    .qfmt(qfmt),
    .fmt(fmt),
    .scale(scale),
    .zero_point(zero_point),
    .x_raw(x_raw),
    .b_raw(b_raw),
    .out_valid(out_valid),
    .x(x),
    .b(b)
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
  logic                   e_valid;
  logic [LANES-1:0][18:0] e_x;
  logic [LANES-1:0][18:0] e_b;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases");
    end
    stim_file = $fopen({cases, "/vpu_dequant.stim"}, "r");
    expect_file = $fopen({cases, "/vpu_dequant.expect"}, "r");
    if (stim_file == 0 || expect_file == 0) begin
      $fatal(1, "vector files missing in %s", cases);
    end
    void'($fgets(header, stim_file));
    void'($fgets(header, expect_file));
    forever begin
      @(negedge clk);
      fields = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h\n", rst, in_valid, src_tile, qfmt, fmt, scale, zero_point, x_raw, b_raw);
      if (fields != 9) begin
        break;
      end
      @(posedge clk);
      #1;
      fields = $fscanf(expect_file, "%h %h %h\n", e_valid, e_x, e_b);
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
        if (x !== e_x || b !== e_b) begin
          misses++;
          if (misses <= 20) $display("MISS cycle %0d: x %h b %h, expected %h %h", cycle, x, b, e_x, e_b);
        end
      end
      cycle++;
    end
    $display("RESULT vpu_dequant cycles %0d checks %0d misses %0d", cycle, checks, misses);
    if (misses != 0 || checks == 0) begin
      $fatal(1, "vpu_dequant failed");
    end
    $finish;
  end

endmodule
