module vpu_clock_ctrl #(
  parameter int RING_QUARTER = 0
) (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic [3:0] clk_q,
  output logic       ring_clk_q,
  output logic       scan_phase,
  output logic       rst,
  output logic       ring_rst
);

  logic [1:0] count;
  logic       armed;
  logic [3:0] shift_q;
  logic [3:0] shift_clk;
  logic [1:0] count_next;
  logic       armed_next;
  logic [3:0] shift_next;

  // shift-clock generator
  // after rising edge n of clk with scan_en high, count holds n mod 4 and armed
  // is set from n = 3 on, so shift clock k is high after edges 4 + k, 8 + k and so on
  assign count_next = count + 2'd1;
  assign armed_next = armed | (count == 2'd2);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shift_next[k] = armed & (count_next == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!scan_en) begin
      count <= 2'd0;
      armed <= 1'b0;
      shift_q <= 4'd0;
    end else begin
      count <= count_next;
      armed <= armed_next;
      shift_q <= shift_next;
    end
  end

  // generated clocks are defined on these buffers, not on the divider registers
  BUFx4f_ASAP7_75t_R u_shift_buf_0 (
    .Y(shift_clk[0]),
    .A(shift_q[0])
  );

  BUFx4f_ASAP7_75t_R u_shift_buf_1 (
    .Y(shift_clk[1]),
    .A(shift_q[1])
  );

  BUFx4f_ASAP7_75t_R u_shift_buf_2 (
    .Y(shift_clk[2]),
    .A(shift_q[2])
  );

  BUFx4f_ASAP7_75t_R u_shift_buf_3 (
    .Y(shift_clk[3]),
    .A(shift_q[3])
  );

  // quarter clocks
  vpu_clock_mux u_quarter_mux_0 (
    .clk0(clk),
    .clk1(shift_clk[0]),
    .sel(scan_en),
    .clk_out(clk_q[0])
  );

  vpu_clock_mux u_quarter_mux_1 (
    .clk0(clk),
    .clk1(shift_clk[1]),
    .sel(scan_en),
    .clk_out(clk_q[1])
  );

  vpu_clock_mux u_quarter_mux_2 (
    .clk0(clk),
    .clk1(shift_clk[2]),
    .sel(scan_en),
    .clk_out(clk_q[2])
  );

  vpu_clock_mux u_quarter_mux_3 (
    .clk0(clk),
    .clk1(shift_clk[3]),
    .sel(scan_en),
    .clk_out(clk_q[3])
  );

  // scan_phase toggles on quarter 0, which carries shift_clk0 in shift, so the
  // port is launched by the clock it is timed on. clk clears it otherwise
  always_ff @(posedge clk_q[0]) begin
    if (!scan_en) begin
      scan_phase <= 1'b0;
    end else begin
      scan_phase <= ~scan_phase;
    end
  end

  // ring clock
  vpu_clock_mux u_ring_mux (
    .clk0(ring_clk),
    .clk1(shift_clk[RING_QUARTER]),
    .sel(scan_en),
    .clk_out(ring_clk_q)
  );

  // resets
  vpu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  vpu_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst)
  );

endmodule
