`timescale 1ns / 1ps

module tb_vpu_row_accum;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic        first;
  logic        last;
  logic [1:0]  mode;
  logic        bcast_recip_max;
  logic [31:0] sum_in;
  logic [18:0] max_in;
  logic [31:0] row_sum;
  logic        row_sum_valid;
  logic [18:0] row_max;
  logic        row_max_valid;
  logic [18:0] bcast;
  logic        bcast_valid;

  vpu_row_accum dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .first(first),
    .last(last),
    .mode(mode),
    .bcast_recip_max(bcast_recip_max),
    .sum_in(sum_in),
    .max_in(max_in),
    .row_sum(row_sum),
    .row_sum_valid(row_sum_valid),
    .row_max(row_max),
    .row_max_valid(row_max_valid),
    .bcast(bcast),
    .bcast_valid(bcast_valid)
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
  logic        e_sum_valid;
  logic [31:0] e_sum;
  logic        e_max_valid;
  logic [18:0] e_max;
  logic        e_bcast_valid;
  logic [18:0] e_bcast;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases");
    end
    stim_file = $fopen({cases, "/vpu_row_accum.stim"}, "r");
    expect_file = $fopen({cases, "/vpu_row_accum.expect"}, "r");
    if (stim_file == 0 || expect_file == 0) begin
      $fatal(1, "vector files missing in %s", cases);
    end
    void'($fgets(header, stim_file));
    void'($fgets(header, expect_file));
    forever begin
      @(negedge clk);
      fields = $fscanf(stim_file, "%h %h %h %h %h %h %h %h\n", rst, in_valid, first, last, mode, bcast_recip_max, sum_in, max_in);
      if (fields != 8) begin
        break;
      end
      @(posedge clk);
      #1;
      fields = $fscanf(expect_file, "%h %h %h %h %h %h\n", e_sum_valid, e_sum, e_max_valid, e_max, e_bcast_valid, e_bcast);
      if (fields != 6) begin
        $display("MISS cycle %0d: expect file short", cycle);
        misses++;
        break;
      end
      if (row_sum_valid !== e_sum_valid || row_max_valid !== e_max_valid || bcast_valid !== e_bcast_valid) begin
        misses++;
        if (misses <= 20) $display("MISS cycle %0d: valids %b%b%b, expected %b%b%b", cycle, row_sum_valid, row_max_valid, bcast_valid, e_sum_valid, e_max_valid, e_bcast_valid);
      end else begin
        if (e_sum_valid) begin
          checks++;
          if (row_sum !== e_sum) begin
            misses++;
            if (misses <= 20) $display("MISS cycle %0d: row_sum %08h, expected %08h", cycle, row_sum, e_sum);
          end
        end
        if (e_max_valid) begin
          checks++;
          if (row_max !== e_max) begin
            misses++;
            if (misses <= 20) $display("MISS cycle %0d: row_max %05h, expected %05h", cycle, row_max, e_max);
          end
        end
        if (e_bcast_valid) begin
          checks++;
          if (bcast !== e_bcast) begin
            misses++;
            if (misses <= 20) $display("MISS cycle %0d: bcast %05h, expected %05h", cycle, bcast, e_bcast);
          end
        end
      end
      cycle++;
    end
    $display("RESULT vpu_row_accum cycles %0d checks %0d misses %0d", cycle, checks, misses);
    if (misses != 0 || checks == 0) begin
      $fatal(1, "vpu_row_accum failed");
    end
    $finish;
  end

endmodule
