module vpu_lane
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  func,
  input  logic        fmt,
  input  logic        b_sel,
  input  logic [18:0] x,
  input  logic [18:0] b,
  input  logic [18:0] bcast,
  output logic        out_valid,
  output logic [18:0] y,
  output logic [15:0] y_fmt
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

  // stage 1: decode, align the addend, multiply

  logic [18:0] operand;
  logic [7:0]  x_exponent;
  logic [10:0] x_significand;
  logic        x_sign;
  logic [7:0]  o_exponent;
  logic [10:0] o_significand;
  logic        o_sign;
  logic        x_larger;
  logic        x_wins;
  logic        two_operands;
  logic        first_sign;
  logic [7:0]  first_exponent;
  logic [10:0] first_significand;
  logic        second_sign;
  logic [7:0]  second_exponent;
  logic [10:0] second_significand;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [10:0] big_significand;
  logic        small_sign;
  logic [7:0]  small_exponent;
  logic [10:0] small_significand;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [33:0] aligned;
  logic [21:0] product;
  logic [9:0]  product_exponent;

  // local copy of the broadcast, so the long wire from the accumulator ends
  // at a register in every lane. The broadcast is updated at least four
  // cycles before the first element of the pass that reads it arrives here
  logic [18:0] bcast_local;

  always_ff @(posedge clk) begin
    bcast_local <= bcast;
  end

  assign operand = b_sel ? bcast_local : b;

  always_comb begin
    if (x[17:10] == 8'd0) begin
      x_exponent = 8'd0;
      x_significand = 11'd0;
    end else if (x[17:10] == 8'hFF) begin
      x_exponent = 8'd254;
      x_significand = 11'h7FF;
    end else begin
      x_exponent = x[17:10];
      x_significand = {1'b1, x[9:0]};
    end
  end

  always_comb begin
    if (operand[17:10] == 8'd0) begin
      o_exponent = 8'd0;
      o_significand = 11'd0;
    end else if (operand[17:10] == 8'hFF) begin
      o_exponent = 8'd254;
      o_significand = 11'h7FF;
    end else begin
      o_exponent = operand[17:10];
      o_significand = {1'b1, operand[9:0]};
    end
  end

  assign x_sign = x[18] & (x_exponent != 8'd0);
  assign o_sign = operand[18] & (o_exponent != 8'd0);
  assign x_larger = {x_exponent, x_significand[9:0]} >= {o_exponent, o_significand[9:0]};

  // maximum by value
  always_comb begin
    if (x_sign != o_sign) begin
      x_wins = o_sign;
    end else begin
      x_wins = x_larger ^ x_sign;
    end
  end

  // add and subtract take the operand; every other function adds zero to one value
  assign two_operands = (func == LANE_ADD) || (func == LANE_SUBEXP);

  always_comb begin
    if (func == LANE_MAX && !x_wins) begin
      first_sign = o_sign;
      first_exponent = o_exponent;
      first_significand = o_significand;
    end else begin
      first_sign = x_sign;
      first_exponent = x_exponent;
      first_significand = x_significand;
    end
  end

  always_comb begin
    if (two_operands) begin
      second_sign = o_sign ^ (func == LANE_SUBEXP);
      second_exponent = o_exponent;
      second_significand = o_significand;
    end else begin
      second_sign = 1'b0;
      second_exponent = 8'd0;
      second_significand = 11'd0;
    end
  end

  always_comb begin
    if (x_larger || !two_operands) begin
      big_sign = first_sign;
      big_exponent = first_exponent;
      big_significand = first_significand;
      small_sign = second_sign;
      small_exponent = second_exponent;
      small_significand = second_significand;
    end else begin
      big_sign = second_sign;
      big_exponent = second_exponent;
      big_significand = second_significand;
      small_sign = first_sign;
      small_exponent = first_exponent;
      small_significand = first_significand;
    end
  end

  // six bits below the significand, then a sticky bit
  assign distance = big_exponent - small_exponent;
  assign shift = (distance > 8'd17) ? 5'd17 : distance[4:0];
  assign aligned = {small_significand, 23'd0} >> shift;

  assign product = x_significand * o_significand;
  assign product_exponent = {2'd0, x_exponent} + {2'd0, o_exponent} - 10'd127;

  logic [2:0]  s1_func;
  logic        s1_fmt;
  logic [21:0] s1_wide;
  logic [17:0] s1_addend;
  logic [9:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_subtract;

  always_ff @(posedge gclk[0]) begin
    s1_func <= func;
    s1_fmt <= fmt;
    if (func == LANE_MUL) begin
      s1_wide <= product;
      s1_addend <= 18'd0;
      s1_exponent <= product_exponent;
      s1_sign <= x_sign ^ o_sign;
      s1_subtract <= 1'b0;
    end else begin
      s1_wide <= {11'd0, big_significand};
      s1_addend <= {aligned[33:17], |aligned[16:0]};
      s1_exponent <= {2'd0, big_exponent};
      s1_sign <= big_sign;
      s1_subtract <= big_sign ^ small_sign;
    end
  end

  // stage 2: add or normalize the product

  logic [18:0] augend;
  logic [18:0] total;
  logic [4:0]  leading;
  logic [18:0] normalized;
  logic        n2_sign;
  logic [9:0]  n2_exponent;
  logic [16:0] n2_significand;
  logic        n2_sticky;
  logic        n2_zero;

  assign augend = {1'b0, s1_wide[10:0], 7'd0};
  assign total = s1_subtract ? (augend - {1'b0, s1_addend}) : (augend + {1'b0, s1_addend});

  always_comb begin
    leading = 5'd18;
    for (int i = 0; i < 19; i++) begin
      if (total[i]) begin
        leading = 5'(18 - i);
      end
    end
  end

  assign normalized = total << leading;

  always_comb begin
    n2_sign = s1_sign;
    if (s1_func == LANE_MUL) begin
      n2_zero = ~s1_wide[21] & ~s1_wide[20];
      if (s1_wide[21]) begin
        n2_exponent = s1_exponent + 10'd1;
        n2_significand = s1_wide[21:5];
        n2_sticky = |s1_wide[4:0];
      end else begin
        n2_exponent = s1_exponent;
        n2_significand = s1_wide[20:4];
        n2_sticky = |s1_wide[3:0];
      end
    end else begin
      n2_zero = (total == 19'd0);
      n2_exponent = s1_exponent + 10'd1 - {5'd0, leading};
      n2_significand = normalized[18:2];
      n2_sticky = |normalized[1:0];
    end
  end

  logic [2:0]  s2_func;
  logic        s2_fmt;
  logic        s2_sign;
  logic [9:0]  s2_exponent;
  logic [16:0] s2_significand;
  logic        s2_sticky;
  logic        s2_zero;

  always_ff @(posedge gclk[1]) begin
    s2_func <= s1_func;
    s2_fmt <= s1_fmt;
    s2_sign <= n2_sign;
    s2_exponent <= n2_exponent;
    s2_significand <= n2_significand;
    s2_sticky <= n2_sticky;
    s2_zero <= n2_zero;
  end

  // stage 3: round to F19 ahead of the exponent and reciprocal

  logic [18:0] source;
  logic        approximate;

  vpu_f19_round u_round_source (
    .sign(s2_sign),
    .exponent(s2_exponent),
    .significand(s2_significand),
    .sticky(s2_sticky),
    .zero(s2_zero),
    .saturate(1'b0),
    .fmt(1'b0),
    .f19(source),
    .fmt_value()
  );

  assign approximate = (s2_func == LANE_EXP) || (s2_func == LANE_RECIP) || (s2_func == LANE_SUBEXP);

  logic [2:0]  s3_func;
  logic        s3_fmt;
  logic        s3_sign;
  logic [9:0]  s3_exponent;
  logic [16:0] s3_significand;
  logic        s3_sticky;
  logic        s3_zero;

  // the F19 source is held in the value fields
  always_ff @(posedge gclk[2]) begin
    s3_func <= s2_func;
    s3_fmt <= s2_fmt;
    if (approximate) begin
      s3_sign <= source[18];
      s3_exponent <= {2'd0, source[17:10]};
      s3_significand <= {1'b1, source[9:0], 6'd0};
      s3_sticky <= 1'b0;
      s3_zero <= (source[17:10] == 8'd0);
    end else begin
      s3_sign <= s2_sign;
      s3_exponent <= s2_exponent;
      s3_significand <= s2_significand;
      s3_sticky <= s2_sticky;
      s3_zero <= s2_zero;
    end
  end

  // stage 4: exponent scaling, or the reciprocal table

  logic [18:0] s3_source;
  logic [26:0] fixed;
  logic        exp_one;
  logic        exp_overflow;
  logic        exp_underflow;
  logic        recip_sign;
  logic [9:0]  recip_exponent;
  logic [16:0] recip_significand;
  logic        recip_saturate;
  logic        s3_exp;

  assign s3_source = s3_zero ? 19'd0 : {s3_sign, s3_exponent[7:0], s3_significand[15:6]};
  assign s3_exp = (s3_func == LANE_EXP) || (s3_func == LANE_SUBEXP);

  vpu_exp_scale u_exp_scale (
    .x(s3_source),
    .fixed(fixed),
    .one(exp_one),
    .overflow(exp_overflow),
    .underflow(exp_underflow)
  );

  vpu_f19_recip u_recip (
    .x(s3_source),
    .sign(recip_sign),
    .exponent(recip_exponent),
    .significand(recip_significand),
    .saturate(recip_saturate)
  );

  logic        s4_exp;
  logic        s4_fmt;
  logic        s4_sign;
  logic [26:0] s4_work;
  logic        s4_sticky;
  logic        s4_zero;
  logic        s4_saturate;
  logic        s4_one;

  // s4_work holds the fixed-point exponent, or {exponent, significand}
  always_ff @(posedge gclk[3]) begin
    s4_exp <= s3_exp;
    s4_fmt <= s3_fmt;
    if (s3_exp) begin
      s4_sign <= 1'b0;
      s4_work <= fixed;
      s4_sticky <= 1'b0;
      s4_zero <= exp_underflow;
      s4_saturate <= exp_overflow;
      s4_one <= exp_one;
    end else if (s3_func == LANE_RECIP) begin
      s4_sign <= recip_sign;
      s4_work <= {recip_exponent, recip_significand};
      s4_sticky <= 1'b0;
      s4_zero <= 1'b0;
      s4_saturate <= recip_saturate;
      s4_one <= 1'b0;
    end else begin
      s4_sign <= s3_sign;
      s4_work <= {s3_exponent, s3_significand};
      s4_sticky <= s3_sticky;
      s4_zero <= s3_zero;
      s4_saturate <= 1'b0;
      s4_one <= 1'b0;
    end
  end

  // stage 5: power of two by table and interpolation

  logic [9:0]  pow2_exponent;
  logic [16:0] pow2_significand;

  vpu_exp_pow2 u_exp_pow2 (
    .fixed(s4_work),
    .one(s4_one),
    .exponent(pow2_exponent),
    .significand(pow2_significand)
  );

  logic        s5_fmt;
  logic        s5_sign;
  logic [9:0]  s5_exponent;
  logic [16:0] s5_significand;
  logic        s5_sticky;
  logic        s5_zero;
  logic        s5_saturate;

  always_ff @(posedge gclk[4]) begin
    s5_fmt <= s4_fmt;
    s5_sign <= s4_sign;
    s5_sticky <= s4_sticky;
    s5_zero <= s4_zero;
    s5_saturate <= s4_saturate;
    if (s4_exp) begin
      s5_exponent <= pow2_exponent;
      s5_significand <= pow2_significand;
    end else begin
      s5_exponent <= s4_work[26:17];
      s5_significand <= s4_work[16:0];
    end
  end

  // stage 6: round to F19 and to fmt

  logic [18:0] rounded_f19;
  logic [15:0] rounded_fmt;

  vpu_f19_round u_round_result (
    .sign(s5_sign),
    .exponent(s5_exponent),
    .significand(s5_significand),
    .sticky(s5_sticky),
    .zero(s5_zero),
    .saturate(s5_saturate),
    .fmt(s5_fmt),
    .f19(rounded_f19),
    .fmt_value(rounded_fmt)
  );

  always_ff @(posedge gclk[5]) begin
    y <= rounded_f19;
    y_fmt <= rounded_fmt;
  end

endmodule
