package vpu_pkg;

  // lane count
  localparam int LANES = 8;

  // operation codes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_DRAIN = 4'd2;
  localparam logic [3:0] OP_DEQUANT = 4'd3;
  localparam logic [3:0] OP_SOFTMAX = 4'd4;
  localparam logic [3:0] OP_NORM_SUM = 4'd5;
  localparam logic [3:0] OP_NORM_MAX = 4'd6;
  localparam logic [3:0] OP_ELTWISE = 4'd7;
  localparam logic [3:0] OP_REQUANT = 4'd8;

  // element-wise functions
  localparam logic [2:0] FUNC_ADD = 3'd0;
  localparam logic [2:0] FUNC_MUL = 3'd1;
  localparam logic [2:0] FUNC_MAX = 3'd2;
  localparam logic [2:0] FUNC_EXP = 3'd3;
  localparam logic [2:0] FUNC_RECIP = 3'd4;

  // error codes
  localparam logic [3:0] ERR_OPCODE = 4'd1;
  localparam logic [3:0] ERR_RANGE = 4'd2;
  localparam logic [3:0] ERR_FIELD = 4'd3;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_OPS_DONE = 8'h03;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [7:0] REG_ROW_MAX = 8'h05;
  localparam logic [7:0] REG_ROW_SUM = 8'h06;

  localparam logic [31:0] ID_VALUE = {16'h4A56, 8'h01, 8'(LANES)};

  // banks, as indices of the crossbar's request vectors
  localparam int BANKS = 10;
  localparam int BANK_T0 = 0;
  localparam int BANK_T1 = 1;
  localparam int BANK_T2 = 2;
  localparam int BANK_T3 = 3;
  localparam int BANK_P0 = 4;
  localparam int BANK_P1 = 5;
  localparam int BANK_S0 = 6;
  localparam int BANK_S1 = 7;
  localparam int BANK_O0 = 8;
  localparam int BANK_O1 = 9;

  // destination codes
  localparam logic [1:0] DST_S0 = 2'd0;
  localparam logic [1:0] DST_S1 = 2'd1;
  localparam logic [1:0] DST_O0 = 2'd2;
  localparam logic [1:0] DST_O1 = 2'd3;

  // lane functions
  localparam logic [2:0] LANE_PASS = 3'd0;
  localparam logic [2:0] LANE_ADD = 3'd1;
  localparam logic [2:0] LANE_MUL = 3'd2;
  localparam logic [2:0] LANE_MAX = 3'd3;
  localparam logic [2:0] LANE_EXP = 3'd4;
  localparam logic [2:0] LANE_RECIP = 3'd5;
  localparam logic [2:0] LANE_SUBEXP = 3'd6;

  // row accumulator modes
  localparam logic [1:0] ACC_NONE = 2'd0;
  localparam logic [1:0] ACC_SUM = 2'd1;
  localparam logic [1:0] ACC_MAX = 2'd2;

  // pipeline cycles, counted from the read
  localparam int STAGE_DEQUANT = 2;
  localparam int STAGE_LANE = 4;
  localparam int STAGE_TREE = 10;
  localparam int STAGE_WRITE = 12;
  localparam int STAGE_ACCUM = 16;

  // one element group as issued by the sequencer
  typedef struct packed {
    logic        tile;
    logic        pair;
    logic        qfmt;
    logic [1:0]  sub;
    logic        src_s1;
    logic        scalar;
    logic        second;
    logic        second_s1;
    logic        fmt;
    logic [2:0]  func;
    logic        b_sel;
    logic [1:0]  mode;
    logic        abs_max;
    logic        recip_max;
    logic        first;
    logic        last;
    logic        op_last;
    logic        write;
    logic [1:0]  dst;
    logic [7:0]  dst_addr;
    logic        int8;
    logic        odd;
    logic [15:0] imm;
  } issue_t;

  // operation word
  typedef struct packed {
    logic [3:0] opcode;
    logic [4:0] len;
    logic fmt;
    logic [1:0] src;
    logic [7:0] src_base;
    logic qfmt;
    logic [3:0] group;
    logic [7:0] param_base;
    logic [1:0] dst;
    logic [7:0] dst_base;
    logic int8;
    logic [2:0] func;
    logic operand;
    logic [15:0] imm;
  } op_t;

  // load and drain reuse src as target, src_base as base and the top of the
  // parameter fields as count
  function automatic logic [7:0] op_count(op_t op);
    return {op.qfmt, op.group, op.param_base[7:5]};
  endfunction

endpackage
