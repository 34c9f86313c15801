module vpu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;

  // two kit flops with inverting outputs, so the pair passes d through uninverted
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .QN(stage1_n),
    .D(d),
    .CLK(clk)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .QN(q),
    .D(stage1_n),
    .CLK(clk)
  );

endmodule
