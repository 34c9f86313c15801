module vpu_config
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring_rst,
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  input  logic        ring_epoch,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_error,
  output logic        core_hold,
  output logic        core_epoch,
  output logic        cfg_op_enable,
  output logic [3:0]  cfg_throttle,
  input  logic        stat_busy,
  input  logic        err_event,
  input  logic [3:0]  err_code,
  input  logic [1:0]  ops_done_inc,
  input  logic        row_max_valid,
  input  logic [18:0] row_max,
  input  logic        row_sum_valid,
  input  logic [31:0] row_sum
);

  logic        req_sync;
  logic        epoch_sync;
  logic        ring_in_reset;
  logic        rst_q;
  logic        reset_start;
  logic        accept;
  logic        address_valid;
  logic        address_writable;
  logic        access_error;
  logic        write_strobe;
  logic        status_clear;
  logic        status_error;
  logic [3:0]  status_code;
  logic [31:0] ops_done;
  logic [31:0] scratch;
  logic [18:0] row_max_q;
  logic [31:0] row_sum_q;
  logic [31:0] read_value;
  logic        response_enable;
  logic        ops_done_enable;
  logic        scratch_enable;
  logic        row_max_enable;
  logic        row_sum_enable;
  logic        response_clk;
  logic        ops_done_clk;
  logic        scratch_clk;
  logic        row_max_clk;
  logic        row_sum_clk;

  // crossings from the ring
  vpu_sync u_req_sync (
    .clk(clk),
    .d(ring_req),
    .q(req_sync)
  );

  vpu_sync u_epoch_sync (
    .clk(clk),
    .d(ring_epoch),
    .q(epoch_sync)
  );

  vpu_sync u_ring_state_sync (
    .clk(clk),
    .d(ring_rst),
    .q(ring_in_reset)
  );

  // reset episode
  // the episode bit flips at the start of a reset unless the ring node has not
  // yet acknowledged the previous one, in which case the two resets merge. it
  // keeps its value through core resets and is cleared only with the ring node
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign reset_start = rst & ~rst_q;

  always_ff @(posedge clk) begin
    if (ring_in_reset) begin
      core_epoch <= 1'b0;
    end else if (reset_start && (core_epoch == epoch_sync)) begin
      core_epoch <= ~core_epoch;
    end
  end

  // the core stays unavailable to the ring after its reset until the ring node
  // has echoed the episode bit, which it does only with its request low
  always_ff @(posedge clk) begin
    core_hold <= rst | (core_epoch != epoch_sync);
  end

  // handshake
  assign accept = req_sync & ~core_ack & ~rst & ~core_hold & ~ring_in_reset & (core_epoch == epoch_sync);

  always_ff @(posedge clk) begin
    if (rst || ring_in_reset) begin
      core_ack <= 1'b0;
    end else if (accept) begin
      core_ack <= 1'b1;
    end else if (!req_sync) begin
      core_ack <= 1'b0;
    end
  end

  // address decode
  assign address_valid = (ring_addr <= REG_ROW_SUM);
  assign address_writable = (ring_addr == REG_CONTROL) | (ring_addr == REG_STATUS) | (ring_addr == REG_SCRATCH);
  assign access_error = ~address_valid | (ring_write & ~address_writable);
  assign write_strobe = accept & ring_write & ~access_error;
  assign status_clear = write_strobe & (ring_addr == REG_STATUS) & ring_wdata[1];

  always_comb begin
    case (ring_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = {20'd0, cfg_throttle, 7'd0, cfg_op_enable};
      REG_STATUS: read_value = {24'd0, status_code, 2'd0, status_error, stat_busy};
      REG_OPS_DONE: read_value = ops_done;
      REG_SCRATCH: read_value = scratch;
      REG_ROW_MAX: read_value = {13'd0, row_max_q};
      REG_ROW_SUM: read_value = row_sum_q;
      default: read_value = 32'd0;
    endcase
  end

  // response, held while the acknowledge is high and never cleared by the
  // core reset, so it is stable whenever the ring node samples it
  assign response_enable = accept;

  vpu_clock_gate u_response_gate (
    .clk(clk),
    .en(response_enable),
    .test_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    core_error <= access_error;
    core_rdata <= read_value;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_op_enable <= 1'b1;
      cfg_throttle <= 4'd0;
    end else if (write_strobe && (ring_addr == REG_CONTROL)) begin
      cfg_op_enable <= ring_wdata[0];
      cfg_throttle <= ring_wdata[11:8];
    end
  end

  // STATUS
  // an error in the cycle of a clearing write is kept, so that none is lost
  always_ff @(posedge clk) begin
    if (rst) begin
      status_error <= 1'b0;
      status_code <= 4'd0;
    end else if (err_event && (!status_error || status_clear)) begin
      status_error <= 1'b1;
      status_code <= err_code;
    end else if (status_clear) begin
      status_error <= 1'b0;
      status_code <= 4'd0;
    end
  end

  // OPS_DONE
  assign ops_done_enable = rst | (ops_done_inc != 2'd0);

  vpu_clock_gate u_ops_done_gate (
    .clk(clk),
    .en(ops_done_enable),
    .test_en(scan_en),
    .gclk(ops_done_clk)
  );

  always_ff @(posedge ops_done_clk) begin
    if (rst) begin
      ops_done <= 32'd0;
    end else begin
      ops_done <= ops_done + 32'(ops_done_inc);
    end
  end

  // SCRATCH
  assign scratch_enable = rst | (write_strobe & (ring_addr == REG_SCRATCH));

  vpu_clock_gate u_scratch_gate (
    .clk(clk),
    .en(scratch_enable),
    .test_en(scan_en),
    .gclk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= ring_wdata;
    end
  end

  // ROW_MAX and ROW_SUM
  assign row_max_enable = rst | row_max_valid;
  assign row_sum_enable = rst | row_sum_valid;

  vpu_clock_gate u_row_max_gate (
    .clk(clk),
    .en(row_max_enable),
    .test_en(scan_en),
    .gclk(row_max_clk)
  );

  vpu_clock_gate u_row_sum_gate (
    .clk(clk),
    .en(row_sum_enable),
    .test_en(scan_en),
    .gclk(row_sum_clk)
  );

  always_ff @(posedge row_max_clk) begin
    if (rst) begin
      row_max_q <= 19'd0;
    end else begin
      row_max_q <= row_max;
    end
  end

  always_ff @(posedge row_sum_clk) begin
    if (rst) begin
      row_sum_q <= 32'd0;
    end else begin
      row_sum_q <= row_sum;
    end
  end

endmodule
