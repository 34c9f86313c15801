`timescale 1ps/1ps

module tb_ring;

  import vpu_pkg::*;

  localparam int UNITS = 2;
  localparam int CLK_HALF = 625;
  localparam int RING_HALF = 5003;
  localparam int REPLY_TIMEOUT = 400;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;

  typedef struct {
    int          length;
    logic [7:0]  bytes [8];
  } frame_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [UNITS-1:0] rst_n = '0;
  logic [UNITS-1:0] ring_rst_n = '0;

  logic [7:0] link_data [UNITS+1];
  logic       link_frame [UNITS+1];
  logic [7:0] master_data = 8'd0;
  logic       master_frame = 1'b0;

  // sequencer stand-in
  logic        stat_busy [UNITS];
  logic        err_event [UNITS];
  logic [3:0]  err_code [UNITS];
  logic [1:0]  ops_done_inc [UNITS];
  logic        row_max_valid [UNITS];
  logic [18:0] row_max [UNITS];
  logic        row_sum_valid [UNITS];
  logic [31:0] row_sum [UNITS];
  logic        activity = 1'b0;

  // views into the units
  logic        core_rst [UNITS];
  logic        ring_rst [UNITS];
  logic        op_enable [UNITS];
  logic [3:0]  throttle [UNITS];
  logic [31:0] scratch [UNITS];
  logic [31:0] ops_done [UNITS];

  int errors = 0;
  int checks = 0;
  string test_name;
  frame_t received [$];

  always #CLK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  assign link_data[0] = master_data;
  assign link_frame[0] = master_frame;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [3:0]  clk_q;
    logic        ring_clk_q;
    logic        scan_phase;
    logic        rst;
    logic        ring_rst_q;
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

    vpu_clock_ctrl u_clock_ctrl (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(rst_n[u]),
      .ring_rst_n(ring_rst_n[u]),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .clk_q(clk_q),
      .ring_clk_q(ring_clk_q),
      .scan_phase(scan_phase),
      .rst(rst),
      .ring_rst(ring_rst_q)
    );

    vpu_ring_node u_ring_node (
      .clk(ring_clk_q),
      .rst(ring_rst_q),
      .scan_en(1'b0),
      .ring_in_data(link_data[u]),
      .ring_in_frame(link_frame[u]),
      .ring_out_data(link_data[u+1]),
      .ring_out_frame(link_frame[u+1]),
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
      .clk(clk_q[1]),
      .rst(rst),
      .scan_en(1'b0),
      .ring_rst(ring_rst_q),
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
      .cfg_op_enable(op_enable[u]),
      .cfg_throttle(throttle[u]),
      .stat_busy(stat_busy[u]),
      .err_event(err_event[u]),
      .err_code(err_code[u]),
      .ops_done_inc(ops_done_inc[u]),
      .row_max_valid(row_max_valid[u]),
      .row_max(row_max[u]),
      .row_sum_valid(row_sum_valid[u]),
      .row_sum(row_sum[u])
    );

    assign core_rst[u] = rst;
    assign ring_rst[u] = ring_rst_q;
    assign scratch[u] = u_config.scratch;
    assign ops_done[u] = u_config.ops_done;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("MISS %0t %s", $time, message);
      end
    end
  endtask

  // sequencer stand-in, driven on the falling edge
  initial begin
    for (int u = 0; u < UNITS; u++) begin
      stat_busy[u] = 1'b0;
      err_event[u] = 1'b0;
      err_code[u] = 4'd0;
      ops_done_inc[u] = 2'd0;
      row_max_valid[u] = 1'b0;
      row_max[u] = 19'd0;
      row_sum_valid[u] = 1'b0;
      row_sum[u] = 32'd0;
    end
  end

  always @(negedge clk) begin
    if (activity) begin
      for (int u = 0; u < UNITS; u++) begin
        ops_done_inc[u] = 2'($urandom_range(0, 3));
        stat_busy[u] = 1'($urandom_range(0, 1));
        row_max_valid[u] = ($urandom_range(0, 7) == 0);
        row_max[u] = 19'($urandom);
        row_sum_valid[u] = ($urandom_range(0, 7) == 0);
        row_sum[u] = $urandom;
      end
    end
  end

  // register monitor: a register may change only to a value that a write in
  // flight carries, or to its reset value on an edge where the core reset is high
  logic        pending_scratch [UNITS];
  logic [31:0] pending_scratch_value [UNITS];
  logic        pending_control [UNITS];
  logic [31:0] pending_control_value [UNITS];
  logic [31:0] last_scratch [UNITS];
  logic [4:0]  last_control [UNITS];
  logic        last_rst [UNITS];
  logic [31:0] ops_model [UNITS];
  logic        monitor_on = 1'b0;

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      pending_scratch[u] = 1'b0;
      pending_control[u] = 1'b0;
      pending_scratch_value[u] = 32'd0;
      pending_control_value[u] = 32'd0;
    end
  end

  always @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      logic [4:0] control_now;
      control_now = {throttle[u], op_enable[u]};
      if (monitor_on) begin
        if (scratch[u] != last_scratch[u]) begin
          check((pending_scratch[u] && scratch[u] == pending_scratch_value[u]) || (last_rst[u] && scratch[u] == 32'd0),
                $sformatf("unit %0d SCRATCH changed to %h unasked", u, scratch[u]));
        end
        if (control_now != last_control[u]) begin
          check((pending_control[u] && control_now == {pending_control_value[u][11:8], pending_control_value[u][0]})
                || (last_rst[u] && control_now == 5'b00001),
                $sformatf("unit %0d CONTROL changed to %h unasked", u, control_now));
        end
        check(ops_done[u] == ops_model[u], $sformatf("unit %0d OPS_DONE %0d, model %0d", u, ops_done[u], ops_model[u]));
      end
      last_scratch[u] = scratch[u];
      last_control[u] = control_now;
      last_rst[u] = core_rst[u];
      ops_model[u] = core_rst[u] ? 32'd0 : ops_model[u] + 32'(ops_done_inc[u]);
    end
  end

  // frames leaving the last node
  frame_t incoming;
  int incoming_length = 0;
  int ring_cycle = 0;
  int send_cycle = 0;
  int return_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (link_frame[UNITS]) begin
      if (incoming_length == 0) begin
        return_cycle = ring_cycle;
      end
      if (incoming_length < 8) begin
        incoming.bytes[incoming_length] = link_data[UNITS];
      end
      incoming_length++;
    end else if (incoming_length != 0) begin
      incoming.length = incoming_length;
      received.push_back(incoming);
      incoming_length = 0;
    end
  end

  task automatic send_frame(input frame_t frame);
    @(negedge ring_clk);
    send_cycle = ring_cycle + 1;
    for (int i = 0; i < frame.length; i++) begin
      master_frame = 1'b1;
      master_data = frame.bytes[i];
      @(negedge ring_clk);
    end
    master_frame = 1'b0;
    master_data = 8'd0;
  endtask

  task automatic make_frame(input int hop, input bit write, input logic [7:0] address, input logic [31:0] data,
                            output frame_t frame);
    frame.length = 7;
    frame.bytes[0] = 8'(hop);
    frame.bytes[1] = {write, 7'd0};
    frame.bytes[2] = address;
    for (int i = 0; i < 4; i++) begin
      frame.bytes[3 + i] = data[8*i +: 8];
    end
    frame.bytes[7] = 8'd0;
  endtask

  task automatic wait_reply(output frame_t reply, output bit arrived);
    int cycles = 0;
    arrived = 1'b0;
    while (received.size() == 0 && cycles < REPLY_TIMEOUT) begin
      @(posedge ring_clk);
      cycles++;
    end
    if (received.size() != 0) begin
      reply = received.pop_front();
      arrived = 1'b1;
    end
  endtask

  function automatic logic [31:0] frame_data(input frame_t frame);
    return {frame.bytes[6], frame.bytes[5], frame.bytes[4], frame.bytes[3]};
  endfunction

  // one access to unit u, checked against its frame: returns the reply's error bit and data
  task automatic access(input int u, input bit write, input logic [7:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] value);
    frame_t request;
    frame_t reply;
    bit arrived;

    make_frame(u, write, address, data, request);
    if (write && address == REG_SCRATCH) begin
      pending_scratch[u] = 1'b1;
      pending_scratch_value[u] = data;
    end
    if (write && address == REG_CONTROL) begin
      pending_control[u] = 1'b1;
      pending_control_value[u] = data;
    end
    send_frame(request);
    wait_reply(reply, arrived);
    check(arrived, $sformatf("no reply to the access of unit %0d address %0d", u, address));
    error = 1'b1;
    value = 32'hx;
    if (arrived) begin
      check(reply.length == 7, $sformatf("reply of %0d bytes", reply.length));
      check(reply.bytes[0] == 8'(u - UNITS), $sformatf("reply hop count %0d", reply.bytes[0]));
      check(reply.bytes[1][7] == write && reply.bytes[1][5:0] == 6'd0, "reply control byte changed");
      check(reply.bytes[2] == address, "reply address changed");
      error = reply.bytes[1][6];
      value = frame_data(reply);
      if (write || error) begin
        check(value == data, "data bytes changed by a write or an error");
      end
    end
    // let the register monitor settle before the write is no longer in flight
    repeat (4) @(posedge clk);
    pending_scratch[u] = 1'b0;
    pending_control[u] = 1'b0;
  endtask

  task automatic write_expect(input int u, input logic [7:0] address, input logic [31:0] data, input bit expect_error);
    bit error;
    logic [31:0] value;
    access(u, 1'b1, address, data, error, value);
    check(error == expect_error, $sformatf("write unit %0d address %0d error %b, expected %b", u, address, error, expect_error));
  endtask

  task automatic read_expect(input int u, input logic [7:0] address, input logic [31:0] expected, input bit expect_error);
    bit error;
    logic [31:0] value;
    access(u, 1'b0, address, 32'h5555_AAAA, error, value);
    check(error == expect_error, $sformatf("read unit %0d address %0d error %b, expected %b", u, address, error, expect_error));
    if (!expect_error) begin
      check(value == expected, $sformatf("read unit %0d address %0d gave %h, expected %h", u, address, value, expected));
    end
  endtask

  task automatic reset_all();
    monitor_on = 1'b0;
    rst_n = '0;
    ring_rst_n = '0;
    repeat (6) @(posedge ring_clk);
    rst_n = '1;
    ring_rst_n = '1;
    repeat (10) @(posedge ring_clk);
    for (int u = 0; u < UNITS; u++) begin
      ops_model[u] = ops_done[u];
    end
    monitor_on = 1'b1;
  endtask

  task automatic core_reset(input int u, input int cycles);
    @(negedge clk);
    rst_n[u] = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n[u] = 1'b1;
    wait (core_rst[u] == 1'b0);
  endtask

  task automatic ring_reset_all(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = '0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = '1;
    for (int u = 0; u < UNITS; u++) begin
      wait (ring_rst[u] == 1'b0);
    end
  endtask

  // hop addressing, register contents and frame rules on two nodes in series
  task automatic test_hop_addressing();
    frame_t request;
    frame_t reply;
    bit arrived;

    for (int u = 0; u < UNITS; u++) begin
      read_expect(u, REG_ID, ID_VALUE, 1'b0);
      read_expect(u, REG_CONTROL, CONTROL_RESET, 1'b0);
      read_expect(u, REG_STATUS, 32'd0, 1'b0);
      read_expect(u, REG_SCRATCH, 32'd0, 1'b0);
    end

    write_expect(1, REG_SCRATCH, 32'hA5A5_1111, 1'b0);
    check(scratch[1] == 32'hA5A5_1111 && scratch[0] == 32'd0, "write to unit 1 did not change unit 1 alone");
    write_expect(0, REG_SCRATCH, 32'h5A5A_2222, 1'b0);
    check(scratch[0] == 32'h5A5A_2222 && scratch[1] == 32'hA5A5_1111, "write to unit 0 did not change unit 0 alone");
    read_expect(0, REG_SCRATCH, 32'h5A5A_2222, 1'b0);
    read_expect(1, REG_SCRATCH, 32'hA5A5_1111, 1'b0);

    write_expect(1, REG_CONTROL, 32'hFFFF_FA00, 1'b0);
    check(op_enable[1] == 1'b0 && throttle[1] == 4'hA, "CONTROL write of unit 1 not applied");
    check(op_enable[0] == 1'b1 && throttle[0] == 4'h0, "CONTROL of unit 0 changed");
    read_expect(1, REG_CONTROL, 32'h0000_0A00, 1'b0);
    read_expect(0, REG_CONTROL, CONTROL_RESET, 1'b0);

    // read-only registers and addresses without a register
    write_expect(0, REG_ID, 32'h1234_5678, 1'b1);
    write_expect(0, REG_OPS_DONE, 32'h1234_5678, 1'b1);
    write_expect(1, REG_ROW_MAX, 32'h1234_5678, 1'b1);
    write_expect(1, REG_ROW_SUM, 32'h1234_5678, 1'b1);
    read_expect(0, 8'h07, 32'd0, 1'b1);
    write_expect(0, 8'hFF, 32'h1234_5678, 1'b1);
    read_expect(0, REG_ID, ID_VALUE, 1'b0);
    read_expect(0, REG_SCRATCH, 32'h5A5A_2222, 1'b0);

    // STATUS: busy, first error code, clear by writing 1
    @(negedge clk);
    stat_busy[1] = 1'b1;
    err_event[1] = 1'b1;
    err_code[1] = 4'd3;
    @(negedge clk);
    err_code[1] = 4'd2;
    @(negedge clk);
    err_event[1] = 1'b0;
    read_expect(1, REG_STATUS, 32'h0000_0033, 1'b0);
    read_expect(0, REG_STATUS, 32'h0000_0000, 1'b0);
    write_expect(1, REG_STATUS, 32'h0000_0000, 1'b0);
    read_expect(1, REG_STATUS, 32'h0000_0033, 1'b0);
    write_expect(1, REG_STATUS, 32'h0000_0002, 1'b0);
    read_expect(1, REG_STATUS, 32'h0000_0001, 1'b0);
    @(negedge clk);
    stat_busy[1] = 1'b0;

    // row results and the operation count
    @(negedge clk);
    row_max_valid[0] = 1'b1;
    row_max[0] = 19'h5_1234;
    row_sum_valid[0] = 1'b1;
    row_sum[0] = 32'h3F80_0001;
    ops_done_inc[0] = 2'd3;
    repeat (5) @(negedge clk);
    row_max_valid[0] = 1'b0;
    row_sum_valid[0] = 1'b0;
    ops_done_inc[0] = 2'd0;
    read_expect(0, REG_ROW_MAX, 32'h0005_1234, 1'b0);
    read_expect(0, REG_ROW_SUM, 32'h3F80_0001, 1'b0);
    read_expect(0, REG_OPS_DONE, 32'd15, 1'b0);
    read_expect(1, REG_OPS_DONE, 32'd0, 1'b0);

    // a frame for neither unit passes with its hop count two lower
    make_frame(5, 1'b1, REG_SCRATCH, 32'hDEAD_BEEF, request);
    send_frame(request);
    wait_reply(reply, arrived);
    check(arrived && reply.length == 7 && reply.bytes[0] == 8'd3 && reply.bytes[1] == 8'h80, "frame for hop 5 not passed on");
    check(scratch[0] == 32'h5A5A_2222 && scratch[1] == 32'hA5A5_1111, "frame for hop 5 changed a register");
    check(return_cycle - send_cycle == 20, $sformatf("trip through two nodes took %0d ring cycles", return_cycle - send_cycle));

    // an addressed node with an idle core adds three cycles for the handshake
    make_frame(0, 1'b0, REG_ID, 32'd0, request);
    send_frame(request);
    wait_reply(reply, arrived);
    check(arrived && frame_data(reply) == ID_VALUE, "read of unit 0 failed");
    check(return_cycle - send_cycle == 23, $sformatf("trip with an access took %0d ring cycles", return_cycle - send_cycle));

    // a short frame is forwarded, hop count lowered, and not acted on
    make_frame(0, 1'b1, REG_SCRATCH, 32'hDEAD_BEEF, request);
    request.length = 4;
    send_frame(request);
    wait_reply(reply, arrived);
    check(arrived && reply.length == 4 && reply.bytes[0] == 8'd254, $sformatf("short frame came back as %0d bytes", reply.length));
    check(arrived && reply.bytes[1] == 8'h80 && reply.bytes[2] == REG_SCRATCH && reply.bytes[3] == 8'hEF, "short frame bytes changed");
    check(scratch[0] == 32'h5A5A_2222, "short frame changed a register");

    // bytes that arrive while a node holds or sends a frame are ignored
    make_frame(1, 1'b0, REG_ID, 32'd0, request);
    send_frame(request);
    make_frame(0, 1'b1, REG_SCRATCH, 32'hDEAD_BEEF, request);
    send_frame(request);
    wait_reply(reply, arrived);
    check(arrived && reply.bytes[0] == 8'hFF && frame_data(reply) == ID_VALUE, "first of two close frames lost");
    repeat (60) @(posedge ring_clk);
    check(received.size() == 0, "second of two close frames passed on");
    received.delete();
    check(scratch[0] == 32'h5A5A_2222, "second of two close frames acted on");
  endtask

  // ring reset after writes, with the core busy: the registers keep their values
  task automatic test_ring_reset(input int writes);
    activity = 1'b1;
    repeat (20) @(posedge clk);
    write_expect(0, REG_CONTROL, 32'h0000_0500, 1'b0);
    if (writes > 1) begin
      write_expect(0, REG_SCRATCH, 32'h0BAD_CAFE, 1'b0);
    end
    write_expect(1, REG_SCRATCH, 32'h1357_9BDF, 1'b0);
    repeat (3) @(posedge ring_clk);
    ring_reset_all(5);

    // an access on the first ring cycle after the reset ends
    read_expect(0, REG_CONTROL, 32'h0000_0500, 1'b0);
    repeat (100) @(posedge ring_clk);
    check(op_enable[0] == 1'b0 && throttle[0] == 4'h5, "CONTROL lost over the ring reset");
    check(scratch[0] == ((writes > 1) ? 32'h0BAD_CAFE : 32'd0), "SCRATCH of unit 0 changed over the ring reset");
    check(scratch[1] == 32'h1357_9BDF, "SCRATCH of unit 1 changed over the ring reset");
    read_expect(0, REG_SCRATCH, scratch[0], 1'b0);
    read_expect(1, REG_SCRATCH, 32'h1357_9BDF, 1'b0);
    write_expect(0, REG_SCRATCH, 32'h2468_ACE0, 1'b0);
    check(scratch[0] == 32'h2468_ACE0, "write after the ring reset not applied");
    activity = 1'b0;
  endtask

  // ring reset at many points of a write: the frame is dropped, the write is
  // applied whole or not at all, and the next access works
  task automatic test_ring_reset_mid_transfer();
    frame_t request;
    int applied = 0;
    int dropped = 0;
    logic [31:0] old_value;
    logic [31:0] value;

    activity = 1'b1;
    for (int step = 0; step < 80; step++) begin
      value = 32'hC000_0000 | 32'(step);
      old_value = scratch[0];
      make_frame(0, 1'b1, REG_SCRATCH, value, request);
      pending_scratch[0] = 1'b1;
      pending_scratch_value[0] = value;
      fork
        send_frame(request);
        begin
          #(60000 + step * 1130);
          ring_reset_all(2);
        end
      join
      repeat (40) @(posedge ring_clk);
      pending_scratch[0] = 1'b0;
      received.delete();
      check(scratch[0] == old_value || scratch[0] == value, "SCRATCH neither old nor new after a ring reset");
      if (scratch[0] == value) begin
        applied++;
      end else begin
        dropped++;
      end
      read_expect(0, REG_SCRATCH, scratch[0], 1'b0);
      read_expect(1, REG_ID, ID_VALUE, 1'b0);
    end
    $display("NOTE ring reset during a write: applied %0d, not applied %0d", applied, dropped);
    check(applied > 0 && dropped > 0, "sweep did not reach both outcomes");
    activity = 1'b0;
  endtask

  // ring edge log of unit 0: pin, ring_rst and input strobe as each ring edge samples them
  logic edge_log_on = 1'b0;
  logic edge_pin [$];
  logic edge_rst [$];
  logic edge_frame [$];

  always @(posedge ring_clk) begin
    if (edge_log_on) begin
      edge_pin.push_back(ring_rst_n[0]);
      edge_rst.push_back(ring_rst[0]);
      edge_frame.push_back(link_frame[0]);
    end
  end

  task automatic edge_log_start();
    edge_pin.delete();
    edge_rst.delete();
    edge_frame.delete();
    @(negedge ring_clk);
    edge_log_on = 1'b1;
  endtask

  function automatic int first_level(ref logic q [$], input logic level, input int from);
    for (int i = from; i < q.size(); i++) begin
      if (q[i] === level) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int last_high(ref logic q [$]);
    for (int i = q.size() - 1; i >= 0; i--) begin
      if (q[i] === 1'b1) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic string rel(input string base, input int n);
    return (n < 0) ? $sformatf("%s-%0d", base, -n) : $sformatf("%s+%0d", base, n);
  endfunction

  function automatic string frames_out();
    string text = "";
    foreach (received[i]) begin
      text = {text, $sformatf(" [%0d bytes:", received[i].length)};
      for (int b = 0; b < received[i].length && b < 8; b++) begin
        text = {text, $sformatf(" %h", received[i].bytes[b])};
      end
      text = {text, "]"};
    end
    return text;
  endfunction

  // write frame to unit 0 with a pulse on its ring reset pin: the pin falls at
  // offset ps after ring edge R+after, R the edge that samples byte 0, and rises
  // 1.3 ns later, or one ring cycle later if long
  task automatic pulse_trial(input int after, input bit long_pulse, input int offset, input logic [31:0] value,
                             input bit note, input string label);
    frame_t request;
    logic [31:0] old_value;
    int r;
    int rst_first;
    int rst_last;
    int pin_low;
    string hit;
    string outcome;

    old_value = scratch[0];
    make_frame(0, 1'b1, REG_SCRATCH, value, request);
    check(received.size() == 0, $sformatf("%s: frames left over before the trial:%s", label, frames_out()));
    received.delete();
    edge_log_start();
    @(posedge ring_clk);
    fork
      begin
        repeat (4) @(posedge ring_clk);
        send_frame(request);
      end
      begin
        repeat (5 + after) @(posedge ring_clk);
        #(offset);
        ring_rst_n[0] = 1'b0;
        if (long_pulse) begin
          @(posedge ring_clk);
          #(offset);
        end else begin
          #1300;
        end
        ring_rst_n[0] = 1'b1;
      end
    join
    repeat (60) @(posedge ring_clk);
    edge_log_on = 1'b0;

    r = first_level(edge_frame, 1'b1, 0);
    rst_first = first_level(edge_rst, 1'b1, 0);
    rst_last = last_high(edge_rst);
    pin_low = first_level(edge_pin, 1'b0, 0);
    hit = $sformatf("byte 0 at edge R, pin low at %s, ring_rst high at %s..%s",
                    (pin_low < 0) ? "no edge" : rel("R", pin_low - r), rel("R", rst_first - r), rel("R", rst_last - r));
    check(r >= 0 && rst_first - r == after + 3 && rst_last - r == after + 4 + int'(long_pulse)
          && first_level(edge_rst, 1'b0, rst_first) == rst_last + 1,
          $sformatf("%s: edges missed: %s", label, hit));
    check(long_pulse ? (pin_low - r == after + 1) : (pin_low < 0), $sformatf("%s: pin %s", label, hit));
    check(received.size() == 0, $sformatf("%s: frames came out of the ring:%s", label, frames_out()));
    check(scratch[0] == old_value, $sformatf("%s: SCRATCH %h, expected %h", label, scratch[0], old_value));
    outcome = (scratch[0] == old_value) ? "kept" : "written";
    if (note) begin
      $display("NOTE %s: %s; %0d frames out, SCRATCH %s", label, hit, received.size(), outcome);
    end
    received.delete();

    // the next accesses work
    write_expect(0, REG_SCRATCH, ~value, 1'b0);
    read_expect(0, REG_SCRATCH, ~value, 1'b0);
    read_expect(1, REG_ID, ID_VALUE, 1'b0);
  endtask

  // ring reset pulses while a write frame to unit 0 is received
  task automatic test_ring_reset_pulse_in_frame();
    int trials = 0;
    activity = 1'b1;
    write_expect(0, REG_SCRATCH, 32'h600D_0000, 1'b0);
    pulse_trial(0, 1'b0, 1000, 32'h4149_9D2A, 1'b1, "pulse after byte 0");
    pulse_trial(1, 1'b0, 1000, 32'h4149_9D2A, 1'b1, "pulse after byte 1");
    pulse_trial(0, 1'b1, 1000, 32'h4149_9D2A, 1'b1, "pin low one cycle after byte 0");
    // sweep: the reset acts first on ring edge R-1 (long pulses only) to R+8
    for (int after = -4; after <= 5; after++) begin
      for (int offset = 1000; offset <= 8500; offset += 7500) begin
        for (int long_pulse = 0; long_pulse < 2; long_pulse++) begin
          if (after == -4 && long_pulse == 0) begin
            continue;
          end
          pulse_trial(after, 1'(long_pulse), offset, 32'hB000_0000 | 32'(trials), 1'b0,
                      $sformatf("sweep after %s width %0d offset %0d", rel("R", after), long_pulse, offset));
          trials++;
        end
      end
    end
    $display("NOTE sweep: %0d pulses, ring_rst first high on R-1 (long) and R to R+8", trials);
    activity = 1'b0;
  endtask

  // pin of unit 0 low, released 1 ns after ring edge Q; byte 0 of a write
  // frame is sampled on edge Q+k, or with k = 0 on the first edge after ring_rst fell
  task automatic release_trial(input int k, input logic [31:0] value, input bit expect_whole, input string label);
    frame_t request;
    logic [31:0] old_value;
    int r;
    int rise;
    int rst_last;
    string hit;
    string outcome;

    old_value = scratch[0];
    make_frame(0, 1'b1, REG_SCRATCH, value, request);
    check(received.size() == 0, $sformatf("%s: frames left over before the trial:%s", label, frames_out()));
    received.delete();
    edge_log_start();
    ring_rst_n[0] = 1'b0;
    wait (ring_rst[0] == 1'b1);
    repeat (2) @(posedge ring_clk);
    #1000;
    ring_rst_n[0] = 1'b1;
    if (k == 0) begin
      wait (ring_rst[0] == 1'b0);
      write_expect(0, REG_SCRATCH, value, 1'b0);
    end else begin
      repeat (k - 1) @(posedge ring_clk);
      send_frame(request);
    end
    repeat (60) @(posedge ring_clk);
    edge_log_on = 1'b0;

    r = first_level(edge_frame, 1'b1, 0);
    rise = first_level(edge_pin, 1'b1, first_level(edge_pin, 1'b0, 0));
    rst_last = last_high(edge_rst);
    hit = $sformatf("pin high from edge Q+1, ring_rst high up to %s, byte 0 at %s", rel("Q", rst_last - rise + 1), rel("Q", r - rise + 1));
    check(r >= 0 && rise >= 0 && rst_last - rise + 1 == 4, $sformatf("%s: ring_rst missed: %s", label, hit));
    check(r - rise + 1 == ((k == 0) ? 5 : k), $sformatf("%s: byte 0 edge missed: %s", label, hit));
    if (expect_whole) begin
      check(scratch[0] == value, $sformatf("%s: SCRATCH %h, expected %h", label, scratch[0], value));
      check(received.size() == 0, $sformatf("%s: more frames came out:%s", label, frames_out()));
    end else begin
      check(received.size() == 0, $sformatf("%s: frames came out of the ring:%s", label, frames_out()));
      check(scratch[0] == old_value, $sformatf("%s: SCRATCH %h, expected %h", label, scratch[0], old_value));
    end
    outcome = expect_whole ? "reply checked" : $sformatf("%0d frames out", received.size());
    if (scratch[0] == value) begin
      outcome = {outcome, ", SCRATCH written"};
    end else begin
      outcome = {outcome, (scratch[0] == old_value) ? ", SCRATCH kept" : ", SCRATCH changed"};
    end
    $display("NOTE %s: %s; %s", label, hit, outcome);
    received.delete();

    // the next accesses work
    write_expect(0, REG_SCRATCH, ~value, 1'b0);
    read_expect(0, REG_SCRATCH, ~value, 1'b0);
    read_expect(1, REG_ID, ID_VALUE, 1'b0);
  endtask

  // a write frame to unit 0 that starts while its ring reset still acts
  task automatic test_frame_at_ring_reset_end();
    activity = 1'b1;
    write_expect(0, REG_SCRATCH, 32'h600D_0000, 1'b0);
    for (int k = 1; k <= 4; k++) begin
      release_trial(k, 32'h4149_9D2A + 32'(k), 1'b0, $sformatf("byte 0 on edge %0d after the rise", k));
    end
    release_trial(0, 32'h4149_9D2A, 1'b1, "byte 0 on the first edge after ring_rst fell");
    activity = 1'b0;
  endtask

  // core reset after writes, with the core busy: defaults, and no reload later
  task automatic test_core_reset(input int writes);
    activity = 1'b1;
    repeat (20) @(posedge clk);
    write_expect(0, REG_CONTROL, 32'h0000_0700, 1'b0);
    if (writes > 1) begin
      write_expect(0, REG_SCRATCH, 32'h0BAD_CAFE, 1'b0);
    end
    write_expect(1, REG_SCRATCH, 32'h1357_9BDF, 1'b0);
    write_expect(1, REG_CONTROL, 32'h0000_0300, 1'b0);
    repeat (5) @(posedge ring_clk);
    core_reset(0, 30);
    check(op_enable[0] == 1'b1 && throttle[0] == 4'h0 && scratch[0] == 32'd0, "unit 0 registers not at reset values");
    check(op_enable[1] == 1'b0 && throttle[1] == 4'h3 && scratch[1] == 32'h1357_9BDF, "unit 1 registers changed by the reset of unit 0");

    // an access on the first ring cycle after the reset ends
    read_expect(0, REG_CONTROL, CONTROL_RESET, 1'b0);
    repeat (200) @(posedge ring_clk);
    check(op_enable[0] == 1'b1 && throttle[0] == 4'h0 && scratch[0] == 32'd0, "unit 0 registers reloaded after the reset");
    read_expect(0, REG_SCRATCH, 32'd0, 1'b0);
    read_expect(1, REG_SCRATCH, 32'h1357_9BDF, 1'b0);
    write_expect(0, REG_SCRATCH, 32'h2468_ACE0, 1'b0);
    check(scratch[0] == 32'h2468_ACE0, "write after the core reset not applied");
    activity = 1'b0;
  endtask

  // accesses while the core is in reset: error bit, nothing changed
  task automatic test_write_during_core_reset();
    activity = 1'b1;
    write_expect(0, REG_SCRATCH, 32'h1111_2222, 1'b0);
    @(negedge clk);
    rst_n[0] = 1'b0;
    repeat (30) @(negedge clk);
    write_expect(0, REG_SCRATCH, 32'h3333_4444, 1'b1);
    write_expect(0, REG_CONTROL, 32'h0000_0F00, 1'b1);
    read_expect(0, REG_ID, ID_VALUE, 1'b1);
    // the other unit is reached through the node of the one in reset
    write_expect(1, REG_SCRATCH, 32'h5555_6666, 1'b0);
    check(scratch[0] == 32'd0 && op_enable[0] == 1'b1 && throttle[0] == 4'h0, "unit 0 changed during its reset");
    rst_n[0] = 1'b1;
    wait (core_rst[0] == 1'b0);
    repeat (200) @(posedge clk);
    check(scratch[0] == 32'd0 && op_enable[0] == 1'b1 && throttle[0] == 4'h0, "write during the reset applied after it");
    read_expect(0, REG_SCRATCH, 32'd0, 1'b0);
    read_expect(1, REG_SCRATCH, 32'h5555_6666, 1'b0);
    activity = 1'b0;
  endtask

  // core resets of 1 to 3 cycles at many phases of a write: either the write
  // takes effect and the frame has no error, or neither
  int   trial_value;
  logic trial_watch = 1'b0;
  logic trial_in_reset;
  logic trial_seen_reset;
  logic trial_before;
  logic trial_after;

  always @(posedge clk) begin
    if (trial_watch) begin
      if (core_rst[0]) begin
        trial_in_reset = 1'b1;
        trial_seen_reset = 1'b1;
      end else begin
        trial_in_reset = 1'b0;
      end
      if (scratch[0] == 32'(trial_value)) begin
        if (trial_seen_reset && !trial_in_reset) begin
          trial_after = 1'b1;
        end else begin
          trial_before = 1'b1;
        end
      end
    end
  end

  task automatic test_short_core_reset();
    frame_t request;
    frame_t reply;
    bit arrived;
    int error_count = 0;
    int after_count = 0;
    int before_count = 0;
    int offset;

    for (int width = 1; width <= 3; width++) begin
      for (int step = 0; step < 140; step++) begin
        trial_value = 32'h7000_0000 | (width << 16) | step;
        offset = 20000 + step * 910;
        make_frame(0, 1'b1, REG_SCRATCH, 32'(trial_value), request);
        pending_scratch[0] = 1'b1;
        pending_scratch_value[0] = 32'(trial_value);
        trial_in_reset = 1'b0;
        trial_seen_reset = 1'b0;
        trial_before = 1'b0;
        trial_after = 1'b0;
        trial_watch = 1'b1;
        fork
          send_frame(request);
          begin
            #(offset);
            rst_n[0] = 1'b0;
            #(width * 2 * CLK_HALF);
            rst_n[0] = 1'b1;
          end
        join
        wait_reply(reply, arrived);
        check(arrived, "no reply after a short core reset");
        repeat (60) @(posedge ring_clk);
        trial_watch = 1'b0;
        pending_scratch[0] = 1'b0;
        if (arrived) begin
          if (reply.bytes[1][6]) begin
            error_count++;
            check(!trial_after && scratch[0] != 32'(trial_value),
                  $sformatf("width %0d step %0d: write took effect after the reset but the frame reports an error", width, step));
          end else if (trial_after) begin
            after_count++;
            check(scratch[0] == 32'(trial_value), $sformatf("width %0d step %0d: write lost after the reset", width, step));
          end else begin
            before_count++;
            check(trial_before && scratch[0] == 32'd0,
                  $sformatf("width %0d step %0d: frame without error, write never seen", width, step));
          end
        end
        check(trial_seen_reset, $sformatf("width %0d step %0d: reset pulse not seen by the core", width, step));
        read_expect(0, REG_SCRATCH, scratch[0], 1'b0);
      end
    end
    $display("NOTE short core resets: error %0d, applied after the reset %0d, applied before it %0d",
             error_count, after_count, before_count);
    check(error_count > 0 && after_count > 0, "sweep did not reach both outcomes");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "hop_addressing";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reset_all();
    case (test_name)
      "hop_addressing": test_hop_addressing();
      "ring_reset_one_write": test_ring_reset(1);
      "ring_reset_two_writes": test_ring_reset(2);
      "ring_reset_mid_transfer": test_ring_reset_mid_transfer();
      "ring_reset_pulse_in_frame": test_ring_reset_pulse_in_frame();
      "frame_at_ring_reset_end": test_frame_at_ring_reset_end();
      "core_reset_one_write": test_core_reset(1);
      "core_reset_two_writes": test_core_reset(2);
      "write_during_core_reset": test_write_during_core_reset();
      "short_core_reset": test_short_core_reset();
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
