`timescale 1ns/1ps

module tb_shift_mode;

  localparam real CLK_HALF_NS = 0.625;
  localparam real RING_HALF_NS = 5.0;
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam int MAX_WORDS = 256;
  localparam int SHIFT_EDGES = 1000;
  localparam int SECOND_SHIFT_EDGES = 200;
  localparam int OPEN_WINDOW_EDGES = 8;
  localparam int RESET_RING_CYCLES = 8;
  localparam int RESULT_WAIT_CYCLES = 20000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clk_enable = 1'b0;
  bit ring_enable = 1'b0;
  event before_rise;

  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [63:0] op_data = '0;
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [127:0] tile_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [127:0] res_data;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_phase;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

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
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // stimulus from the runner
  logic [63:0] ops [MAX_WORDS];
  logic [127:0] beats [MAX_WORDS];
  logic [127:0] expected [MAX_WORDS];
  int busy_ops;
  int busy_beats;
  int check_ops;
  int check_beats;
  int check_results;
  int unsigned seed = 1;
  int busy_lane_cycles = 100;

  int misses = 0;

  // xorshift for scan_in
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void miss(string message);
    misses++;
    if (misses <= 20)
      $display("MISS at %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks; a disabled clock finishes its high phase and stays low
  initial begin
    forever begin
      #(CLK_HALF_NS - SAMPLE_LEAD_NS);
      if (!clk && clk_enable)
        -> before_rise;
      #(SAMPLE_LEAD_NS);
      if (clk)
        clk = 1'b0;
      else if (clk_enable)
        clk = 1'b1;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(RING_HALF_NS);
      if (ring_clk)
        ring_clk = 1'b0;
      else if (ring_enable)
        ring_clk = 1'b1;
    end
  end

  task automatic start_clocks();
    clk_enable = 1'b1;
    ring_enable = 1'b1;
  endtask

  task automatic stop_clocks();
    clk_enable = 1'b0;
    ring_enable = 1'b0;
    wait (!clk && !ring_clk);
    #(2 * RING_HALF_NS);
  endtask

  task automatic pulse_clk();
    clk_enable = 1'b1;
    @(posedge clk);
    clk_enable = 1'b0;
    wait (!clk);
    #(2 * CLK_HALF_NS);
  endtask

  task automatic pulse_ring_clk();
    ring_enable = 1'b1;
    @(posedge ring_clk);
    ring_enable = 1'b0;
    wait (!ring_clk);
    #(2 * RING_HALF_NS);
  endtask

  // both resets with the clocks running
  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // command processor and DMA engine
  task automatic send_ops(int first, int count);
    @(negedge clk);
    for (int i = first; i < first + count; i++) begin
      op_valid = 1'b1;
      op_data = ops[i];
      do @(before_rise); while (op_ready !== 1'b1);
      @(negedge clk);
    end
    op_valid = 1'b0;
  endtask

  task automatic send_beats(int first, int count);
    @(negedge clk);
    for (int i = first; i < first + count; i++) begin
      tile_valid = 1'b1;
      tile_data = beats[i];
      do @(before_rise); while (tile_ready !== 1'b1);
      @(negedge clk);
    end
    tile_valid = 1'b0;
  endtask

  // operand buffer
  logic [127:0] received [MAX_WORDS];
  int received_count = 0;

  always @(before_rise) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (received_count < MAX_WORDS)
        received[received_count] = res_data;
      received_count++;
    end
  end

  // observation of the lane pipeline and of the shift clocks
  int lane_busy_cycles = 0;
  int shift_edges = 0;
  int out_of_step_cycles = 0;
  int quarter_edges [4] = '{0, 0, 0, 0};
  int edges_in_shift = 0;
  bit counts_missed = 1'b0;

  // the checking units clear their reset cycle counts in shift, and nothing
  // counts again until the resets after test mode
  function automatic void expect_checks_off(string when);
    if (counts_missed)
      return;
    if (dut.reset_cycles != 0 || dut.u_bank_xbar.reset_cycles != 0 || dut.u_row_accum.reset_cycles != 0) begin
      counts_missed = 1'b1;
      miss($sformatf("%s: reset cycle counts vpu %0d, bank crossbar %0d, row accumulator %0d, all 0 expected",
                     when, dut.reset_cycles, dut.u_bank_xbar.reset_cycles, dut.u_row_accum.reset_cycles));
    end
  endfunction

  always @(before_rise) begin
    if (dut.lane_valid === 1'b1 && !test_mode)
      lane_busy_cycles++;

    if (test_mode === 1'b1 && (op_ready !== 1'b0 || tile_ready !== 1'b0 || res_valid !== 1'b0))
      miss($sformatf("port active in test mode: op_ready %b tile_ready %b res_valid %b",
                     op_ready, tile_ready, res_valid));

    if (scan_en === 1'b1) begin
      shift_edges++;
      edges_in_shift++;
      if (edges_in_shift > 8)
        expect_checks_off("in shift");
      if (dut.dequant_out_valid !== dut.lane_valid || dut.lane_out_valid !== {8{dut.tree_valid}}
          || dut.requant_out_valid !== {8{dut.write_valid}} || dut.tree_out_valid !== dut.accum_valid)
        out_of_step_cycles++;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_quarter
    always @(posedge dut.clk_q[k])
      if (scan_en === 1'b1)
        quarter_edges[k]++;
  end

  task automatic shift(int edges);
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b1;
    edges_in_shift = 0;
    clk_enable = 1'b1;
    repeat (edges) begin
      @(negedge clk);
      scan_in = 16'(random_word());
    end
  endtask

  // from the end of test mode until rst_n rises at the end of the resets,
  // no port may act and no result word may leave
  bit watch_quiet = 1'b0;
  int quiet_cycles = 0;

  always @(before_rise) begin
    if (watch_quiet) begin
      quiet_cycles++;
      if (op_ready !== 1'b0 || tile_ready !== 1'b0 || res_valid !== 1'b0)
        miss($sformatf("port active %0d cycles after test mode: op_ready %b tile_ready %b res_valid %b",
                       quiet_cycles, op_ready, tile_ready, res_valid));
    end
  end

  always @(posedge rst_n)
    watch_quiet = 1'b0;

  // both internal resets high, so that the checks are off too. The ring
  // node's frame strobe is a plain register: it is low once a ring edge has
  // passed with ring_rst high
  task automatic expect_held(string when, bit ring_edge_passed);
    if (ring_edge_passed && ring_out_frame !== 1'b0)
      miss($sformatf("%s: ring_out_frame %b", when, ring_out_frame));
    if (dut.rst !== 1'b1 || dut.ring_rst !== 1'b1)
      miss($sformatf("%s: rst %b ring_rst %b, both high expected", when, dut.rst, dut.ring_rst));
    if (op_ready !== 1'b0 || tile_ready !== 1'b0 || res_valid !== 1'b0)
      miss($sformatf("%s: op_ready %b tile_ready %b res_valid %b", when, op_ready, tile_ready, res_valid));
  endtask

  // the checks are live only with test mode and shift off, the core out of
  // reset and four cycles of reset counted in each checking unit
  task automatic expect_checks_live(string when);
    if (test_mode !== 1'b0 || scan_en !== 1'b0 || dut.rst !== 1'b0)
      miss($sformatf("%s: test_mode %b scan_en %b rst %b", when, test_mode, scan_en, dut.rst));
    if (dut.reset_cycles != 4)
      miss($sformatf("%s: vpu reset cycle count %0d, 4 expected", when, dut.reset_cycles));
    if (dut.u_bank_xbar.reset_cycles != 4)
      miss($sformatf("%s: bank crossbar reset cycle count %0d, 4 expected", when,
                     dut.u_bank_xbar.reset_cycles));
    if (dut.u_row_accum.reset_cycles != 4)
      miss($sformatf("%s: row accumulator reset cycle count %0d, 4 expected", when,
                     dut.u_row_accum.reset_cycles));
  endtask

  task automatic finish(string outcome);
    if (misses == 0 && outcome == "") begin
      $display("PASS shift_mode: %0d shift edges, %0d out of step, quarter edges %0d %0d %0d %0d, %0d result words",
               shift_edges, out_of_step_cycles, quarter_edges[0], quarter_edges[1], quarter_edges[2],
               quarter_edges[3], received_count);
      $finish;
    end else begin
      if (outcome != "")
        miss(outcome);
      $display("FAIL shift_mode: %0d misses", misses);
      $fatal(1, "shift_mode failed");
    end
  endtask

  initial begin
    #(200_000.0);
    finish("watchdog: still running after 200 us");
  end

  initial begin
    string data;
    int waited;

    if (!$value$plusargs("data=%s", data))
      finish("no +data= folder");
    if (!$value$plusargs("busy_ops=%d", busy_ops) || !$value$plusargs("busy_beats=%d", busy_beats)
        || !$value$plusargs("check_ops=%d", check_ops) || !$value$plusargs("check_beats=%d", check_beats)
        || !$value$plusargs("check_results=%d", check_results))
      finish("stimulus counts missing");
    void'($value$plusargs("busy_lane_cycles=%d", busy_lane_cycles));
    if ($value$plusargs("seed=%d", seed))
      random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    $readmemh({data, "/ops.hex"}, ops);
    $readmemh({data, "/beats.hex"}, beats);
    $readmemh({data, "/results.hex"}, expected);

    // power-up reset
    start_clocks();
    reset_both();

    // a softmax row in flight
    fork
      send_ops(0, busy_ops);
      send_beats(0, busy_beats);
    join
    waited = 0;
    while (lane_busy_cycles < busy_lane_cycles && waited < RESULT_WAIT_CYCLES) begin
      @(before_rise);
      waited++;
    end
    if (lane_busy_cycles < busy_lane_cycles)
      finish($sformatf("lane pipeline busy in only %0d cycles", lane_busy_cycles));
    if (dut.stat_busy !== 1'b1 || dut.lane_valid !== 1'b1)
      finish("softmax no longer in flight when the clocks stop");

    // shift, capture, shift again
    shift(SHIFT_EDGES);
    stop_clocks();
    scan_en = 1'b0;
    pulse_clk();
    pulse_ring_clk();
    expect_checks_off("after the capture");
    shift(SECOND_SHIFT_EDGES);

    if (shift_edges < SHIFT_EDGES + SECOND_SHIFT_EDGES - 2)
      miss($sformatf("only %0d clk edges in shift", shift_edges));
    for (int k = 0; k < 4; k++)
      if (quarter_edges[k] < (SHIFT_EDGES + SECOND_SHIFT_EDGES) / 4 - 8)
        miss($sformatf("quarter clock %0d rose %0d times in shift", k, quarter_edges[k]));
    if (out_of_step_cycles == 0)
      miss("the valids were never out of step in shift: the stimulus missed the hazard");

    // leave test mode; the clocks run a while before the resets. Both
    // internal resets rise as test mode ends and hold the core and the ring
    // node until the pins' resets, so no port acts on the shifted state
    stop_clocks();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #(CLK_HALF_NS);
    expect_held("as test mode ends", 1'b0);
    watch_quiet = 1'b1;
    start_clocks();
    repeat (OPEN_WINDOW_EDGES) @(negedge clk);
    @(negedge ring_clk);
    expect_held("between test mode and the resets", 1'b1);
    reset_both();
    if (quiet_cycles < OPEN_WINDOW_EDGES)
      miss($sformatf("ports watched in only %0d cycles after test mode", quiet_cycles));
    expect_checks_live("after the resets");

    // a complete operation against the model
    received_count = 0;
    fork
      send_ops(busy_ops, check_ops);
      send_beats(busy_beats, check_beats);
    join
    waited = 0;
    while (received_count < check_results && waited < RESULT_WAIT_CYCLES) begin
      @(before_rise);
      waited++;
    end
    repeat (50) @(before_rise);
    if (received_count != check_results)
      miss($sformatf("%0d result words after the resets, %0d expected", received_count, check_results));
    for (int i = 0; i < check_results && i < received_count; i++)
      if (received[i] !== expected[i])
        miss($sformatf("result word %0d: expected %h, seen %h", i, expected[i], received[i]));
    expect_checks_live("at the end");

    finish("");
  end

endmodule
