module vpu_f19_max (
  input  logic [18:0] a,
  input  logic [18:0] b,
  output logic [18:0] larger
);

  logic b_larger;

  // operands are canonical: +0 is the only zero
  always_comb begin
    if (a[18] != b[18]) begin
      b_larger = a[18];
    end else if (a[18] == 1'b0) begin
      b_larger = b[17:0] > a[17:0];
    end else begin
      b_larger = b[17:0] < a[17:0];
    end
  end

  assign larger = b_larger ? b : a;

endmodule
