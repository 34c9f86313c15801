module vpu_dequant
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   src_tile,
  input  logic                   qfmt,
  input  logic                   fmt,
  input  logic [15:0]            scale,
  input  logic [7:0]             zero_point,
  input  logic [LANES-1:0][15:0] x_raw,
  input  logic [LANES-1:0][15:0] b_raw,
  output logic                   out_valid,
  output logic [LANES-1:0][18:0] x,
  output logic [LANES-1:0][18:0] b
);

  logic [1:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 2'd0;
    end else begin
      valid <= {valid[0], in_valid};
    end
  end

  assign out_valid = valid[1];

  logic [1:0] gclk;

  vpu_clock_gate u_gate_1 (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(gclk[0])
  );

  vpu_clock_gate u_gate_2 (
    .clk(clk),
    .en(valid[0]),
    .test_en(scan_en),
    .gclk(gclk[1])
  );

  // scale, with zero and all-ones exponents
  logic [7:0] scale_exponent;
  logic [7:0] scale_significand;

  always_comb begin
    if (scale[14:7] == 8'd0) begin
      scale_exponent = 8'd0;
      scale_significand = 8'd0;
    end else if (scale[14:7] == 8'hFF) begin
      scale_exponent = 8'd254;
      scale_significand = 8'hFF;
    end else begin
      scale_exponent = scale[14:7];
      scale_significand = {1'b1, scale[6:0]};
    end
  end

  // stage 1: (q - zp) times the scale significand, exact
  logic                   s1_src_tile;
  logic                   s1_fmt;
  logic [7:0]             s1_scale_exponent;
  logic [LANES-1:0][16:0] s1_x;
  logic [LANES-1:0][15:0] s1_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage_1
    logic [8:0]  difference;
    logic [7:0]  magnitude;
    logic [15:0] product;

    assign difference = {x_raw[lane][7], x_raw[lane][7:0]} - {zero_point[7], zero_point};
    assign magnitude = difference[8] ? 8'(9'd0 - difference) : difference[7:0];
    assign product = magnitude * scale_significand;

    always_ff @(posedge gclk[0]) begin
      s1_x[lane] <= src_tile ? {difference[8] ^ scale[15], product} : {1'b0, x_raw[lane]};
      s1_b[lane] <= b_raw[lane];
    end
  end

  always_ff @(posedge gclk[0]) begin
    s1_src_tile <= src_tile;
    s1_fmt <= fmt;
    s1_scale_exponent <= scale_exponent;
  end

  // stage 2: normalize, round to fmt, widen to F19
  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage_2
    logic [3:0]  leading;
    logic [15:0] normalized;
    logic [15:0] rounded;
    logic [18:0] tile_f19;
    logic [18:0] scratch_f19;
    logic [18:0] operand_f19;

    always_comb begin
      leading = 4'd15;
      for (int i = 0; i < 16; i++) begin
        if (s1_x[lane][i]) begin
          leading = 4'(15 - i);
        end
      end
    end

    assign normalized = s1_x[lane][15:0] << leading;

    vpu_f19_round u_round (
      .sign(s1_x[lane][16]),
      .exponent({2'd0, s1_scale_exponent} + 10'd8 - {6'd0, leading}),
      .significand({normalized, 1'b0}),
      .sticky(1'b0),
      .zero(s1_x[lane][15:0] == 16'd0),
      .saturate(1'b0),
      .fmt(s1_fmt),
      .f19(),
      .fmt_value(rounded)
    );

    vpu_fmt_to_f19 u_widen_tile (
      .fmt(s1_fmt),
      .value(rounded),
      .f19(tile_f19)
    );

    vpu_fmt_to_f19 u_widen_scratch (
      .fmt(s1_fmt),
      .value(s1_x[lane][15:0]),
      .f19(scratch_f19)
    );

    vpu_fmt_to_f19 u_widen_operand (
      .fmt(s1_fmt),
      .value(s1_b[lane]),
      .f19(operand_f19)
    );

    always_ff @(posedge gclk[1]) begin
      x[lane] <= s1_src_tile ? tile_f19 : scratch_f19;
      b[lane] <= operand_f19;
    end
  end

endmodule
