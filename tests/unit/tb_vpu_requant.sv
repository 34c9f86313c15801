`timescale 1ns / 1ps

module tb_vpu_requant;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [18:0] y;
  logic [15:0] scale;
  logic        fmt;
  logic [15:0] y_fmt;
  logic        out_valid;
  logic [7:0]  q;
  logic [15:0] y_fmt_d;

  vpu_requant dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .y(y),
    .scale(scale),
    .fmt(fmt),
    .y_fmt(y_fmt),
    .out_valid(out_valid),
    .q(q),
    .y_fmt_d(y_fmt_d)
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
  logic [7:0]  e_q;
  logic [15:0] e_y_fmt;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases");
    end
    stim_file = $fopen({cases, "/vpu_requant.stim"}, "r");
    expect_file = $fopen({cases, "/vpu_requant.expect"}, "r");
    if (stim_file == 0 || expect_file == 0) begin
      $fatal(1, "vector files missing in %s", cases);
    end
    void'($fgets(header, stim_file));
    void'($fgets(header, expect_file));
    forever begin
      @(negedge clk);
      fields = $fscanf(stim_file, "%h %h %h %h %h %h\n", rst, in_valid, y, scale, fmt, y_fmt);
      if (fields != 6) begin
        break;
      end
      @(posedge clk);
      #1;
      fields = $fscanf(expect_file, "%h %h %h\n", e_valid, e_q, e_y_fmt);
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
        if (q !== e_q || y_fmt_d !== e_y_fmt) begin
          misses++;
          if (misses <= 20) $display("MISS cycle %0d: q %02h y_fmt_d %04h, expected %02h %04h", cycle, q, y_fmt_d, e_q, e_y_fmt);
        end
      end
      cycle++;
    end
    $display("RESULT vpu_requant cycles %0d checks %0d misses %0d", cycle, checks, misses);
    if (misses != 0 || checks == 0) begin
      $fatal(1, "vpu_requant failed");
    end
    $finish;
  end

endmodule
