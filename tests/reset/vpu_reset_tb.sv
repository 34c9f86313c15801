`timescale 1ns/1ps

module vpu_reset_tb;

  localparam int RESET_RING_CYCLES = 8;
  localparam int AFTER_RING_CYCLES = 16;

  // a reset reaches the logic within four cycles of its clock
  localparam int SETTLE_RING_CYCLES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic op_ready;
  logic tile_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [15:0] scan_out;
  logic scan_phase;

  vpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .op_valid(1'b0),
    .op_ready(op_ready),
    .op_data(64'd0),
    .tile_valid(1'b0),
    .tile_ready(tile_ready),
    .tile_data(128'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_phase(scan_phase),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  always #0.625 clk = ~clk;

  initial begin
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic check_outputs(string clock_name);
    logic [27:0] controls;
    controls = {op_ready, tile_ready, res_valid, ring_out_frame, ring_out_data, scan_phase, scan_out};
    samples++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 20)
        $display("MISS at %0.3f ns (%s): op_ready %b tile_ready %b res_valid %b ring_out_frame %b ring_out_data %b scan_phase %b scan_out %b",
                 $realtime, clock_name, op_ready, tile_ready, res_valid, ring_out_frame, ring_out_data,
                 scan_phase, scan_out);
    end
  endtask

  // outputs are sampled just before each rising edge
  always @(negedge clk) begin
    if (checking) begin
      #0.5;
      check_outputs("clk");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      #4.9;
      check_outputs("ring_clk");
    end
  end

  initial begin
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES - SETTLE_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (AFTER_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b0;
    #1;
    $display("FIGURE reset_samples %0d", samples);
    $display("FIGURE reset_unknown_samples %0d", unknown);
    if (samples == 0 || unknown != 0) begin
      $error("control outputs unknown in %0d of %0d samples", unknown, samples);
      $display("FAIL reset");
    end else begin
      $display("PASS reset");
    end
    $finish;
  end

endmodule
