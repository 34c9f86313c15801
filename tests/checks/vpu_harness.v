// one copy of the hardened block, every port of it a port of the top
module vpu_harness (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          op_valid,
  output         op_ready,
  input  [63:0]  op_data,
  input          tile_valid,
  output         tile_ready,
  input  [127:0] tile_data,
  output         res_valid,
  input          res_ready,
  output [127:0] res_data,
  input  [7:0]   ring_in_data,
  input          ring_in_frame,
  output [7:0]   ring_out_data,
  output         ring_out_frame,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  output         scan_phase,
  input          scan_en,
  input          test_mode
);

  vpu u_vpu (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

endmodule
