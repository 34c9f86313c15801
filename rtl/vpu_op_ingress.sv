module vpu_op_ingress
  import vpu_pkg::*;
(
  input  logic [3:0]  clk_q,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        cfg_op_enable,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop,
  output logic        busy
);

  localparam int DEPTH = 4;

  logic              ready_q;
  logic              in_valid;
  logic [63:0]       in_data;
  logic [DEPTH-1:0][63:0] entry;
  logic [1:0]        write_ptr;
  logic [1:0]        read_ptr;
  logic [2:0]        count;
  logic [2:0]        count_next;
  logic              transfer;
  logic              room_one;
  logic              room_two;
  logic [DEPTH-1:0]  entry_load;
  logic [DEPTH-1:0]  entry_clk;

  // port side
  // the ready register resets to 1, so the port takes an operation in the
  // first cycle after the reset ends; the AND gate holds it low before that
  assign op_ready = ready_q & ~rst & ~test_mode;
  assign transfer = op_valid & op_ready;

  always_ff @(posedge clk_q[0]) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk_q[0]) begin
    in_data <= op_data;
  end

  // queue occupancy
  // the port register always moves into the queue on the next cycle, so ready
  // is kept only while the queue and the port register together hold three or fewer
  assign count_next = count + 3'(in_valid) - 3'(head_pop);
  assign room_one = (count_next <= 3'd3);
  assign room_two = (count_next <= 3'd2);

  always_ff @(posedge clk_q[0]) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= cfg_op_enable & (transfer ? room_two : room_one);
    end
  end

  always_ff @(posedge clk_q[1]) begin
    if (rst) begin
      count <= 3'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr + 2'(in_valid);
      read_ptr <= read_ptr + 2'(head_pop);
    end
  end

  // queue entries, one per quarter
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_load[k] = in_valid & (write_ptr == 2'(k));

    vpu_clock_gate u_gate (
      .clk(clk_q[k]),
      .en(entry_load[k]),
      .test_en(scan_en),
      .gclk(entry_clk[k])
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk[k]) begin
      data <= in_data;
    end

    assign entry[k] = data;
  end

  assign head_valid = (count != 3'd0);
  assign head_data = entry[read_ptr];
  assign busy = in_valid | head_valid;

endmodule
