module vpu
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [127:0] tile_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  output logic         scan_phase,
  input  logic         scan_en,
  input  logic         test_mode
);

  // quarter of each single-clock unit
  localparam int Q_DEQUANT = 0;
  localparam int Q_TREE = 1;
  localparam int Q_ACCUM = 2;
  localparam int Q_RING = 2;
  localparam int Q_SEQUENCER = 3;
  localparam int Q_STALL = 3;
  localparam int Q_CONFIG = 3;

  // rotation of the units that spread their registers over the quarters:
  // the unit's clock j is quarter (j + rotation) mod 4
  localparam int R_OP_INGRESS = 2;
  localparam int R_TILE_INGRESS = 0;
  localparam int R_RESULT_EGRESS = 2;
  localparam int R_CTRL_PIPE = 1;

  // banks take the quarter of the registers that drive their address
  localparam int Q_TILE_BANKS = (2 + R_TILE_INGRESS) % 4;
  localparam int Q_SCRATCH_BANKS = Q_SEQUENCER;
  localparam int Q_OUTPUT_BANKS = (3 + R_RESULT_EGRESS) % 4;

  logic [3:0]  clk_q;
  logic [3:0]  clk_op_ingress;
  logic [3:0]  clk_tile_ingress;
  logic [3:0]  clk_result_egress;
  logic [3:0]  clk_ctrl_pipe;
  logic        ring_clk_q;
  logic        rst;
  logic        ring_rst;

  // configuration
  logic        ring_req;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_epoch;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        core_hold;
  logic        core_epoch;
  logic        cfg_op_enable;
  logic [3:0]  cfg_throttle;
  logic        stat_busy;
  logic        err_event;
  logic [3:0]  err_code;
  logic [1:0]  ops_done_inc;

  // operation queue
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;
  logic        queue_busy;

  // engines
  logic        load_start;
  logic [1:0]  load_target;
  logic [7:0]  load_base;
  logic [7:0]  load_count;
  logic [3:0]  load_write_ok;
  logic        load_done;
  logic [3:0]  tile_we;
  logic [1:0]  param_we;
  logic [7:0]  load_addr;
  logic [127:0] tile_wdata;
  logic [31:0] param_wdata;
  logic        drain_start;
  logic        drain_bank;
  logic [7:0]  drain_base;
  logic [7:0]  drain_count;
  logic [1:0]  drain_read_ok;
  logic        drain_last_read;
  logic        drain_done;
  logic [1:0]  drain_ce;
  logic [7:0]  drain_addr;

  // stall control
  logic             pass_pending;
  logic             pass_head;
  logic [BANKS-1:0] pass_reads;
  logic [BANKS-1:0] bank_writing;
  logic             pass_write_full;
  logic             pass_needs_bcast;
  logic             bcast_pending;
  logic             issue_hold;

  // issue stage and control pipe
  logic             iss_valid;
  logic [BANKS-1:0] iss_read;
  logic [7:0]       iss_addr_tile;
  logic [7:0]       iss_addr_param;
  logic [7:0]       iss_addr_s0;
  logic [7:0]       iss_addr_s1;
  issue_t           iss_ctrl;
  logic             flight_valid;
  logic             flight_tile;
  logic             flight_pair;
  logic             flight_qfmt;
  logic [1:0]       flight_sub;
  logic             flight_src_s1;
  logic             flight_scalar;
  logic             flight_second;
  logic             flight_second_s1;
  logic [15:0]      flight_imm;
  logic             dequant_valid;
  logic             dequant_tile;
  logic             dequant_qfmt;
  logic             dequant_fmt;
  logic             lane_valid;
  logic [LANES-1:0][2:0] lane_func;
  logic [LANES-1:0] lane_fmt;
  logic [LANES-1:0] lane_b_sel;
  logic             tree_valid;
  logic             tree_fmt;
  logic             tree_abs_max;
  logic [15:0]      requant_scale;
  logic             write_valid;
  logic             write_enable;
  logic [1:0]       write_dst;
  logic [7:0]       write_addr;
  logic             write_int8;
  logic             write_odd;
  logic             write_last;
  logic             write_op_last;
  logic             accum_valid;
  logic             accum_first;
  logic             accum_last;
  logic [1:0]       accum_mode;
  logic             accum_recip_max;

  // datapath
  logic [LANES-1:0][15:0] x_raw;
  logic [LANES-1:0][15:0] b_raw;
  logic [15:0]            scale;
  logic [7:0]             zero_point;
  logic                   dequant_out_valid;
  logic [LANES-1:0][18:0] x;
  logic [LANES-1:0][18:0] b;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][18:0] y;
  logic [LANES-1:0][15:0] y_fmt;
  logic [LANES-1:0]       requant_out_valid;
  logic [LANES-1:0][7:0]  result_q;
  logic [LANES-1:0][15:0] result_fmt;
  logic                   tree_out_valid;
  logic [31:0]            tree_sum;
  logic [18:0]            tree_max;
  logic [31:0]            row_sum;
  logic                   row_sum_valid;
  logic [18:0]            row_max;
  logic                   row_max_valid;
  logic [18:0]            bcast;
  logic                   bcast_valid;

  // banks
  logic [BANKS-1:0]       ram_ce;
  logic [BANKS-1:0]       ram_we;
  logic [BANKS-1:0][7:0]  ram_addr;
  logic [3:0][63:0]       tile_ram_wdata;
  logic [1:0][31:0]       param_ram_wdata;
  logic [3:0][127:0]      wide_ram_wdata;
  logic [3:0][63:0]       tile_ram_rdata;
  logic [1:0][31:0]       param_ram_rdata;
  logic [3:0][127:0]      wide_ram_rdata;

  // the chains are stitched by the flow after placement
  assign scan_out = '0;

  // clocks and resets
  vpu_clock_ctrl #(
    .RING_QUARTER(Q_RING)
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

  for (genvar j = 0; j < 4; j++) begin : g_rotate
    assign clk_op_ingress[j] = clk_q[(j + R_OP_INGRESS) % 4];
    assign clk_tile_ingress[j] = clk_q[(j + R_TILE_INGRESS) % 4];
    assign clk_result_egress[j] = clk_q[(j + R_RESULT_EGRESS) % 4];
    assign clk_ctrl_pipe[j] = clk_q[(j + R_CTRL_PIPE) % 4];
  end

  // configuration ring and registers
  vpu_ring_node u_ring_node (
    .clk(ring_clk_q),
    .rst(ring_rst),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .ring_req(ring_req),
    .ring_write(ring_write),
    .ring_addr(ring_addr),
    .ring_wdata(ring_wdata),
    .ring_epoch(ring_epoch),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .core_hold(core_hold),
    .core_epoch(core_epoch)
  );

  vpu_config u_config (
    .clk(clk_q[Q_CONFIG]),
    .rst(rst),
    .scan_en(scan_en),
    .ring_rst(ring_rst),
    .ring_req(ring_req),
    .ring_write(ring_write),
    .ring_addr(ring_addr),
    .ring_wdata(ring_wdata),
    .ring_epoch(ring_epoch),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .core_hold(core_hold),
    .core_epoch(core_epoch),
    .cfg_op_enable(cfg_op_enable),
    .cfg_throttle(cfg_throttle),
    .stat_busy(stat_busy),
    .err_event(err_event),
    .err_code(err_code),
    .ops_done_inc(ops_done_inc),
    .row_max_valid(row_max_valid),
    .row_max(row_max),
    .row_sum_valid(row_sum_valid),
    .row_sum(row_sum)
  );

  // ports and engines
  vpu_op_ingress u_op_ingress (
    .clk_q(clk_op_ingress),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cfg_op_enable(cfg_op_enable),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .busy(queue_busy)
  );

  vpu_sequencer u_sequencer (
    .clk(clk_q[Q_SEQUENCER]),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .queue_busy(queue_busy),
    .stat_busy(stat_busy),
    .err_event(err_event),
    .err_code(err_code),
    .ops_done_inc(ops_done_inc),
    .load_start(load_start),
    .load_target(load_target),
    .load_base(load_base),
    .load_count(load_count),
    .load_write_ok(load_write_ok),
    .load_done(load_done),
    .drain_start(drain_start),
    .drain_bank(drain_bank),
    .drain_base(drain_base),
    .drain_count(drain_count),
    .drain_read_ok(drain_read_ok),
    .drain_last_read(drain_last_read),
    .drain_done(drain_done),
    .pass_pending(pass_pending),
    .pass_head(pass_head),
    .pass_reads(pass_reads),
    .bank_writing(bank_writing),
    .pass_write_full(pass_write_full),
    .pass_needs_bcast(pass_needs_bcast),
    .bcast_pending(bcast_pending),
    .issue_hold(issue_hold),
    .bcast_valid(bcast_valid),
    .pass_written(write_valid & write_enable & write_last),
    .pass_written_dst(write_dst),
    .op_written(write_valid & write_op_last),
    .iss_valid(iss_valid),
    .iss_read(iss_read),
    .iss_addr_tile(iss_addr_tile),
    .iss_addr_param(iss_addr_param),
    .iss_addr_s0(iss_addr_s0),
    .iss_addr_s1(iss_addr_s1),
    .iss_ctrl(iss_ctrl)
  );

  vpu_stall_ctrl u_stall_ctrl (
    .clk(clk_q[Q_STALL]),
    .rst(rst),
    .cfg_throttle(cfg_throttle),
    .pass_pending(pass_pending),
    .pass_head(pass_head),
    .pass_reads(pass_reads),
    .bank_writing(bank_writing),
    .pass_write_full(pass_write_full),
    .pass_needs_bcast(pass_needs_bcast),
    .bcast_pending(bcast_pending),
    .issue_hold(issue_hold)
  );

  vpu_tile_ingress u_tile_ingress (
    .clk_q(clk_tile_ingress),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .load_start(load_start),
    .load_target(load_target),
    .load_base(load_base),
    .load_count(load_count),
    .load_write_ok(load_write_ok),
    .load_done(load_done),
    .tile_we(tile_we),
    .param_we(param_we),
    .write_addr(load_addr),
    .tile_wdata(tile_wdata),
    .param_wdata(param_wdata)
  );

  vpu_result_egress u_result_egress (
    .clk_q(clk_result_egress),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .drain_start(drain_start),
    .drain_bank(drain_bank),
    .drain_base(drain_base),
    .drain_count(drain_count),
    .drain_read_ok(drain_read_ok),
    .drain_last_read(drain_last_read),
    .drain_done(drain_done),
    .read_ce(drain_ce),
    .read_addr(drain_addr),
    .o0_rdata(wide_ram_rdata[2]),
    .o1_rdata(wide_ram_rdata[3])
  );

  // pipeline control and crossbar
  vpu_ctrl_pipe u_ctrl_pipe (
    .clk_q(clk_ctrl_pipe),
    .lane_clk_q(clk_q),
    .rst(rst),
    .scan_en(scan_en),
    .iss_valid(iss_valid),
    .iss_ctrl(iss_ctrl),
    .flight_valid(flight_valid),
    .flight_tile(flight_tile),
    .flight_pair(flight_pair),
    .flight_qfmt(flight_qfmt),
    .flight_sub(flight_sub),
    .flight_src_s1(flight_src_s1),
    .flight_scalar(flight_scalar),
    .flight_second(flight_second),
    .flight_second_s1(flight_second_s1),
    .flight_imm(flight_imm),
    .dequant_valid(dequant_valid),
    .dequant_tile(dequant_tile),
    .dequant_qfmt(dequant_qfmt),
    .dequant_fmt(dequant_fmt),
    .lane_valid(lane_valid),
    .lane_func(lane_func),
    .lane_fmt(lane_fmt),
    .lane_b_sel(lane_b_sel),
    .tree_valid(tree_valid),
    .tree_fmt(tree_fmt),
    .tree_abs_max(tree_abs_max),
    .requant_scale(requant_scale),
    .write_valid(write_valid),
    .write_enable(write_enable),
    .write_dst(write_dst),
    .write_addr(write_addr),
    .write_int8(write_int8),
    .write_odd(write_odd),
    .write_last(write_last),
    .write_op_last(write_op_last),
    .accum_valid(accum_valid),
    .accum_first(accum_first),
    .accum_last(accum_last),
    .accum_mode(accum_mode),
    .accum_recip_max(accum_recip_max)
  );

  vpu_bank_xbar u_bank_xbar (
    .clk_q(clk_q),
    .rst(rst),
    .scan_en(scan_en),
    .iss_read(iss_read),
    .iss_addr_tile(iss_addr_tile),
    .iss_addr_param(iss_addr_param),
    .iss_addr_s0(iss_addr_s0),
    .iss_addr_s1(iss_addr_s1),
    .flight_valid(flight_valid),
    .flight_tile(flight_tile),
    .flight_pair(flight_pair),
    .flight_qfmt(flight_qfmt),
    .flight_sub(flight_sub),
    .flight_src_s1(flight_src_s1),
    .flight_scalar(flight_scalar),
    .flight_second(flight_second),
    .flight_second_s1(flight_second_s1),
    .flight_imm(flight_imm),
    .tile_we(tile_we),
    .param_we(param_we),
    .load_addr(load_addr),
    .tile_wdata(tile_wdata),
    .param_wdata(param_wdata),
    .drain_ce(drain_ce),
    .drain_addr(drain_addr),
    .write_valid(write_valid),
    .write_enable(write_enable),
    .write_dst(write_dst),
    .write_addr(write_addr),
    .write_int8(write_int8),
    .write_odd(write_odd),
    .result_q(result_q),
    .result_fmt(result_fmt),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .tile_ram_wdata(tile_ram_wdata),
    .param_ram_wdata(param_ram_wdata),
    .wide_ram_wdata(wide_ram_wdata),
    .tile_ram_rdata(tile_ram_rdata),
    .param_ram_rdata(param_ram_rdata),
    .scratch_ram_rdata(wide_ram_rdata[1:0]),
    .x_raw(x_raw),
    .b_raw(b_raw),
    .scale(scale),
    .zero_point(zero_point)
  );

  // datapath
  vpu_dequant u_dequant (
    .clk(clk_q[Q_DEQUANT]),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(dequant_valid),
    .src_tile(dequant_tile),
    .qfmt(dequant_qfmt),
    .fmt(dequant_fmt),
    .scale(scale),
    .zero_point(zero_point),
    .x_raw(x_raw),
    .b_raw(b_raw),
    .out_valid(dequant_out_valid),
    .x(x),
    .b(b)
  );

  // lane l and its requantizer are on quarter l mod 4
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vpu_lane u_lane (
      .clk(clk_q[l % 4]),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(lane_valid),
      .func(lane_func[l]),
      .fmt(lane_fmt[l]),
      .b_sel(lane_b_sel[l]),
      .x(x[l]),
      .b(b[l]),
      .bcast(bcast),
      .out_valid(lane_out_valid[l]),
      .y(y[l]),
      .y_fmt(y_fmt[l])
    );

    vpu_requant u_requant (
      .clk(clk_q[l % 4]),
      .rst(rst),
      .scan_en(scan_en),
      .in_valid(tree_valid),
      .y(y[l]),
      .scale(requant_scale),
      .fmt(tree_fmt),
      .y_fmt(y_fmt[l]),
      .out_valid(requant_out_valid[l]),
      .q(result_q[l]),
      .y_fmt_d(result_fmt[l])
    );
  end

  vpu_reduce_tree u_reduce_tree (
    .clk(clk_q[Q_TREE]),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(tree_valid),
    .fmt(tree_fmt),
    .abs_max(tree_abs_max),
    .v(y_fmt),
    .out_valid(tree_out_valid),
    .sum(tree_sum),
    .max(tree_max)
  );

  vpu_row_accum u_row_accum (
    .clk(clk_q[Q_ACCUM]),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(accum_valid),
    .first(accum_first),
    .last(accum_last),
    .mode(accum_mode),
    .bcast_recip_max(accum_recip_max),
    .sum_in(tree_sum),
    .max_in(tree_max),
    .row_sum(row_sum),
    .row_sum_valid(row_sum_valid),
    .row_max(row_max),
    .row_max_valid(row_max_valid),
    .bcast(bcast),
    .bcast_valid(bcast_valid)
  );

  // banks
  vpu_sram_tile u_t0 (
    .clk(clk_q[Q_TILE_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_T0]),
    .we(ram_we[BANK_T0]),
    .addr(ram_addr[BANK_T0]),
    .wdata(tile_ram_wdata[0]),
    .rdata(tile_ram_rdata[0])
  );

  vpu_sram_tile u_t1 (
    .clk(clk_q[Q_TILE_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_T1]),
    .we(ram_we[BANK_T1]),
    .addr(ram_addr[BANK_T1]),
    .wdata(tile_ram_wdata[1]),
    .rdata(tile_ram_rdata[1])
  );

  vpu_sram_tile u_t2 (
    .clk(clk_q[Q_TILE_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_T2]),
    .we(ram_we[BANK_T2]),
    .addr(ram_addr[BANK_T2]),
    .wdata(tile_ram_wdata[2]),
    .rdata(tile_ram_rdata[2])
  );

  vpu_sram_tile u_t3 (
    .clk(clk_q[Q_TILE_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_T3]),
    .we(ram_we[BANK_T3]),
    .addr(ram_addr[BANK_T3]),
    .wdata(tile_ram_wdata[3]),
    .rdata(tile_ram_rdata[3])
  );

  vpu_sram_param u_p0 (
    .clk(clk_q[Q_TILE_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_P0]),
    .we(ram_we[BANK_P0]),
    .addr(ram_addr[BANK_P0]),
    .wdata(param_ram_wdata[0]),
    .rdata(param_ram_rdata[0])
  );

  vpu_sram_param u_p1 (
    .clk(clk_q[Q_TILE_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_P1]),
    .we(ram_we[BANK_P1]),
    .addr(ram_addr[BANK_P1]),
    .wdata(param_ram_wdata[1]),
    .rdata(param_ram_rdata[1])
  );

  vpu_sram_wide u_s0 (
    .clk(clk_q[Q_SCRATCH_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_S0]),
    .we(ram_we[BANK_S0]),
    .addr(ram_addr[BANK_S0]),
    .wdata(wide_ram_wdata[0]),
    .rdata(wide_ram_rdata[0])
  );

  vpu_sram_wide u_s1 (
    .clk(clk_q[Q_SCRATCH_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_S1]),
    .we(ram_we[BANK_S1]),
    .addr(ram_addr[BANK_S1]),
    .wdata(wide_ram_wdata[1]),
    .rdata(wide_ram_rdata[1])
  );

  vpu_sram_wide u_o0 (
    .clk(clk_q[Q_OUTPUT_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_O0]),
    .we(ram_we[BANK_O0]),
    .addr(ram_addr[BANK_O0]),
    .wdata(wide_ram_wdata[2]),
    .rdata(wide_ram_rdata[2])
  );

  vpu_sram_wide u_o1 (
    .clk(clk_q[Q_OUTPUT_BANKS]),
    .scan_en(scan_en),
    .ce(ram_ce[BANK_O1]),
    .we(ram_we[BANK_O1]),
    .addr(ram_addr[BANK_O1]),
    .wdata(wide_ram_wdata[3]),
    .rdata(wide_ram_rdata[3])
  );

