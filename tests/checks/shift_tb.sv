`timescale 1ns/1ps

module shift_tb;

  localparam int MAX_SHIFTS = 4096;
  localparam real HALF_NS = 0.625;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic op_valid = 1'b0;
  logic [63:0] op_data = '0;
  logic tile_valid = 1'b0;
  logic [127:0] tile_data = '0;
  logic res_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [15:0] scan_in = '0;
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

  // stimulus and expected outputs, one 16-bit word per shift (bit k is chain k)
  localparam int STRIDE = MAX_SHIFTS + 1;
  logic [15:0] shift_in [2 * STRIDE];
  logic [15:0] expected [2 * STRIDE];
  logic [15:0] checked [2 * STRIDE];
  logic [127:0] capture_inputs [3];
  int shifts = 0;
  string stimulus;
  string activity;
  string dump_file = "";
  bit one_shift_clock = 1'b0;
  real window_start;
  logic [3:0] quarter_clocks;

  assign quarter_clocks = {dut.\u_clock_ctrl.u_quarter_mux_3.u_mux .Y, dut.\u_clock_ctrl.u_quarter_mux_2.u_mux .Y,
                           dut.\u_clock_ctrl.u_quarter_mux_1.u_mux .Y, dut.\u_clock_ctrl.u_quarter_mux_0.u_mux .Y};

  int misses = 0;
  longint bits_checked [2];
  longint bits_skipped [2];

  function automatic void miss(string message);
    misses++;
    if (misses <= 30)
      $display("MISS at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic tick();
    #(HALF_NS);
    clk = 1'b1;
    #(HALF_NS);
    clk = 1'b0;
  endtask

  function automatic logic [15:0] group_mask(int quarter);
    return 16'h000F << (4 * quarter);
  endfunction

  task automatic compare(int phase, int sample, int quarter);
    logic [15:0] mask;
    logic [15:0] wrong;
    mask = group_mask(quarter);
    bits_checked[phase] += $countones(checked[phase * STRIDE + sample] & mask);
    bits_skipped[phase] += $countones(~checked[phase * STRIDE + sample] & mask);
    wrong = (scan_out ^ expected[phase * STRIDE + sample]) & checked[phase * STRIDE + sample] & mask;
    if ($isunknown(scan_out & mask & checked[phase * STRIDE + sample]) || wrong != 0)
      miss($sformatf("phase %0d shift %0d quarter %0d: scan_out %b, expected %b on the checked bits %b",
                     phase + 1, sample, quarter, scan_out & mask, expected[phase * STRIDE + sample] & mask,
                     checked[phase * STRIDE + sample] & mask));
  endtask

  // Quarter k shifts on rising edge 4 + 4m + k of clk after the restart, and
  // scan_phase toggles with quarter 0. Each quarter's scan_in changes and its
  // scan_out is sampled in the low half of clk after its edge.
  task automatic shift_phase(int phase);
    int last_edge;
    logic phase_expected;

    for (int quarter = 0; quarter < 4; quarter++)
      compare(phase, 0, quarter);
    scan_in = shift_in[phase * STRIDE];

    last_edge = 4 * shifts + 3;
    phase_expected = 1'b0;
    for (int edge_index = 1; edge_index <= last_edge; edge_index++) begin
      tick();
      if (edge_index >= 4 && (edge_index - 4) % 4 == 0)
        phase_expected = ~phase_expected;
      if (scan_phase !== phase_expected)
        miss($sformatf("phase %0d edge %0d: scan_phase %b, expected %b", phase + 1, edge_index, scan_phase,
                       phase_expected));

      // the dump opens half a cycle ahead of the window, which starts at the first shift edge
      if (dump_file != "" && edge_index == 3) begin
        if (phase == 0) begin
          $dumpfile(dump_file);
          $dumpvars(1, dut);
        end
        window_start = $realtime + HALF_NS;
      end

      if (one_shift_clock && quarter_clocks !== 4'b0000 && quarter_clocks !== 4'b1111)
        miss($sformatf("phase %0d edge %0d: quarter clocks %b with one shift clock", phase + 1, edge_index,
                       quarter_clocks));
      if (edge_index >= 4) begin
        int quarter;
        int shift;
        quarter = (edge_index - 4) % 4;
        shift = (edge_index - 4) / 4;
        compare(phase, shift + 1, quarter);
        if (shift + 1 < shifts)
          scan_in = (scan_in & ~group_mask(quarter)) | (shift_in[phase * STRIDE + shift + 1] & group_mask(quarter));
      end
    end

    if (dump_file != "")
      $display("FIGURE shift_window_ns %0d %0.3f %0.3f", phase + 1, window_start, $realtime + HALF_NS);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("shifts=%d", shifts)) begin
      $display("FAIL missing +stimulus or +shifts");
      $fatal(1);
    end
    if (shifts < 1 || shifts > MAX_SHIFTS) begin
      $display("FAIL shift count %0d out of range", shifts);
      $fatal(1);
    end
    for (int phase = 0; phase < 2; phase++) begin
      $readmemh($sformatf("%s/in%0d.hex", stimulus, phase + 1), shift_in, phase * STRIDE,
                phase * STRIDE + shifts - 1);
      $readmemh($sformatf("%s/expected%0d.hex", stimulus, phase + 1), expected, phase * STRIDE,
                phase * STRIDE + shifts);
      $readmemh($sformatf("%s/checked%0d.hex", stimulus, phase + 1), checked, phase * STRIDE,
                phase * STRIDE + shifts);
      if ($isunknown(shift_in[phase * STRIDE + shifts - 1]) || $isunknown(checked[phase * STRIDE + shifts]))
        begin
          $display("FAIL stimulus of phase %0d cannot be read from %s", phase + 1, stimulus);
          $fatal(1);
        end
      bits_checked[phase] = 0;
      bits_skipped[phase] = 0;
    end
    $readmemh({stimulus, "/capture.hex"}, capture_inputs);
    if ($isunknown(capture_inputs[2])) begin
      $display("FAIL capture inputs cannot be read from %s", stimulus);
      $fatal(1);
    end

    // No stagger: the quarters of shift_clk1 to shift_clk3 take shift_clk0 at
    // the generator's buffers, so the design itself is unchanged. The force
    // must follow its source; a simulator that holds the first value fails
    // the quarter clock check in shift_phase.
    void'($value$plusargs("dump=%s", dump_file));
    if ($test$plusargs("one_shift_clock")) begin
      one_shift_clock = 1'b1;
      force dut.\u_clock_ctrl.u_shift_buf_1 .Y = dut.\u_clock_ctrl.u_shift_buf_0 .Y;
      force dut.\u_clock_ctrl.u_shift_buf_2 .Y = dut.\u_clock_ctrl.u_shift_buf_0 .Y;
      force dut.\u_clock_ctrl.u_shift_buf_3 .Y = dut.\u_clock_ctrl.u_shift_buf_0 .Y;
    end

    // functional cycles clear the shift-clock generator
    repeat (2) tick();

    // shift: controls change with the clocks stopped low
    #(HALF_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(HALF_NS);

    // The activity file covers the run from time 0, so an activity run ends
    // with the first shift. Two functional cycles come before it.
    if ($value$plusargs("activity=%s", activity)) begin
      $dumpfile(activity);
      $dumpvars(0, dut);
      shift_phase(0);
      $display("FIGURE shift_phase1_bits_checked %0d skipped %0d", bits_checked[0], bits_skipped[0]);
      $display("FIGURE shift_activity_ns %0.3f", $realtime);
      if (misses == 0 && bits_checked[0] > 0)
        $display("PASS shift activity");
      else begin
        $display("FAIL shift activity");
        $error("%0d misses in the first shift", misses);
      end
      $finish;
    end
    shift_phase(0);

    // capture: clk, then ring_clk two clk periods after its rising edge
    #(HALF_NS);
    scan_en = 1'b0;
    op_data = capture_inputs[0][63:0];
    tile_data = capture_inputs[1];
    {ring_in_frame, ring_in_data, res_ready, tile_valid, op_valid} = capture_inputs[2][11:0];
    #(HALF_NS);
    clk = 1'b1;
    #(HALF_NS);
    clk = 1'b0;
    #(3 * HALF_NS);
    ring_clk = 1'b1;
    #(HALF_NS);
    ring_clk = 1'b0;
    #(HALF_NS);
    scan_en = 1'b1;
    #(HALF_NS);
    shift_phase(1);

    for (int phase = 0; phase < 2; phase++)
      $display("FIGURE shift_phase%0d_bits_checked %0d skipped %0d", phase + 1, bits_checked[phase],
               bits_skipped[phase]);
    $display("FIGURE shift_misses %0d", misses);
    if (misses == 0 && bits_checked[0] > 0 && bits_checked[1] > 0)
      $display("PASS shift");
    else begin
      $display("FAIL shift");
      $error("%0d misses", misses);
    end

    // let the last falling edge of clk reach the dump before it closes
    if (dump_file != "")
      #(2 * HALF_NS);
    $finish;
  end

endmodule
