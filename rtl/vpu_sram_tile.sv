module vpu_sram_tile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // no access while the chains shift, so random scan data never writes the array
  logic enable;
  assign enable = ce & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
