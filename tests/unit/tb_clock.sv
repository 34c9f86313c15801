`timescale 1ps/1ps

module tb_clock;

  localparam int CLK_HALF = 625;
  localparam int RING_HALF = 5003;
  localparam int RING_QUARTER = 2;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       clk_run = 1'b1;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [3:0] clk_q;
  logic       ring_clk_q;
  logic       scan_phase;
  logic       rst;
  logic       ring_rst;

  int errors = 0;
  int checks = 0;
  string test_name;

  vpu_clock_ctrl #(
    .RING_QUARTER(RING_QUARTER)
  ) u_clock_ctrl (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .clk_q(clk_q),
    .ring_clk_q(ring_clk_q),
    .scan_phase(scan_phase),
    .rst(rst),
    .ring_rst(ring_rst)
  );

  // clocks, stoppable low
  always begin
    #CLK_HALF;
    if (clk_run || clk) begin
      clk = ~clk;
    end
  end

  always #RING_HALF ring_clk = ~ring_clk;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("MISS %0t %s", $time, message);
      end
    end
  endtask

  task automatic stop_clock();
    clk_run = 1'b0;
    wait (!clk);
    #(4 * CLK_HALF);
  endtask

  task automatic start_clock();
    clk_run = 1'b1;
  endtask

  // edge counter for the shift test
  int edge_count = 0;
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // shift clocks and scan_phase against the specification
  task automatic test_shift();
    int rises;
    bit expect_clk;
    bit expect_phase;

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // functional: quarter clocks follow clk, shift clocks held low
    for (int i = 0; i < 40; i++) begin
      #(CLK_HALF / 2);
      for (int k = 0; k < 4; k++) begin
        check(clk_q[k] == clk, $sformatf("func clk_q[%0d] != clk", k));
      end
      check(ring_clk_q == ring_clk, "func ring_clk_q != ring_clk");
      check(u_clock_ctrl.shift_q == 4'd0, "func shift clocks not low");
      check(scan_phase == 1'b0, "func scan_phase not low");
    end

    // enter shift with clocks stopped low
    for (int round = 0; round < 2; round++) begin
      stop_clock();
      test_mode = 1'b1;
      scan_en = 1'b1;
      #(2 * CLK_HALF);
      check(clk_q == 4'd0, "shift clocks not low before the first edge");
      rises = 0;
      start_clock();
      for (int n = 1; n <= 64; n++) begin
        @(posedge clk);
        #(CLK_HALF / 2);
        if (n >= 4 && (n - 4) % 4 == 0) begin
          rises++;
        end
        expect_phase = rises[0];
        for (int k = 0; k < 4; k++) begin
          expect_clk = (n >= 4 + k) && ((n - 4 - k) % 4 == 0);
          check(clk_q[k] == expect_clk, $sformatf("round %0d edge %0d clk_q[%0d] = %b", round, n, k, clk_q[k]));
        end
        check(ring_clk_q == clk_q[RING_QUARTER], $sformatf("edge %0d ring_clk_q not on its quarter", n));
        check(scan_phase == expect_phase, $sformatf("edge %0d scan_phase = %b", n, scan_phase));
        check(rst == 1'b0 && ring_rst == 1'b0, "reset not held inactive in test mode");
        // levels hold through the low half of clk
        @(negedge clk);
        #(CLK_HALF / 2);
        for (int k = 0; k < 4; k++) begin
          expect_clk = (n >= 4 + k) && ((n - 4 - k) % 4 == 0);
          check(clk_q[k] == expect_clk, $sformatf("edge %0d low half clk_q[%0d]", n, k));
        end
      end

      // leave shift with clocks stopped low: quarter clocks return to clk
      stop_clock();
      scan_en = 1'b0;
      #(2 * CLK_HALF);
      start_clock();
      repeat (3) @(posedge clk);
      for (int i = 0; i < 16; i++) begin
        #(CLK_HALF / 2);
        for (int k = 0; k < 4; k++) begin
          check(clk_q[k] == clk, $sformatf("capture clk_q[%0d] != clk", k));
        end
        check(scan_phase == 1'b0, "scan_phase not cleared after shift");
      end
      stop_clock();
      test_mode = 1'b0;
      start_clock();
    end
  endtask

  // reset assertion and release timing, at several phases of the pin against clk
  time rst_change_time;
  time last_clk_edge;

  always @(posedge clk) begin
    last_clk_edge = $time;
  end

  // test_mode changes only with the clocks stopped, and the resets follow it at once
  time test_mode_change_time = -1;

  task automatic set_test_mode(input logic value);
    test_mode = value;
    test_mode_change_time = $time;
  endtask

  always @(rst) begin
    rst_change_time = $time;
    if (test_name == "reset_timing") begin
      check($time == last_clk_edge || $time == test_mode_change_time,
            $sformatf("rst changed at %0t, off the clock edge %0t", $time, last_clk_edge));
    end
  end

  task automatic test_reset_timing();
    int edges;
    int phase_step;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    check(rst == 1'b0, "rst still high after release");

    phase_step = 2 * CLK_HALF / 10;
    for (int phase = 1; phase < 10; phase++) begin
      // assertion: rst rises on the second rising edge after the pin falls
      @(posedge clk);
      #(phase * phase_step);
      rst_n = 1'b0;
      #1;
      check(rst == 1'b0, $sformatf("phase %0d rst followed the pin at once", phase));
      edges = 0;
      while (!rst && edges < 8) begin
        @(posedge clk);
        edges++;
        #1;
      end
      check(edges == 2, $sformatf("phase %0d assertion took %0d edges", phase, edges));

      // release: rst falls on the fourth rising edge after the pin rises
      repeat (3) @(posedge clk);
      #(phase * phase_step);
      rst_n = 1'b1;
      edges = 0;
      while (rst && edges < 8) begin
        @(posedge clk);
        edges++;
        #1;
      end
      check(edges == 4, $sformatf("phase %0d release took %0d edges", phase, edges));
    end

    // a pin pulse shorter than a cycle still asserts the reset for at least one cycle
    repeat (4) @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b0;
    #(CLK_HALF / 2);
    rst_n = 1'b1;
    edges = 0;
    while (!rst && edges < 8) begin
      @(posedge clk);
      edges++;
      #1;
    end
    check(edges == 2, $sformatf("short pulse asserted after %0d edges", edges));
    @(posedge clk);
    #1;
    check(rst == 1'b1, "short pulse asserted the reset for less than two cycles");
    repeat (8) @(posedge clk);
    check(rst == 1'b0, "short pulse did not release");

    // test mode holds the resets inactive
    stop_clock();
    set_test_mode(1'b1);
    #1;
    check(rst == 1'b0 && ring_rst == 1'b0, "test mode does not hold the resets inactive");
    start_clock();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    check(rst == 1'b0 && ring_rst == 1'b0, "reset pin reached the logic in test mode");
    stop_clock();
    set_test_mode(1'b0);
    start_clock();
    repeat (10) @(posedge ring_clk);
    check(rst == 1'b1 && ring_rst == 1'b1, "resets not asserted after test mode");

    // leaving test mode with the pins high: the resets rise at once, with the
    // clocks stopped, and stay high until each pin's own reset has passed its
    // synchronizer
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    check(rst == 1'b0 && ring_rst == 1'b0, "resets not released before the second test mode");
    stop_clock();
    set_test_mode(1'b1);
    #1;
    check(rst == 1'b0 && ring_rst == 1'b0, "second test mode does not hold the resets inactive");
    start_clock();
    repeat (10) @(posedge clk);
    stop_clock();
    set_test_mode(1'b0);
    #1;
    check(rst == 1'b1 && ring_rst == 1'b1,
          $sformatf("resets %b %b, not high at once when test mode ends", rst, ring_rst));
    start_clock();
    repeat (6) @(posedge ring_clk);
    #1;
    check(rst == 1'b1 && ring_rst == 1'b1,
          $sformatf("resets %b %b released after test mode without a reset at the pins", rst, ring_rst));

    // the core pin alone: rst follows it, ring_rst stays high
    @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b1;
    edges = 0;
    while (rst && edges < 8) begin
      @(posedge clk);
      edges++;
      #1;
    end
    check(edges == 4, $sformatf("release after test mode took %0d edges", edges));
    check(ring_rst == 1'b1, "ring_rst released by the core pin");
    repeat (20) @(posedge clk);
    check(rst == 1'b0, "rst high again after its release");

    // the ring pin releases ring_rst
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    edges = 0;
    while (ring_rst && edges < 8) begin
      @(posedge ring_clk);
      edges++;
      #1;
    end
    check(edges == 4, $sformatf("ring release after test mode took %0d edges", edges));
    repeat (4) @(posedge ring_clk);
    check(ring_rst == 1'b0 && rst == 1'b0, "a reset high again after both releases");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "shift";
    end
    case (test_name)
      "shift": test_shift();
      "reset_timing": test_reset_timing();
      default: begin
        $display("MISS unknown test %s", test_name);
        errors++;
      end
    endcase
    if (checks == 0) begin
      $display("MISS no checks ran");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL %s: %0d of %0d checks missed", test_name, errors, checks);
      $fatal(1);
    end
    $display("PASS %s: %0d checks", test_name, checks);
    $finish;
  end

endmodule
