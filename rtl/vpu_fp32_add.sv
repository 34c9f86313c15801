module vpu_fp32_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic [7:0]  a_exponent;
  logic [23:0] a_significand;
  logic [7:0]  b_exponent;
  logic [23:0] b_significand;
  logic        a_larger;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand;
  logic        small_sign;
  logic [7:0]  small_exponent;
  logic [23:0] small_significand;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [51:0] aligned;
  logic [26:0] addend;
  logic [26:0] augend;
  logic [27:0] total;

  logic        gclk;
  logic [27:0] stage_total;
  logic [7:0]  stage_exponent;
  logic        stage_sign;

  logic [4:0]        leading;
  logic [27:0]       normalized;
  logic              up;
  logic [24:0]       rounded;
  logic signed [9:0] result_exponent;

  // operands, zero and all-ones exponents first
  always_comb begin
    if (a[30:23] == 8'd0) begin
      a_exponent = 8'd0;
      a_significand = 24'd0;
    end else if (a[30:23] == 8'hFF) begin
      a_exponent = 8'd254;
      a_significand = 24'hFFFFFF;
    end else begin
      a_exponent = a[30:23];
      a_significand = {1'b1, a[22:0]};
    end
  end

  always_comb begin
    if (b[30:23] == 8'd0) begin
      b_exponent = 8'd0;
      b_significand = 24'd0;
    end else if (b[30:23] == 8'hFF) begin
      b_exponent = 8'd254;
      b_significand = 24'hFFFFFF;
    end else begin
      b_exponent = b[30:23];
      b_significand = {1'b1, b[22:0]};
    end
  end

  // swap so that the larger magnitude comes first
  assign a_larger = {a_exponent, a_significand[22:0]} >= {b_exponent, b_significand[22:0]};

  always_comb begin
    if (a_larger) begin
      big_sign = a[31];
      big_exponent = a_exponent;
      big_significand = a_significand;
      small_sign = b[31];
      small_exponent = b_exponent;
      small_significand = b_significand;
    end else begin
      big_sign = b[31];
      big_exponent = b_exponent;
      big_significand = b_significand;
      small_sign = a[31];
      small_exponent = a_exponent;
      small_significand = a_significand;
    end
  end

  // align with two guard bits and a sticky bit
  assign distance = big_exponent - small_exponent;
  assign shift = (distance > 8'd26) ? 5'd26 : distance[4:0];
  assign aligned = {small_significand, 28'd0} >> shift;
  assign addend = {aligned[51:26], |aligned[25:0]};
  assign augend = {big_significand, 3'd0};
  assign total = (big_sign ^ small_sign) ? ({1'b0, augend} - {1'b0, addend}) : ({1'b0, augend} + {1'b0, addend});

  // stage register
  vpu_clock_gate u_gate (
    .clk(clk),
    .en(valid),
    .test_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    stage_total <= total;
    stage_exponent <= big_exponent;
    stage_sign <= big_sign;
  end

  // normalize and round to nearest even
  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 28; i++) begin
      if (stage_total[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  assign normalized = stage_total << leading;
  assign up = normalized[3] & (normalized[4] | (|normalized[2:0]));
  assign rounded = {1'b0, normalized[27:4]} + {24'd0, up};
  assign result_exponent = $signed({2'd0, stage_exponent}) + 10'sd1 - $signed({5'd0, leading}) + $signed({9'd0, rounded[24]});

  always_comb begin
    if (stage_total == 28'd0 || result_exponent <= 10'sd0) begin
      sum = 32'd0;
    end else if (result_exponent >= 10'sd255) begin
      sum = {stage_sign, 31'h7F7FFFFF};
    end else begin
      sum = {stage_sign, result_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
