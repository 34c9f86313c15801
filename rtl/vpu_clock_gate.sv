module vpu_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // kit cell kept by name, so that the gate is never rebuilt from plain logic
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gclk),
    .ENA(en),
    .SE(test_en),
    .CLK(clk)
  );

endmodule
