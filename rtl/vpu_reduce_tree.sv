module vpu_reduce_tree
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   fmt,
  input  logic                   abs_max,
  input  logic [LANES-1:0][15:0] v,
  output logic                   out_valid,
  output logic [31:0]            sum,
  output logic [18:0]            max
);

  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  assign out_valid = valid[5];

  logic [5:0] gclk;

  vpu_clock_gate u_gate_1 (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(gclk[0])
  );

  for (genvar stage = 1; stage < 6; stage++) begin : g_gate
    vpu_clock_gate u_gate (
      .clk(clk),
      .en(valid[stage - 1]),
      .test_en(scan_en),
      .gclk(gclk[stage])
    );
  end

  // widen to F19 and FP32, padding to eight lanes with +0
  logic [7:0][18:0] element;
  logic [7:0][18:0] magnitude;
  logic [7:0][31:0] wide;

  for (genvar lane = 0; lane < 8; lane++) begin : g_widen
    if (lane < LANES) begin : g_lane
      vpu_fmt_to_f19 u_widen (
        .fmt(fmt),
        .value(v[lane]),
        .f19(element[lane])
      );
    end else begin : g_pad
      assign element[lane] = 19'd0;
    end
    assign magnitude[lane] = abs_max ? {1'b0, element[lane][17:0]} : element[lane];
    assign wide[lane] = {element[lane], 13'd0};
  end

  // sum, level 1 in cycles 1 and 2
  logic [3:0][31:0] level_1;
  logic [3:0][31:0] level_1_sum;

  for (genvar pair = 0; pair < 4; pair++) begin : g_level_1
    vpu_fp32_add u_add (
      .clk(clk),
      .scan_en(scan_en),
      .valid(in_valid),
      .a(wide[2 * pair]),
      .b(wide[2 * pair + 1]),
      .sum(level_1_sum[pair])
    );
  end

  always_ff @(posedge gclk[1]) begin
    level_1 <= level_1_sum;
  end

  // sum, level 2 in cycles 3 and 4
  logic [1:0][31:0] level_2;
  logic [1:0][31:0] level_2_sum;

  for (genvar pair = 0; pair < 2; pair++) begin : g_level_2
    vpu_fp32_add u_add (
      .clk(clk),
      .scan_en(scan_en),
      .valid(valid[1]),
      .a(level_1[2 * pair]),
      .b(level_1[2 * pair + 1]),
      .sum(level_2_sum[pair])
    );
  end

  always_ff @(posedge gclk[3]) begin
    level_2 <= level_2_sum;
  end

  // sum, level 3 in cycles 5 and 6
  logic [31:0] level_3_sum;

  vpu_fp32_add u_add_level_3 (
    .clk(clk),
    .scan_en(scan_en),
    .valid(valid[3]),
    .a(level_2[0]),
    .b(level_2[1]),
    .sum(level_3_sum)
  );

  always_ff @(posedge gclk[5]) begin
    sum <= level_3_sum;
  end

  // maximum, two levels in cycle 1 and the last in cycle 2
  logic [3:0][18:0] max_level_1;
  logic [1:0][18:0] max_level_2;
  logic [18:0]      max_level_3;

  for (genvar pair = 0; pair < 4; pair++) begin : g_max_level_1
    vpu_f19_max u_max (
      .a(magnitude[2 * pair]),
      .b(magnitude[2 * pair + 1]),
      .larger(max_level_1[pair])
    );
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_max_level_2
    vpu_f19_max u_max (
      .a(max_level_1[2 * pair]),
      .b(max_level_1[2 * pair + 1]),
      .larger(max_level_2[pair])
    );
  end

  logic [1:0][18:0] max_stage_1;

  always_ff @(posedge gclk[0]) begin
    max_stage_1 <= max_level_2;
  end

  vpu_f19_max u_max_level_3 (
    .a(max_stage_1[0]),
    .b(max_stage_1[1]),
    .larger(max_level_3)
  );

  logic [18:0] max_stage_2;
  logic [18:0] max_stage_3;
  logic [18:0] max_stage_4;
  logic [18:0] max_stage_5;

  always_ff @(posedge gclk[1]) begin
    max_stage_2 <= max_level_3;
  end

  always_ff @(posedge gclk[2]) begin
    max_stage_3 <= max_stage_2;
  end

  always_ff @(posedge gclk[3]) begin
    max_stage_4 <= max_stage_3;
  end

  always_ff @(posedge gclk[4]) begin
    max_stage_5 <= max_stage_4;
  end

  always_ff @(posedge gclk[5]) begin
    max <= max_stage_5;
  end

endmodule
