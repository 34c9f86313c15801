module vpu_sequencer
  import vpu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             head_valid,
  input  logic [63:0]      head_data,
  output logic             head_pop,
  input  logic             queue_busy,
  output logic             stat_busy,
  output logic             err_event,
  output logic [3:0]       err_code,
  output logic [1:0]       ops_done_inc,
  output logic             load_start,
  output logic [1:0]       load_target,
  output logic [7:0]       load_base,
  output logic [7:0]       load_count,
  output logic [3:0]       load_write_ok,
  input  logic             load_done,
  output logic             drain_start,
  output logic             drain_bank,
  output logic [7:0]       drain_base,
  output logic [7:0]       drain_count,
  output logic [1:0]       drain_read_ok,
  input  logic             drain_last_read,
  input  logic             drain_done,
  output logic             pass_pending,
  output logic             pass_head,
  output logic [BANKS-1:0] pass_reads,
  output logic [BANKS-1:0] bank_writing,
  output logic             pass_write_full,
  output logic             pass_needs_bcast,
  output logic             bcast_pending,
  input  logic             issue_hold,
  input  logic             bcast_valid,
  input  logic             pass_written,
  input  logic [1:0]       pass_written_dst,
  input  logic             op_written,
  output logic             iss_valid,
  output logic [BANKS-1:0] iss_read,
  output logic [7:0]       iss_addr_tile,
  output logic [7:0]       iss_addr_param,
  output logic [7:0]       iss_addr_s0,
  output logic [7:0]       iss_addr_s1,
  output issue_t           iss_ctrl
);

  op_t         head;
  logic        head_load;
  logic        head_drain;
  logic        head_compute;
  logic        head_tile;
  logic        head_second;
  logic [8:0]  head_row_end;
  logic        field_error;
  logic        range_error;
  logic [8:0]  load_last;
  logic [10:0] param_load_last;
  logic [8:0]  drain_last;
  logic [8:0]  src_last;
  logic [9:0]  param_last;
  logic [8:0]  dst_last;
  logic [8:0]  second_last;
  logic [1:0]  head_error;

  logic        decode_valid;
  op_t         decode;
  logic [1:0]  decode_error;
  logic        decode_clk;
  logic        decode_tile;
  logic        decode_retire;
  logic        load_go;
  logic        drain_go;
  logic        compute_go;
  logic        engine_free;
  logic        load_conflict;
  logic        drain_conflict;

  logic        load_active;
  logic        load_pair;
  logic        drain_active;
  logic        drain_reading;
  logic        drain_bank_q;
  logic [3:0]  tile_reading;

  logic        c_valid;
  logic [1:0]  c_pass;
  logic [5:0]  c_group;
  logic [3:0]  c_opcode;
  logic [5:0]  c_group_last;
  logic        c_fmt;
  logic [1:0]  c_src;
  logic [7:0]  c_src_base;
  logic        c_qfmt;
  logic [2:0]  c_param_shift;
  logic [7:0]  c_param_base;
  logic [1:0]  c_dst;
  logic [7:0]  c_dst_base;
  logic        c_int8;
  logic [2:0]  c_func;
  logic        c_operand;
  logic [15:0] c_imm;
  logic        c_clk;

  logic        softmax;
  logic        norm;
  logic        eltwise;
  logic [1:0]  pass_final;
  logic        last_pass;
  logic        last_group;
  logic        p_tile;
  logic        p_src_s1;
  logic [7:0]  p_src_base;
  logic        p_write;
  logic [1:0]  p_dst;
  logic [7:0]  p_dst_base;
  logic        p_int8;
  logic [2:0]  p_func;
  logic        p_b_sel;
  logic [1:0]  p_mode;
  logic        p_abs_max;
  logic        p_scalar;
  logic        p_second;
  logic [7:0]  slot_base;
  logic [4:0]  tile_offset;
  logic [7:0]  addr_src;
  logic [7:0]  addr_second;
  logic [7:0]  addr_dst;
  logic        tile_done;
  issue_t      ctrl;
  logic        issue;
  logic        issue_clk;

  logic [2:0]  written [4];
  logic [3:0]  written_up;
  logic [3:0]  written_down;
  logic [3:0]  writing;
  logic        bcast_seen;
  logic        ops_block;

  // decode and checks
  assign head = op_t'(head_data);
  assign head_load = (head.opcode == OP_LOAD);
  assign head_drain = (head.opcode == OP_DRAIN);
  assign head_compute = (head.opcode >= OP_DEQUANT) & (head.opcode <= OP_REQUANT);
  assign head_tile = ~head.src[1];
  assign head_second = (head.opcode == OP_ELTWISE) & head.operand;

  always_comb begin
    field_error = 1'b0;
    if (head_drain) begin
      field_error = ~head.dst[1];
    end else if (head_compute) begin
      if (head_tile & ((head.group < 4'd4) | (head.group > 4'd9))) begin
        field_error = 1'b1;
      end
      if (~head_tile & (head.dst == {1'b0, head.src[0]})) begin
        field_error = 1'b1;
      end
      if (head_second & ((head.dst == {1'b0, head.imm[8]}) | (~head_tile & (head.src[0] == head.imm[8])))) begin
        field_error = 1'b1;
      end
      if (head.int8 & ~head.dst[1]) begin
        field_error = 1'b1;
      end
      if ((head.opcode == OP_ELTWISE) & ((head.func > FUNC_RECIP) | head.int8)) begin
        field_error = 1'b1;
      end
      if ((head.opcode == OP_SOFTMAX) & (~head_tile | ~head.dst[1])) begin
        field_error = 1'b1;
      end
      if ((head.opcode == OP_REQUANT) & ~head.int8) begin
        field_error = 1'b1;
      end
    end
  end

  // last word of every row, counted in 9 bits so that a pass of word 255 shows
  assign head_row_end = {head.len, 4'hF};
  assign load_last = 9'(head.src_base) + 9'(op_count(head));
  assign param_load_last = 11'(head.src_base) + {1'b0, op_count(head), 2'b11};
  assign drain_last = 9'(head.dst_base) + 9'(op_count(head));
  assign src_last = 9'(head.src_base) + (head_tile ? (head.qfmt ? 9'(head.len[4:1]) : 9'(head.len)) : 9'({head.len, 1'b1}));
  assign param_last = 10'(head.param_base) + 10'(head_row_end >> head.group);
  assign dst_last = 9'(head.dst_base) + (head.int8 ? 9'(head.len) : 9'({head.len, 1'b1}));
  assign second_last = 9'(head.imm[7:0]) + 9'({head.len, 1'b1});

  always_comb begin
    range_error = 1'b0;
    if (head_load) begin
      range_error = head.src[1] ? (param_load_last > 11'd255) : (load_last > 9'd255);
    end else if (head_drain) begin
      range_error = (drain_last > 9'd255);
    end else if (head_compute) begin
      range_error = (src_last > 9'd255) | (dst_last > 9'd255) | (head_tile & (param_last > 10'd255)) | (head_second & (second_last > 9'd255));
    end
  end

  // code 1 before 3 before 2
  always_comb begin
    if (head.opcode > OP_REQUANT) begin
      head_error = ERR_OPCODE[1:0];
    end else if (field_error) begin
      head_error = ERR_FIELD[1:0];
    end else if (range_error) begin
      head_error = ERR_RANGE[1:0];
    end else begin
      head_error = 2'd0;
    end
  end

  // decode register
  // it takes the next operation only when empty, which costs a cycle between
  // loads and drains but keeps the queue's pop off the engines' paths
  assign head_pop = head_valid & ~decode_valid;

  vpu_clock_gate u_decode_gate (
    .clk(clk),
    .en(head_pop),
    .test_en(scan_en),
    .gclk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode <= head;
    decode_error <= head_error;
  end

  assign decode_tile = ~decode.src[1];

  assign issue = c_valid & ~issue_hold;

  // start in order
  assign ops_block = load_done & op_written & drain_done;
  assign decode_retire = decode_valid & ((decode_error != 2'd0) | (decode.opcode == OP_NOP)) & ~ops_block;
  assign load_go = decode_valid & (decode_error == 2'd0) & (decode.opcode == OP_LOAD) & ~load_active;
  assign drain_go = decode_valid & (decode_error == 2'd0) & (decode.opcode == OP_DRAIN) & ~drain_active;

  // a compute waits for the load of its pair or parameter bank, and for the
  // previous drain of its output bank to read its last word
  assign engine_free = ~c_valid | (issue & last_group & last_pass);
  assign load_conflict = load_active & decode_tile & (load_pair == decode.src[0]);
  assign drain_conflict = decode.dst[1] & drain_reading & (drain_bank_q == decode.dst[0]);
  assign compute_go = decode_valid & (decode_error == 2'd0) & (decode.opcode >= OP_DEQUANT) & engine_free & ~load_conflict & ~drain_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else if (head_pop) begin
      decode_valid <= 1'b1;
    end else if (decode_retire | load_go | drain_go | compute_go) begin
      decode_valid <= 1'b0;
    end
  end

  // load and drain engines
  assign load_start = load_go;
  assign load_target = decode.src;
  assign load_base = decode.src_base;
  assign load_count = op_count(decode);
  assign drain_start = drain_go;
  assign drain_bank = decode.dst[0];
  assign drain_base = decode.dst_base;
  assign drain_count = op_count(decode);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_pair <= 1'b0;
      drain_active <= 1'b0;
      drain_reading <= 1'b0;
      drain_bank_q <= 1'b0;
    end else begin
      if (load_go) begin
        load_active <= 1'b1;
        load_pair <= decode.src[0];
      end else if (load_done) begin
        load_active <= 1'b0;
      end
      if (drain_go) begin
        drain_active <= 1'b1;
        drain_reading <= 1'b1;
        drain_bank_q <= decode.dst[0];
      end else begin
        if (drain_last_read) begin
          drain_reading <= 1'b0;
        end
        if (drain_done) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  // compute operation
  vpu_clock_gate u_compute_gate (
    .clk(clk),
    .en(compute_go),
    .test_en(scan_en),
    .gclk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_opcode <= decode.opcode;
    c_group_last <= {decode.len, 1'b1};
    c_fmt <= decode.fmt;
    c_src <= decode.src;
    c_src_base <= decode.src_base;
    c_qfmt <= decode.qfmt;
    c_param_shift <= 3'(decode.group - 4'd3);
    c_param_base <= decode.param_base;
    c_dst <= decode.dst;
    c_dst_base <= decode.dst_base;
    c_int8 <= decode.int8;
    c_func <= decode.func;
    c_operand <= decode.operand;
    c_imm <= decode.imm;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_pass <= 2'd0;
      c_group <= 6'd0;
    end else if (compute_go) begin
      c_valid <= 1'b1;
      c_pass <= 2'd0;
      c_group <= 6'd0;
    end else if (issue) begin
      if (last_group) begin
        c_group <= 6'd0;
        c_pass <= c_pass + 2'd1;
        c_valid <= ~last_pass;
      end else begin
        c_group <= c_group + 6'd1;
      end
    end
  end

  // pass programs
  // SOFTMAX: tile to S0 with the maximum, S0 to S1 as exp(x - max) with the
  // sum, S1 times the reciprocal to the destination. NORM_SUM and NORM_MAX:
  // the sum or largest magnitude, then the row times its reciprocal. Others:
  // one pass.
  assign softmax = (c_opcode == OP_SOFTMAX);
  assign norm = (c_opcode == OP_NORM_SUM) | (c_opcode == OP_NORM_MAX);
  assign eltwise = (c_opcode == OP_ELTWISE);
  assign pass_final = softmax ? 2'd2 : (norm ? 2'd1 : 2'd0);
  assign last_pass = (c_pass == pass_final);
  assign last_group = (c_group == c_group_last);
  assign slot_base = {c_func[0], c_operand, 6'd0};

  assign p_tile = ~c_src[1] & ~(softmax & (c_pass != 2'd0));
  assign p_src_s1 = softmax ? (c_pass == 2'd2) : c_src[0];
  assign p_src_base = (softmax & (c_pass != 2'd0)) ? slot_base : c_src_base;
  assign p_write = ~(norm & (c_pass == 2'd0));
  assign p_dst = (softmax & (c_pass != 2'd2)) ? {1'b0, c_pass[0]} : c_dst;
  assign p_dst_base = (softmax & (c_pass != 2'd2)) ? slot_base : c_dst_base;
  assign p_int8 = c_int8 & last_pass;
  assign p_b_sel = (softmax & (c_pass != 2'd0)) | (norm & (c_pass == 2'd1));
  assign p_abs_max = (c_opcode == OP_NORM_MAX) & (c_pass == 2'd0);
  assign p_scalar = eltwise & ~c_operand;
  assign p_second = eltwise & c_operand;

  always_comb begin
    if (eltwise) begin
      p_func = c_func + 3'd1;
    end else if (softmax & (c_pass == 2'd1)) begin
      p_func = LANE_SUBEXP;
    end else if (p_b_sel) begin
      p_func = LANE_MUL;
    end else begin
      p_func = LANE_PASS;
    end
  end

  always_comb begin
    p_mode = ACC_NONE;
    if (softmax & (c_pass == 2'd0)) begin
      p_mode = ACC_MAX;
    end else if (softmax & (c_pass == 2'd1)) begin
      p_mode = ACC_SUM;
    end else if ((c_opcode == OP_NORM_SUM) & (c_pass == 2'd0)) begin
      p_mode = ACC_SUM;
    end else if ((c_opcode == OP_NORM_MAX) & (c_pass == 2'd0)) begin
      p_mode = ACC_MAX;
    end
  end

  always_comb begin
    pass_reads = '0;
    if (p_tile) begin
      pass_reads[BANK_T0 + 2 * c_src[0]] = 1'b1;
      pass_reads[BANK_T1 + 2 * c_src[0]] = 1'b1;
      pass_reads[BANK_P0 + c_src[0]] = 1'b1;
    end else begin
      pass_reads[BANK_S0 + p_src_s1] = 1'b1;
    end
    if (p_second) begin
      pass_reads[BANK_S0 + c_imm[8]] = 1'b1;
    end
  end

  // addresses of this element group
  assign tile_offset = c_qfmt ? 5'(c_group[5:2]) : c_group[5:1];
  assign addr_src = p_tile ? c_src_base + 8'(tile_offset) : p_src_base + 8'(c_group);
  assign addr_second = c_imm[7:0] + 8'(c_group);
  assign addr_dst = p_dst_base + (p_int8 ? 8'(c_group[5:1]) : 8'(c_group));

  always_comb begin
    ctrl = '0;
    ctrl.tile = p_tile;
    ctrl.pair = c_src[0];
    ctrl.qfmt = c_qfmt;
    ctrl.sub = c_qfmt ? c_group[1:0] : {1'b0, c_group[0]};
    ctrl.src_s1 = p_src_s1;
    ctrl.scalar = p_scalar;
    ctrl.second = p_second;
    ctrl.second_s1 = c_imm[8];
    ctrl.fmt = c_fmt;
    ctrl.func = p_func;
    ctrl.b_sel = p_b_sel;
    ctrl.mode = p_mode;
    ctrl.abs_max = p_abs_max;
    ctrl.recip_max = p_abs_max;
    ctrl.first = (c_group == 6'd0);
    ctrl.last = last_group;
    ctrl.op_last = last_group & last_pass;
    ctrl.write = p_write;
    ctrl.dst = p_dst;
    ctrl.dst_addr = addr_dst;
    ctrl.int8 = p_int8;
    ctrl.odd = c_group[0];
    ctrl.imm = c_imm;
  end

  // issue stage, cycle 0 of the pipeline
  vpu_clock_gate u_issue_gate (
    .clk(clk),
    .en(issue),
    .test_en(scan_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_addr_tile <= addr_src;
    iss_addr_param <= c_param_base + 8'(c_group >> c_param_shift);
    iss_addr_s0 <= (~p_tile & ~p_src_s1) ? addr_src : addr_second;
    iss_addr_s1 <= (~p_tile & p_src_s1) ? addr_src : addr_second;
    iss_ctrl <= ctrl;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_read <= '0;
    end else begin
      iss_valid <= issue;
      iss_read <= issue ? pass_reads : '0;
    end
  end

  // scoreboard
  // tile_reading: a started compute still reads pair A, pair B, P0 or P1;
  // written: write passes of S0, S1, O0, O1 started and not yet landed
  assign tile_done = issue & last_group & p_tile & (last_pass | softmax);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_reading <= 4'd0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (compute_go & decode_tile & (decode.src[0] == 1'(t))) begin
          tile_reading[t] <= 1'b1;
          tile_reading[2 + t] <= 1'b1;
        end else if (tile_done & (c_src[0] == 1'(t))) begin
          tile_reading[t] <= 1'b0;
          tile_reading[2 + t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        written[b] <= 3'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        written[b] <= written[b] + 3'(written_up[b]) - 3'(written_down[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      written_up[b] = issue & (c_group == 6'd0) & p_write & (p_dst == 2'(b));
      written_down[b] = pass_written & (pass_written_dst == 2'(b));
      writing[b] = (written[b] != 3'd0);
    end
  end

  assign bank_writing = {writing, 6'd0};
  assign pass_pending = c_valid;
  assign pass_head = (c_group == 6'd0);
  assign pass_write_full = p_write & (written[p_dst] == 3'd7);
  assign pass_needs_bcast = p_b_sel;

  // broadcast wait
  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_seen <= 1'b0;
      bcast_pending <= 1'b0;
    end else begin
      bcast_seen <= bcast_valid;
      if (issue & last_group & (p_mode != ACC_NONE)) begin
        bcast_pending <= 1'b1;
      end else if (bcast_seen) begin
        bcast_pending <= 1'b0;
      end
    end
  end

  // permissions for the load and drain engines
  always_ff @(posedge clk) begin
    if (rst) begin
      load_write_ok <= 4'd0;
      drain_read_ok <= 2'd0;
    end else begin
      load_write_ok <= ~tile_reading;
      drain_read_ok[0] <= ~writing[2] & ~(c_valid & (c_dst == DST_O0));
      drain_read_ok[1] <= ~writing[3] & ~(c_valid & (c_dst == DST_O1));
    end
  end

  // status and events
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_busy <= 1'b0;
      err_event <= 1'b0;
      err_code <= 4'd0;
      ops_done_inc <= 2'd0;
    end else begin
      stat_busy <= queue_busy | decode_valid | c_valid | load_active | drain_active | (|writing);
      err_event <= decode_retire & (decode_error != 2'd0);
      err_code <= {2'b00, decode_error};
      ops_done_inc <= 2'(load_done) + 2'(op_written) + 2'(drain_done) + 2'(decode_retire);
    end
  end

endmodule
