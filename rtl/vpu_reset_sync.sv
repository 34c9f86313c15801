module vpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic pin_rst_n;
  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;
  logic after_test;

  // test mode holds the pin inactive
  assign pin_rst_n = rst_n | test_mode;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // after test mode the reset stays asserted until the pin's reset has
  // reached stage3, so that the logic does not run from the state that the
  // scan chains left. test_mode sets after_test at once; through stage4 it
  // asserts the reset on the first clock edge in test mode, where the bypass
  // below still holds the output low, so the output rises as test_mode
  // falls. Any reset at the pin clears after_test
  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      after_test <= 1'b1;
    end else if (stage3) begin
      after_test <= 1'b0;
    end
  end

  // two plain flops, so that assertion also reaches the logic on a clock edge.
  // the asynchronous edge of the pin would otherwise drop the port handshakes
  // inside the neighbour's setup window
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3 | after_test;
  end

  // bypass in test mode
  assign rst = stage4 & ~test_mode;

endmodule
