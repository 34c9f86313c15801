module vpu_requant (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [18:0] y,
  input  logic [15:0] scale,
  input  logic        fmt,
  input  logic [15:0] y_fmt,
  output logic        out_valid,
  output logic [7:0]  q,
  output logic [15:0] y_fmt_d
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

  // stage 1: exact product of the significands
  logic [7:0]  y_exponent;
  logic [10:0] y_significand;
  logic [7:0]  scale_exponent;
  logic [7:0]  scale_significand;

  always_comb begin
    if (y[17:10] == 8'hFF) begin
      y_exponent = 8'd254;
      y_significand = 11'h7FF;
    end else begin
      y_exponent = y[17:10];
      y_significand = {1'b1, y[9:0]};
    end
  end

  always_comb begin
    if (scale[14:7] == 8'hFF) begin
      scale_exponent = 8'd254;
      scale_significand = 8'hFF;
    end else begin
      scale_exponent = scale[14:7];
      scale_significand = {1'b1, scale[6:0]};
    end
  end

  logic [18:0] s1_product;
  logic [8:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_zero;
  logic [15:0] s1_y_fmt;

  always_ff @(posedge gclk[0]) begin
    s1_product <= y_significand * scale_significand;
    s1_exponent <= {1'b0, y_exponent} + {1'b0, scale_exponent};
    s1_sign <= y[18] ^ scale[15];
    s1_zero <= (y_exponent == 8'd0) || (scale_exponent == 8'd0);
    s1_y_fmt <= y_fmt;
  end

  // stage 2: the product is s1_product 2^(s1_exponent - 271)
  logic        out_of_range;
  logic [8:0]  shift;
  logic [39:0] shifted;
  logic        up;
  logic [8:0]  magnitude;
  logic [7:0]  result;

  // at 2^8 or more the result saturates, below 2^-2 it is 0
  assign out_of_range = (s1_exponent >= 9'd261);
  assign shift = (s1_exponent <= 9'd250) ? 9'd21 : ((s1_exponent >= 9'd260) ? 9'd11 : 9'd271 - s1_exponent);
  assign shifted = {s1_product, 21'd0} >> shift[4:0];
  assign up = shifted[20] & (shifted[21] | (|shifted[19:0]));
  assign magnitude = shifted[29:21] + {8'd0, up};

  always_comb begin
    if (s1_zero) begin
      result = 8'd0;
    end else if (out_of_range) begin
      result = s1_sign ? 8'h80 : 8'h7F;
    end else if (s1_sign) begin
      result = (magnitude >= 9'd128) ? 8'h80 : 8'(9'd0 - magnitude);
    end else begin
      result = (magnitude >= 9'd127) ? 8'h7F : magnitude[7:0];
    end
  end

  always_ff @(posedge gclk[1]) begin
    q <= result;
    y_fmt_d <= s1_y_fmt;
  end

endmodule
