module vpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic pin_rst_n;
  logic stage1;
  logic stage2_n;
  logic stage3;
  logic stage4_n;

  // test mode holds the pin inactive
  assign pin_rst_n = rst_n | test_mode;

  // asynchronous assertion, synchronous release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN(stage1),
    .D(1'b1),
    .RESETN(pin_rst_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN(stage2_n),
    .D(stage1),
    .RESETN(1'b1),
    .SETN(pin_rst_n),
    .CLK(clk)
  );

  // two plain flops, so that assertion also reaches the logic on a clock edge.
  // the asynchronous edge of the pin would otherwise drop the port handshakes
  // inside the neighbour's setup window
  DFFHQNx1_ASAP7_75t_R u_stage3 (
    .QN(stage3),
    .D(stage2_n),
    .CLK(clk)
  );

  DFFHQNx1_ASAP7_75t_R u_stage4 (
    .QN(stage4_n),
    .D(stage3),
    .CLK(clk)
  );

  // bypass in test mode
  assign rst = ~stage4_n & ~test_mode;

endmodule
