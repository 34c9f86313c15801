module vpu_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        ring_req,
  output logic        ring_write,
  output logic [7:0]  ring_addr,
  output logic [31:0] ring_wdata,
  output logic        ring_epoch,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_hold,
  input  logic        core_epoch
);

  localparam int FRAME_BYTES = 7;
  localparam int ERROR_BIT = 6;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    ACCESS,
    WAIT,
    SEND
  } state_t;

  state_t     state;
  logic [2:0] index;
  logic [2:0] length;
  logic [7:0] in_data_q;
  logic       in_frame_q;
  logic       in_frame_prev;
  logic [7:0] frame_byte [FRAME_BYTES];

  logic       ack_sync;
  logic       hold_sync;
  logic       epoch_sync;
  logic       core_busy;
  logic       frame_start;
  logic       store;
  logic       addressed;
  logic       set_error;
  logic       load_rdata;
  logic [FRAME_BYTES-1:0] byte_enable;
  logic [FRAME_BYTES-1:0] byte_clk;
  logic [7:0] send_byte;

  // crossings from the core
  vpu_sync u_ack_sync (
    .clk(clk),
    .d(core_ack),
    .q(ack_sync)
  );

  vpu_sync u_hold_sync (
    .clk(clk),
    .d(core_hold),
    .q(hold_sync)
  );

  vpu_sync u_epoch_sync (
    .clk(clk),
    .d(core_epoch),
    .q(epoch_sync)
  );

  // the core is unavailable while it says so, and until this node has
  // acknowledged the core's latest reset by its episode bit
  assign core_busy = hold_sync | (epoch_sync != ring_epoch);

  // input port registers
  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
  end

  // the strobe registers sample on every cycle, reset or not, and the
  // previous strobe reads high while the reset acts, so a strobe that is
  // already high when the reset ends, or that rises while it still acts, is no
  // rising edge: a frame under way is ignored up to its end (Clocking, Ring
  // node)
  always_ff @(posedge clk) begin
    in_frame_q <= ring_in_frame;
    in_frame_prev <= in_frame_q | rst;
  end

  // frame decode
  assign frame_start = in_frame_q & ~in_frame_prev;
  assign store = ((state == IDLE) & frame_start) | ((state == RECEIVE) & in_frame_q);
  assign addressed = (frame_byte[0] == 8'd0);
  assign load_rdata = (state == WAIT) & ack_sync & ~frame_byte[1][7] & ~core_error;
  assign set_error = ((state == ACCESS) & addressed & core_busy)
                   | ((state == WAIT) & ack_sync & core_error)
                   | ((state == WAIT) & ~ack_sync & core_busy);

  // request to the core
  assign ring_write = frame_byte[1][7];
  assign ring_addr = frame_byte[2];
  assign ring_wdata = {frame_byte[6], frame_byte[5], frame_byte[4], frame_byte[3]};

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      index <= 3'd0;
      length <= 3'd0;
      ring_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= RECEIVE;
            index <= 3'd1;
          end
        end

        RECEIVE: begin
          if (!in_frame_q) begin
            state <= SEND;
            length <= index;
            index <= 3'd0;
          end else if (index == 3'(FRAME_BYTES - 1)) begin
            state <= ACCESS;
            length <= 3'(FRAME_BYTES);
            index <= 3'd0;
          end else begin
            index <= index + 3'd1;
          end
        end

        ACCESS: begin
          if (!addressed || core_busy) begin
            state <= SEND;
          end else if (!ack_sync) begin
            state <= WAIT;
            ring_req <= 1'b1;
          end
        end

        WAIT: begin
          if (ack_sync || core_busy) begin
            state <= SEND;
            ring_req <= 1'b0;
          end
        end

        SEND: begin
          if (index == length - 3'd1) begin
            state <= IDLE;
            index <= 3'd0;
          end else begin
            index <= index + 3'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // reset episode acknowledgement, given only with the request low
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_epoch <= 1'b0;
    end else if (hold_sync && !ring_req) begin
      ring_epoch <= epoch_sync;
    end
  end

  // frame store, one clock gate a byte
  always_comb begin
    for (int k = 0; k < FRAME_BYTES; k++) begin
      byte_enable[k] = store & (index == 3'(k));
    end
    byte_enable[1] = byte_enable[1] | set_error;
    for (int k = 3; k < FRAME_BYTES; k++) begin
      byte_enable[k] = byte_enable[k] | load_rdata;
    end
  end

  for (genvar k = 0; k < FRAME_BYTES; k++) begin : g_byte
    logic [7:0] value;

    vpu_clock_gate u_gate (
      .clk(clk),
      .en(byte_enable[k]),
      .test_en(scan_en),
      .gclk(byte_clk[k])
    );

    if (k == 1) begin : g_control
      always_ff @(posedge byte_clk[k]) begin
        if (store) begin
          value <= in_data_q;
        end else begin
          value[ERROR_BIT] <= 1'b1;
        end
      end
    end else if (k >= 3) begin : g_data
      always_ff @(posedge byte_clk[k]) begin
        if (store) begin
          value <= in_data_q;
        end else begin
          value <= core_rdata[8*(k-3) +: 8];
        end
      end
    end else begin : g_plain
      always_ff @(posedge byte_clk[k]) begin
        value <= in_data_q;
      end
    end

    assign frame_byte[k] = value;
  end

  // byte 0 leaves with the hop count one lower
  always_comb begin
    case (index)
      3'd0: send_byte = frame_byte[0] - 8'd1;
      3'd1: send_byte = frame_byte[1];
      3'd2: send_byte = frame_byte[2];
      3'd3: send_byte = frame_byte[3];
      3'd4: send_byte = frame_byte[4];
      3'd5: send_byte = frame_byte[5];
      3'd6: send_byte = frame_byte[6];
      default: send_byte = 8'd0;
    endcase
  end

  // output port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (state == SEND) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= send_byte;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data <= 8'd0;
    end
  end

endmodule
