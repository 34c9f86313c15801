module vpu_ctrl_pipe
  import vpu_pkg::*;
(
  input  logic [3:0]             clk_q,
  input  logic [3:0]             lane_clk_q,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   iss_valid,
  input  issue_t                 iss_ctrl,
  output logic                   flight_valid,
  output logic                   flight_tile,
  output logic                   flight_pair,
  output logic                   flight_qfmt,
  output logic [1:0]             flight_sub,
  output logic                   flight_src_s1,
  output logic                   flight_scalar,
  output logic                   flight_second,
  output logic                   flight_second_s1,
  output logic [15:0]            flight_imm,
  output logic                   dequant_valid,
  output logic                   dequant_tile,
  output logic                   dequant_qfmt,
  output logic                   dequant_fmt,
  output logic                   lane_valid,
  output logic [LANES-1:0][2:0]  lane_func,
  output logic [LANES-1:0]       lane_fmt,
  output logic [LANES-1:0]       lane_b_sel,
  output logic                   tree_valid,
  output logic                   tree_fmt,
  output logic                   tree_abs_max,
  output logic [15:0]            requant_scale,
  output logic                   write_valid,
  output logic                   write_enable,
  output logic [1:0]             write_dst,
  output logic [7:0]             write_addr,
  output logic                   write_int8,
  output logic                   write_odd,
  output logic                   write_last,
  output logic                   write_op_last,
  output logic                   accum_valid,
  output logic                   accum_first,
  output logic                   accum_last,
  output logic [1:0]             accum_mode,
  output logic                   accum_recip_max
);

  localparam int LAST = STAGE_ACCUM;

  logic [LAST:1]      valid;
  logic [LAST:1]      stage_clk;
  logic [LAST:1]      stage_load;
  issue_t             flight_ctrl;
  logic [1:0]         source_ctrl;
  logic [3:0]         lane_ctrl [STAGE_DEQUANT-1:STAGE_LANE-1];
  logic [3:0]         lane_copy_clk;
  logic [17:0]        tree_ctrl [STAGE_DEQUANT-1:STAGE_TREE];
  logic [13:0]        write_ctrl [STAGE_DEQUANT-1:STAGE_WRITE];
  logic [4:0]         accum_ctrl [STAGE_DEQUANT-1:LAST];

  // group valid, one bit a cycle
  assign stage_load = {valid[LAST-1:1], iss_valid};

  always_ff @(posedge clk_q[0]) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= stage_load;
    end
  end

  // every stage loads only behind a valid group; stage k is on quarter k mod 4
  for (genvar k = 1; k <= LAST; k++) begin : g_gate
    vpu_clock_gate u_gate (
      .clk(clk_q[k % 4]),
      .en(stage_load[k]),
      .test_en(scan_en),
      .gclk(stage_clk[k])
    );
  end

  // flight stage
  always_ff @(posedge stage_clk[1]) begin
    flight_ctrl <= iss_ctrl;
  end

  // stage 2 takes every field from the flight stage
  always_ff @(posedge stage_clk[STAGE_DEQUANT]) begin
    source_ctrl <= {flight_ctrl.tile, flight_ctrl.qfmt};
  end

  assign lane_ctrl[STAGE_DEQUANT - 1] = {flight_ctrl.func, flight_ctrl.b_sel};
  assign tree_ctrl[STAGE_DEQUANT - 1] = {flight_ctrl.fmt, flight_ctrl.abs_max, flight_ctrl.imm};
  assign write_ctrl[STAGE_DEQUANT - 1] = {flight_ctrl.write, flight_ctrl.dst, flight_ctrl.dst_addr, flight_ctrl.int8, flight_ctrl.odd, flight_ctrl.op_last};
  assign accum_ctrl[STAGE_DEQUANT - 1] = {flight_ctrl.mode, flight_ctrl.recip_max, flight_ctrl.first, flight_ctrl.last};

  // each later stage carries what is still needed
  for (genvar k = STAGE_DEQUANT; k <= LAST; k++) begin : g_stage
    if (k < STAGE_LANE) begin : g_lane
      logic [3:0] data;

      always_ff @(posedge stage_clk[k]) begin
        data <= lane_ctrl[k - 1];
      end

      assign lane_ctrl[k] = data;
    end

    if (k <= STAGE_TREE) begin : g_tree
      logic [17:0] data;

      always_ff @(posedge stage_clk[k]) begin
        data <= tree_ctrl[k - 1];
      end

      assign tree_ctrl[k] = data;
    end

    if (k <= STAGE_WRITE) begin : g_write
      logic [13:0] data;

      always_ff @(posedge stage_clk[k]) begin
        data <= write_ctrl[k - 1];
      end

      assign write_ctrl[k] = data;
    end

    begin : g_accum
      logic [4:0] data;

      always_ff @(posedge stage_clk[k]) begin
        data <= accum_ctrl[k - 1];
      end

      assign accum_ctrl[k] = data;
    end
  end

  // lane controls
  // each lane has its own copy on its own quarter, so that no register
  // fans out across the lane array into the lanes' first stage
  for (genvar q = 0; q < 4; q++) begin : g_lane_gate
    vpu_clock_gate u_gate (
      .clk(lane_clk_q[q]),
      .en(valid[STAGE_LANE - 1]),
      .test_en(scan_en),
      .gclk(lane_copy_clk[q])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_copy
    logic [4:0] data;

    always_ff @(posedge lane_copy_clk[l % 4]) begin
      data <= {lane_ctrl[STAGE_LANE - 1], tree_ctrl[STAGE_LANE - 1][17]};
    end

    assign lane_func[l] = data[4:2];
    assign lane_b_sel[l] = data[1];
    assign lane_fmt[l] = data[0];
  end

  assign flight_valid = valid[1];
  assign flight_tile = flight_ctrl.tile;
  assign flight_pair = flight_ctrl.pair;
  assign flight_qfmt = flight_ctrl.qfmt;
  assign flight_sub = flight_ctrl.sub;
  assign flight_src_s1 = flight_ctrl.src_s1;
  assign flight_scalar = flight_ctrl.scalar;
  assign flight_second = flight_ctrl.second;
  assign flight_second_s1 = flight_ctrl.second_s1;
  assign flight_imm = flight_ctrl.imm;

  assign dequant_valid = valid[STAGE_DEQUANT];
  assign dequant_tile = source_ctrl[1];
  assign dequant_qfmt = source_ctrl[0];
  assign dequant_fmt = tree_ctrl[STAGE_DEQUANT][17];

  assign lane_valid = valid[STAGE_LANE];

  assign tree_valid = valid[STAGE_TREE];
  assign tree_fmt = tree_ctrl[STAGE_TREE][17];
  assign tree_abs_max = tree_ctrl[STAGE_TREE][16];
  assign requant_scale = tree_ctrl[STAGE_TREE][15:0];

  assign write_valid = valid[STAGE_WRITE];
  assign write_enable = write_ctrl[STAGE_WRITE][13];
  assign write_dst = write_ctrl[STAGE_WRITE][12:11];
  assign write_addr = write_ctrl[STAGE_WRITE][10:3];
  assign write_int8 = write_ctrl[STAGE_WRITE][2];
  assign write_odd = write_ctrl[STAGE_WRITE][1];
  assign write_op_last = write_ctrl[STAGE_WRITE][0];
  assign write_last = accum_ctrl[STAGE_WRITE][0];

  assign accum_valid = valid[LAST];
  assign accum_mode = accum_ctrl[LAST][4:3];
  assign accum_recip_max = accum_ctrl[LAST][2];
  assign accum_first = accum_ctrl[LAST][1];
  assign accum_last = accum_ctrl[LAST][0];

endmodule
