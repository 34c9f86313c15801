module vpu_row_accum
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        first,
  input  logic        last,
  input  logic [1:0]  mode,
  input  logic        bcast_recip_max,
  input  logic [31:0] sum_in,
  input  logic [18:0] max_in,
  output logic [31:0] row_sum,
  output logic        row_sum_valid,
  output logic [18:0] row_max,
  output logic        row_max_valid,
  output logic [18:0] bcast,
  output logic        bcast_valid
);

  logic accept_sum;
  logic accept_max;

  assign accept_sum = in_valid && mode == ACC_SUM;
  assign accept_max = in_valid && mode == ACC_MAX;

  // partial selection by accepted group
  logic odd_next;
  logic odd_seen;
  logic parity;
  logic odd_any;

  assign parity = first ? 1'b0 : odd_next;
  assign odd_any = ~first & (odd_seen | parity);

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_next <= 1'b0;
      odd_seen <= 1'b0;
    end else if (accept_sum) begin
      odd_next <= ~parity;
      odd_seen <= odd_any;
    end
  end

  // two-cycle loop: partial, adder stage, adder stage, partial
  logic [31:0] partial_even;
  logic [31:0] partial_odd;
  logic [31:0] addend;
  logic [31:0] accumulated;

  always_comb begin
    if (parity) begin
      addend = odd_seen ? partial_odd : 32'd0;
    end else begin
      addend = first ? 32'd0 : partial_even;
    end
  end

  vpu_fp32_add u_accumulate (
    .clk(clk),
    .scan_en(scan_en),
    .valid(accept_sum),
    .a(sum_in),
    .b(addend),
    .sum(accumulated)
  );

  logic add_valid;
  logic add_parity;
  logic add_last;
  logic add_odd_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      add_last <= 1'b0;
    end else begin
      add_valid <= accept_sum;
      add_last <= accept_sum & last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_sum) begin
      add_parity <= parity;
      add_odd_any <= odd_any;
    end
  end

  logic gclk_even;
  logic gclk_odd;

  vpu_clock_gate u_gate_even (
    .clk(clk),
    .en(add_valid & ~add_parity),
    .test_en(scan_en),
    .gclk(gclk_even)
  );

  vpu_clock_gate u_gate_odd (
    .clk(clk),
    .en(add_valid & add_parity),
    .test_en(scan_en),
    .gclk(gclk_odd)
  );

  always_ff @(posedge gclk_even) begin
    partial_even <= accumulated;
  end

  always_ff @(posedge gclk_odd) begin
    partial_odd <= accumulated;
  end

  // combine the partials once the last group has landed
  logic combine_valid;
  logic combine_odd;
  logic combined_valid;
  logic [31:0] combined;

  always_ff @(posedge clk) begin
    if (rst) begin
      combine_valid <= 1'b0;
      combined_valid <= 1'b0;
      row_sum_valid <= 1'b0;
    end else begin
      combine_valid <= add_last;
      combined_valid <= combine_valid;
      row_sum_valid <= combined_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (add_last) begin
      combine_odd <= add_odd_any;
    end
  end

  vpu_fp32_add u_combine (
    .clk(clk),
    .scan_en(scan_en),
    .valid(combine_valid),
    .a(partial_even),
    .b(combine_odd ? partial_odd : 32'd0),
    .sum(combined)
  );

  logic gclk_sum;

  vpu_clock_gate u_gate_sum (
    .clk(clk),
    .en(combined_valid),
    .test_en(scan_en),
    .gclk(gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    row_sum <= combined;
  end

  // one-cycle loop: running maximum
  logic [18:0] max_next;
  logic        gclk_max;

  vpu_f19_max u_max (
    .a(row_max),
    .b(max_in),
    .larger(max_next)
  );

  vpu_clock_gate u_gate_max (
    .clk(clk),
    .en(accept_max),
    .test_en(scan_en),
    .gclk(gclk_max)
  );

  always_ff @(posedge gclk_max) begin
    row_max <= first ? max_in : max_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_max_valid <= 1'b0;
    end else begin
      row_max_valid <= accept_max & last;
    end
  end

  // reciprocal of the maximum is chosen at the start of the pass
  logic recip_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_max <= 1'b0;
    end else if (accept_max & first) begin
      recip_max <= bcast_recip_max;
    end
  end

  // row sum to F19
  logic [11:0] sum_rounded;
  logic        sum_up;
  logic [8:0]  sum_exponent;
  logic [18:0] sum_f19;

  assign sum_up = row_sum[12] & (row_sum[13] | (|row_sum[11:0]));
  assign sum_rounded = {2'b01, row_sum[22:13]} + {11'd0, sum_up};
  assign sum_exponent = {1'b0, row_sum[30:23]} + {8'd0, sum_rounded[11]};

  always_comb begin
    if (row_sum[30:23] == 8'd0) begin
      sum_f19 = 19'd0;
    end else if (row_sum[30:23] == 8'hFF || sum_exponent >= 9'd255) begin
      sum_f19 = {row_sum[31], 8'd254, 10'h3FF};
    end else begin
      sum_f19 = {row_sum[31], sum_exponent[7:0], sum_rounded[9:0]};
    end
  end

  // broadcast pipeline: source, reciprocal table, rounding
  logic        recip_load;
  logic        recip_stage_valid;
  logic        recip_round_valid;
  logic        max_load;
  logic [18:0] recip_source;
  logic        gclk_source;

  assign recip_load = row_sum_valid | (row_max_valid & recip_max);
  assign max_load = row_max_valid & ~recip_max;

  vpu_clock_gate u_gate_source (
    .clk(clk),
    .en(recip_load),
    .test_en(scan_en),
    .gclk(gclk_source)
  );

  always_ff @(posedge gclk_source) begin
    recip_source <= row_sum_valid ? sum_f19 : row_max;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_stage_valid <= 1'b0;
      recip_round_valid <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      recip_stage_valid <= recip_load;
      recip_round_valid <= recip_stage_valid;
      bcast_valid <= recip_round_valid | max_load;
    end
  end

  logic        recip_sign;
  logic [9:0]  recip_exponent;
  logic [16:0] recip_significand;
  logic        recip_saturate;
  logic        gclk_recip;

  vpu_f19_recip u_recip (
    .x(recip_source),
    .sign(recip_sign),
    .exponent(recip_exponent),
    .significand(recip_significand),
    .saturate(recip_saturate)
  );

  vpu_clock_gate u_gate_recip (
    .clk(clk),
    .en(recip_stage_valid),
    .test_en(scan_en),
    .gclk(gclk_recip)
  );

  logic        stage_sign;
  logic [9:0]  stage_exponent;
  logic [16:0] stage_significand;
  logic        stage_saturate;

  always_ff @(posedge gclk_recip) begin
    stage_sign <= recip_sign;
    stage_exponent <= recip_exponent;
    stage_significand <= recip_significand;
    stage_saturate <= recip_saturate;
  end

  logic [18:0] recip_f19;
  logic        gclk_bcast;

  vpu_f19_round u_round (
    .sign(stage_sign),
    .exponent(stage_exponent),
    .significand(stage_significand),
    .sticky(1'b0),
    .zero(1'b0),
    .saturate(stage_saturate),
    .fmt(1'b0),
    .f19(recip_f19),
    .fmt_value()
  );

  vpu_clock_gate u_gate_bcast (
    .clk(clk),
    .en(recip_round_valid | max_load),
    .test_en(scan_en),
    .gclk(gclk_bcast)
  );

  always_ff @(posedge gclk_bcast) begin
    bcast <= recip_round_valid ? recip_f19 : row_max;
  end

`ifndef SYNTHESIS
  // a random start can leave a pulse of up to three cycles in the reset
  // synchronizer, so the checks start after four cycles of reset in a row.
  // Scan shift loads any state, so shift clears the count: the checks start
  // again after the resets that follow test mode
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0)
      reset_cycles <= 0;
    else if (rst)
      reset_cycles <= (reset_cycles < 4) ? reset_cycles + 1 : 4;
    else if (reset_cycles < 4)
      reset_cycles <= 0;
  end

  // the broadcast pipeline takes one result at a time, so reduction passes
  // must end at least seven cycles apart
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0 || rst !== 1'b0 || reset_cycles != 4) !(row_sum_valid && row_max_valid));
  assert property (@(posedge clk) disable iff (scan_en !== 1'b0 || rst !== 1'b0 || reset_cycles != 4) !(recip_round_valid && max_load));
`endif

endmodule
