module vpu_f19_round (
  input  logic        sign,
  input  logic [9:0]  exponent,
  input  logic [16:0] significand,
  input  logic        sticky,
  input  logic        zero,
  input  logic        saturate,
  input  logic        fmt,
  output logic [18:0] f19,
  output logic [15:0] fmt_value
);

  logic              up_11;
  logic [11:0]       rounded_11;
  logic signed [9:0] exponent_11;
  logic              up_8;
  logic [8:0]        rounded_8;
  logic signed [9:0] exponent_8;
  logic [7:0]        fp16_exponent;

  // eleven significant bits, for F19 and FP16
  assign up_11 = significand[5] & (significand[6] | (|significand[4:0]) | sticky);
  assign rounded_11 = {1'b0, significand[16:6]} + {11'd0, up_11};
  assign exponent_11 = exponent + {9'd0, rounded_11[11]};

  // eight significant bits, for BF16
  assign up_8 = significand[8] & (significand[9] | (|significand[7:0]) | sticky);
  assign rounded_8 = {1'b0, significand[16:9]} + {8'd0, up_8};
  assign exponent_8 = exponent + {9'd0, rounded_8[8]};

  assign fp16_exponent = exponent_11[7:0] - 8'd112;

  always_comb begin
    if (zero || exponent_11 <= 10'sd0) begin
      f19 = 19'd0;
    end else if (saturate || exponent_11 >= 10'sd255) begin
      f19 = {sign, 8'd254, 10'h3FF};
    end else begin
      f19 = {sign, exponent_11[7:0], rounded_11[9:0]};
    end
  end

  always_comb begin
    if (fmt == 1'b0) begin
      if (zero || exponent_8 <= 10'sd0) begin
        fmt_value = 16'd0;
      end else if (saturate || exponent_8 >= 10'sd255) begin
        fmt_value = {sign, 15'h7F7F};
      end else begin
        fmt_value = {sign, exponent_8[7:0], rounded_8[6:0]};
      end
    end else begin
      if (zero || exponent_11 <= 10'sd112) begin
        fmt_value = 16'd0;
      end else if (saturate || exponent_11 >= 10'sd143) begin
        fmt_value = {sign, 15'h7BFF};
      end else begin
        fmt_value = {sign, fp16_exponent[4:0], rounded_11[9:0]};
      end
    end
  end

endmodule