`ifndef SYNTHESIS
  // a random start can leave a pulse of up to three cycles in the reset
  // synchronizer, so the checks start after four cycles of reset in a row.
  // In test mode the quarters shift on staggered clocks and the valids need
  // not be in step, so test mode clears the count: the checks start again
  // after the resets that follow test mode
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (test_mode !== 1'b0)
      reset_cycles <= 0;
    else if (rst)
      reset_cycles <= (reset_cycles < 4) ? reset_cycles + 1 : 4;
    else if (reset_cycles < 4)
      reset_cycles <= 0;
  end

  // the control pipe's valid must meet each datapath unit's output
  always_ff @(posedge clk) begin
    if (test_mode === 1'b0 && !rst && reset_cycles == 4) begin
      assert (dequant_out_valid == lane_valid)
        else $error("dequantizer output out of step with cycle %0d", STAGE_LANE);
      assert (lane_out_valid == {LANES{tree_valid}})
        else $error("lane outputs out of step with cycle %0d", STAGE_TREE);
      assert (requant_out_valid == {LANES{write_valid}})
        else $error("requantizer outputs out of step with cycle %0d", STAGE_WRITE);
      assert (tree_out_valid == accum_valid)
        else $error("tree output out of step with cycle %0d", STAGE_ACCUM);
    end
  end
`endif

endmodule
