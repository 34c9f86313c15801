module vpu_fmt_to_f19 (
  input  logic        fmt,
  input  logic [15:0] value,
  output logic [18:0] f19
);

  logic [7:0] bf16_exponent;
  logic [4:0] fp16_exponent;

  assign bf16_exponent = value[14:7];
  assign fp16_exponent = value[14:10];

  // zero fields flush to +0, all-ones fields read as the largest finite value
  always_comb begin
    if (fmt == 1'b0) begin
      if (bf16_exponent == 8'd0) begin
        f19 = 19'd0;
      end else if (bf16_exponent == 8'hFF) begin
        f19 = {value[15], 8'd254, 7'h7F, 3'd0};
      end else begin
        f19 = {value[15], bf16_exponent, value[6:0], 3'd0};
      end
    end else begin
      if (fp16_exponent == 5'd0) begin
        f19 = 19'd0;
      end else if (fp16_exponent == 5'h1F) begin
        f19 = {value[15], 8'd142, 10'h3FF};
      end else begin
        f19 = {value[15], {3'd0, fp16_exponent} + 8'd112, value[9:0]};
      end
    end
  end

endmodule
