module vpu_sram_wide (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // no access while the chains shift, so random scan data never writes the array
  logic enable;
  assign enable = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
