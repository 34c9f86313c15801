module vpu_exp_scale (
  input  logic [18:0] x,
  output logic [26:0] fixed,
  output logic        one,
  output logic        overflow,
  output logic        underflow
);

  // log2(e) with 20 fraction bits
  localparam logic [20:0] LOG2E = 21'd1512775;

  logic [7:0]  x_exponent;
  logic [10:0] x_significand;
  logic        out_of_range;
  logic [31:0] product;
  logic [7:0]  shift;
  logic [31:0] shifted;
  logic [26:0] magnitude;

  always_comb begin
    if (x[17:10] == 8'hFF) begin
      x_exponent = 8'd254;
      x_significand = 11'h7FF;
    end else begin
      x_exponent = x[17:10];
      x_significand = {1'b1, x[9:0]};
    end
  end

  assign one = (x_exponent == 8'd0);
  assign out_of_range = (x_exponent >= 8'd134);
  assign overflow = out_of_range & ~x[18];
  assign underflow = out_of_range & x[18];

  // |x| log2 e with 18 fraction bits, truncated
  assign product = x_significand * LOG2E;
  assign shift = 8'd139 - x_exponent;
  assign shifted = (shift > 8'd31) ? 32'd0 : (product >> shift[4:0]);
  assign magnitude = {1'b0, shifted[25:0]};
  assign fixed = x[18] ? (27'd0 - magnitude) : magnitude;

endmodule
