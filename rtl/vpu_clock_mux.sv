module vpu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // kit cells kept by name, so the constraints can find both clock pins and the output
  // the select only changes while both clocks are stopped low, so no glitch guard is needed
  INVx2_ASAP7_75t_R u_sel_inv (
    .Y(sel_n),
    .A(sel)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y(clk_out),
    .A1(clk0),
    .A2(sel_n),
    .B1(clk1),
    .B2(sel)
  );

endmodule
