`timescale 1ns/1ps

module vpu_tb;

  localparam int MAX_OPS = 256;
  localparam int MAX_BEATS = 1024;
  localparam int MAX_RESULTS = 1024;
  localparam logic [31:0] CASE_MARKER = 32'h5650_5543;
  localparam logic [31:0] NO_STALL = 32'hFFFF_FFFF;

  // outputs are sampled this long before each rising edge of clk
  localparam real SAMPLE_LEAD_NS = 0.05;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_OPS_DONE = 8'h03;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [7:0] REG_ROW_MAX = 8'h05;
  localparam logic [7:0] REG_ROW_SUM = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4A56_0108;

  // clocks and resets
  real period_ns = 1.25;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.3;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clk_on = 1'b1;
  bit ring_clk_on = 1'b1;
  event clk_sample;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint unsigned cycle = 0;
  int rst_edges = 0;
  int cycles_since_reset = 0;

  // ports
  logic op_valid = 1'b0;
  logic op_ready;
  logic [63:0] op_data = '0;
  logic tile_valid = 1'b0;
  logic tile_ready;
  logic [127:0] tile_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [127:0] res_data;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_phase;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  vpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // run state
  string test_name = "";
  int unsigned seed = 1;
  int errors = 0;
  bit armed = 1'b0;
  real watchdog_ns = 100000.0;

  function automatic void miss(string message);
    errors++;
    if (errors <= 40)
      $display("MISS at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d misses in test %s", errors, test_name);
      $error("testbench found %0d misses", errors);
    end
    $finish;
  endtask

  // xorshift, so that a seed gives the same stimulus in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random_word() % 100) < percent;
  endfunction

  // clock generators; a stopped clock stays low
  task automatic core_clock();
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD_NS);
      if (!clk && clk_on)
        -> clk_sample;
      #(SAMPLE_LEAD_NS);
      if (clk_on || clk)
        clk = ~clk;
    end
  endtask

  task automatic ring_clock();
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      if (ring_clk_on || ring_clk)
        ring_clk = ~ring_clk;
    end
  endtask

  task automatic stop_clocks();
    clk_on = 1'b0;
    ring_clk_on = 1'b0;
    wait (!clk && !ring_clk);
    #(ring_period_ns);
  endtask

  task automatic start_clocks();
    clk_on = 1'b1;
    ring_clk_on = 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      rst_edges++;
    else
      rst_edges = 0;
  end

  // segment data
  logic [31:0] info_mem [16];
  logic [63:0] op_mem [MAX_OPS];
  logic [127:0] beat_mem [MAX_BEATS];
  logic [127:0] result_mem [MAX_RESULTS];
  longint unsigned result_cycle [MAX_RESULTS];
  string segment_label = "";
  int n_ops = 0;
  int n_beats = 0;
  int n_results = 0;
  int op_index = 0;
  int beat_index = 0;
  int res_count = 0;
  int res_allowed = 0;
  bit segment_active = 1'b0;
  bit beat_to_param [MAX_BEATS];
  int beat_load [MAX_BEATS];
  int beat_in_load [MAX_BEATS];
  longint unsigned last_beat_cycle = 0;
  bit abort_drivers = 1'b0;
  bit hold_tiles = 1'b0;
  bit hold_ops = 1'b0;

  // a pair load into an idle unit: the port must take a beat on every edge
  // from the fourth after the LOAD's transfer until the load's last beat
  bit room_watch = 1'b0;
  int room_last_beat = 0;
  longint unsigned room_from = 0;
  longint unsigned room_end = 0;

  // bench traffic shaping
  int unsigned op_gap_pct = 0;
  int unsigned tile_gap_pct = 0;
  int unsigned res_stall_pct = 0;
  logic [31:0] stall_at = NO_STALL;
  int stall_length = 0;
  int stall_left = 0;

  // CONTROL as written by the bench
  bit op_enable = 1'b1;
  bit op_enable_known = 1'b1;

  // port sampling, just before each rising edge
  bit op_fire = 1'b0;
  bit tile_fire = 1'b0;
  bit res_fire = 1'b0;
  bit res_waiting = 1'b0;
  logic [127:0] res_held = '0;

  always @(clk_sample) begin
    op_fire = op_valid && op_ready;
    tile_fire = tile_valid && tile_ready;
    res_fire = res_valid && res_ready;

    if (!rst_n)
      cycles_since_reset = 0;
    else
      cycles_since_reset++;

    // ready and valid low from the fourth edge of a core reset, and in test mode
    if (!rst_n && rst_edges >= 4 && (op_ready !== 1'b0 || tile_ready !== 1'b0 || res_valid !== 1'b0))
      miss($sformatf("port active %0d edges into the core reset: op_ready %b tile_ready %b res_valid %b",
                     rst_edges, op_ready, tile_ready, res_valid));
    if (test_mode && (op_ready !== 1'b0 || tile_ready !== 1'b0 || res_valid !== 1'b0))
      miss($sformatf("port active in test mode: op_ready %b tile_ready %b res_valid %b",
                     op_ready, tile_ready, res_valid));

    if (armed) begin
      if (op_enable_known && !op_enable && op_ready === 1'b1)
        miss("op_ready high while CONTROL op_enable is 0");

      // a result word is held until it is taken, unless a reset cuts it
      if (res_waiting && rst_n && cycles_since_reset > 8 && !test_mode) begin
        if (res_valid !== 1'b1)
          miss("res_valid fell before the word was taken");
        else if (res_data !== res_held)
          miss($sformatf("res_data changed while waiting: %h became %h", res_held, res_data));
      end
      res_waiting = res_valid === 1'b1 && res_ready !== 1'b1;
      res_held = res_data;

      if (op_fire)
        note_op(op_data);

      // ready while the load has room for the next beat
      if (room_watch) begin
        if (op_fire && op_index == 0)
          room_from = cycle + 4;
        if (room_from != 0 && cycle >= room_from && beat_index >= 1 && beat_index <= room_last_beat
            && tile_valid === 1'b1 && tile_ready !== 1'b1)
          miss($sformatf("%s: tile_ready low %0d cycles after the LOAD with beat %0d of %0d waiting",
                         segment_label, cycle - room_from + 4, beat_index, room_last_beat + 1));
        if (tile_fire && beat_index == room_last_beat)
          room_end = cycle;
      end

      // A parameter load takes two beats at once, then one in four cycles.
      // A running pair load takes a beat every cycle. Up to two beats wait in
      // the skid buffer before their LOAD starts, so with no gaps from the
      // DMA engine every beat from the fourth on follows the one before.
      if (tile_fire) begin
        if (beat_index > 0 && beat_index < MAX_BEATS && beat_to_param[beat_index]
            && beat_in_load[beat_index] >= 2 && cycle - last_beat_cycle < 4)
          miss($sformatf("%s: parameter beats %0d cycles apart", segment_label, cycle - last_beat_cycle));
        if (beat_index > 0 && beat_index < MAX_BEATS && !beat_to_param[beat_index] && tile_gap_pct == 0
            && !hold_tiles && beat_in_load[beat_index] >= 3 && cycle - last_beat_cycle != 1)
          miss($sformatf("%s: pair load beat %0d taken %0d cycles after the one before", segment_label,
                         beat_in_load[beat_index], cycle - last_beat_cycle));
        last_beat_cycle = cycle;
      end
      if (res_fire)
        take_result(res_data);
    end
  end

  // a DRAIN that the unit will run allows its words on the result port
  function automatic void note_op(logic [63:0] word);
    if (word[63:60] == 4'd2 && word[30:29] >= 2'd2 && int'(word[28:21]) + int'(word[43:36]) <= 255)
      res_allowed += int'(word[43:36]) + 1;
  endfunction

  function automatic void take_result(logic [127:0] data);
    if (!segment_active)
      miss($sformatf("result word %h with no operations sent", data));
    else if (res_count >= n_results)
      miss($sformatf("%s: result word %0d (%h) beyond the %0d expected", segment_label, res_count, data,
                     n_results));
    else if (res_count >= res_allowed)
      miss($sformatf("%s: result word %0d sent before its DRAIN was accepted", segment_label, res_count));
    else if (data !== result_mem[res_count])
      miss($sformatf("%s: result word %0d expected %h, seen %h", segment_label, res_count,
                     result_mem[res_count], data));
    if (res_count < MAX_RESULTS)
      result_cycle[res_count] = cycle;
    res_count++;
    if (stall_at != NO_STALL && res_count == int'(stall_at) + 1)
      stall_left = stall_length;
  endfunction

  // operand buffer
  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      res_ready = 1'b0;
    end else begin
      res_ready = !chance(res_stall_pct);
    end
  end

  // command processor
  task automatic drive_ops();
    while (op_index < n_ops && !abort_drivers) begin
      @(negedge clk);
      if (op_valid && op_fire) begin
        op_index++;
        op_valid = 1'b0;
      end
      if (!abort_drivers && !hold_ops && op_index < n_ops && !op_valid && !chance(op_gap_pct)) begin
        op_valid = 1'b1;
        op_data = op_mem[op_index];
      end
    end
    op_valid = 1'b0;
  endtask

  // DMA engine
  task automatic drive_tiles();
    while (beat_index < n_beats && !abort_drivers) begin
      @(negedge clk);
      if (tile_valid && tile_fire) begin
        beat_index++;
        tile_valid = 1'b0;
      end
      if (!abort_drivers && !hold_tiles && beat_index < n_beats && !tile_valid && !chance(tile_gap_pct)) begin
        tile_valid = 1'b1;
        tile_data = beat_mem[beat_index];
      end
    end
    tile_valid = 1'b0;
  endtask

  // segments

  task automatic load_segment(string run_name, string name);
    string base;
    base = {"tests/cases/", run_name, "/", name};
    for (int i = 0; i < 16; i++)
      info_mem[i] = '0;
    $readmemh({base, ".info.hex"}, info_mem);
    if (info_mem[0] != CASE_MARKER) begin
      miss($sformatf("case %s cannot be read", base));
      finish_run();
    end
    n_ops = int'(info_mem[1]);
    n_beats = int'(info_mem[2]);
    if (n_ops > MAX_OPS || n_beats > MAX_BEATS || int'(info_mem[3]) > MAX_RESULTS) begin
      miss($sformatf("case %s is larger than the testbench's memories", base));
      finish_run();
    end
    $readmemh({base, ".ops.hex"}, op_mem);
    $readmemh({base, ".tiles.hex"}, beat_mem);
    $readmemh({base, ".results.hex"}, result_mem);
    segment_label = {run_name, "/", name};

    // which LOAD takes each beat
    begin
      int beat;
      beat = 0;
      for (int i = 0; i < n_ops; i++) begin
        logic [63:0] word;
        word = op_mem[i];
        if (word[63:60] == 4'd1 && (word[53:52] < 2'd2 ? int'(word[51:44]) + int'(word[43:36])
                                                       : int'(word[51:44]) + 4 * int'(word[43:36]) + 3) <= 255)
          for (int k = 0; k <= int'(word[43:36]) && beat < MAX_BEATS; k++) begin
            beat_to_param[beat] = word[53];
            beat_load[beat] = i;
            beat_in_load[beat] = k;
            beat++;
          end
      end
    end
  endtask

  task automatic start_segment();
    op_index = 0;
    beat_index = 0;
    res_count = 0;
    res_allowed = 0;
    n_results = int'(info_mem[3]);
    stall_at = info_mem[10];
    stall_length = int'(info_mem[11]);
    stall_left = 0;
    abort_drivers = 1'b0;
    segment_active = 1'b1;
    fork
      drive_ops();
      drive_tiles();
    join_none
  endtask

  // after a core reset: the words seen so far were checked, and nothing more may come
  task automatic cut_segment();
    abort_drivers = 1'b1;
    n_results = res_count;
    @(negedge clk);
    op_valid = 1'b0;
    tile_valid = 1'b0;
  endtask

  task automatic wait_segment_done();
    int waited;
    int limit;
    waited = 0;
    limit = 40000 + 4000 * n_ops;
    while (!(op_index == n_ops && beat_index == n_beats && res_count == n_results)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        miss($sformatf("%s timed out: %0d of %0d operations, %0d of %0d tile beats, %0d of %0d result words",
                       segment_label, op_index, n_ops, beat_index, n_beats, res_count, n_results));
        finish_run();
      end
    end
  endtask

  // registers once every operation has finished
  task automatic check_registers();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] mask;
    bit error;
    int polls;

    polls = 0;
    do begin
      ring_read(REG_STATUS, status, error);
      polls++;
    end while (status[0] && polls < 40);
    if (error || status[0])
      miss($sformatf("%s: STATUS %h (frame error %b) after every operation finished", segment_label, status, error));

    mask = info_mem[8];
    if (mask[0]) begin
      if (status[1] !== info_mem[4][1] || status[7:4] !== info_mem[4][7:4])
        miss($sformatf("%s: STATUS error bit %b code %0d, expected %b code %0d", segment_label, status[1],
                       status[7:4], info_mem[4][1], info_mem[4][7:4]));
    end
    if (mask[1])
      ring_expect(REG_OPS_DONE, info_mem[5], "OPS_DONE");
    if (mask[2])
      ring_expect(REG_ROW_MAX, info_mem[6], "ROW_MAX");
    if (mask[3])
      ring_expect(REG_ROW_SUM, info_mem[7], "ROW_SUM");

    if (mask[0] && info_mem[4][1] && !info_mem[12][0])
      ring_write_expect(REG_STATUS, 32'h0000_0002, 1'b0);
  endtask

  task automatic play(string run_name, string name);
    load_segment(run_name, name);
    start_segment();
    wait_segment_done();
    check_registers();
  endtask

  task automatic wait_ops(int count);
    int waited;
    waited = 0;
    while (op_index < count) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        miss($sformatf("%s: operation %0d never accepted", segment_label, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_beats(int count);
    int waited;
    waited = 0;
    while (beat_index < count) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        miss($sformatf("%s: tile beat %0d never accepted", segment_label, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_results(int count);
    int waited;
    waited = 0;
    while (res_count < count) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        miss($sformatf("%s: result word %0d never sent", segment_label, count));
        finish_run();
      end
    end
  endtask

  // configuration ring master; byte 0 is the hop count, byte 1 the
  // write and error bits, byte 2 the address, bytes 3 to 6 the data
  logic [7:0] received [16];
  int received_length = 0;
  logic [7:0] frame_bytes [16];
  int frame_length = 0;
  int frames_out = 0;
  longint unsigned ring_edges = 0;
  longint unsigned sent_edge = 0;
  longint unsigned first_out_edge = 0;

  always @(posedge ring_clk)
    ring_edges++;

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      if (received_length == 0)
        first_out_edge = ring_edges;
      if (received_length < 16)
        received[received_length] = ring_out_data;
      received_length++;
    end else if (received_length > 0) begin
      for (int i = 0; i < 16; i++)
        frame_bytes[i] = received[i];
      frame_length = received_length;
      received_length = 0;
      frames_out++;
    end
  end

  task automatic ring_send(logic [55:0] frame, int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[8*i +: 8];
      if (i == 0)
        sent_edge = ring_edges;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_access(input logic [55:0] frame, input int length, output logic [55:0] reply,
                             output int reply_length);
    int previous;
    int waited;
    previous = frames_out;
    ring_send(frame, length);
    waited = 0;
    while (frames_out == previous && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    reply = '0;
    reply_length = 0;
    if (frames_out != previous) begin
      reply_length = frame_length;
      for (int i = 0; i < 7; i++)
        reply[8*i +: 8] = frame_bytes[i];
    end
  endtask

  function automatic logic [55:0] ring_frame(logic [7:0] hop, bit write, bit error, logic [7:0] address,
                                             logic [31:0] data);
    return {data, address, write, error, 6'b000000, hop};
  endfunction

  // an access of this node: the reply keeps every byte but the data of a
  // read and the error bit, and lowers the hop count to 255
  task automatic ring_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] value, output bit error);
    logic [55:0] frame;
    logic [55:0] reply;
    int length;
    frame = ring_frame(8'h00, write, 1'b0, address, data);
    ring_access(frame, 7, reply, length);
    if (length != 7) begin
      miss($sformatf("ring %s of register %h: reply of %0d bytes", write ? "write" : "read", address, length));
      value = '0;
      error = 1'b1;
      return;
    end
    if (reply[7:0] !== 8'hFF || reply[15] !== write || reply[13:8] !== 6'b0 || reply[23:16] !== address)
      miss($sformatf("ring %s of register %h: reply header %h", write ? "write" : "read", address, reply[23:0]));
    // a write, and any frame with the error bit, keeps its data bytes
    error = reply[14];
    value = reply[55:24];
    if ((write || error) && value !== data)
      miss($sformatf("ring %s of register %h: data bytes came back as %h, sent %h", write ? "write" : "read",
                     address, value, data));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output bit error);
    ring_transfer(1'b0, address, random_word(), value, error);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output bit error);
    logic [31:0] value;
    if (address == REG_CONTROL)
      op_enable_known = 1'b0;
    ring_transfer(1'b1, address, data, value, error);
    if (address == REG_CONTROL) begin
      if (!error)
        op_enable = data[0];
      op_enable_known = 1'b1;
    end
  endtask

  // bits that the register table defines
  function automatic logic [31:0] defined_bits(logic [7:0] address);
    case (address)
      REG_CONTROL: return 32'h0000_0F01;
      REG_STATUS: return 32'h0000_00F3;
      REG_ROW_MAX: return 32'h0007_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    logic [31:0] mask;
    bit error;
    mask = defined_bits(address);
    ring_read(address, value, error);
    if (error)
      miss($sformatf("%s: read of %s gave the error bit", segment_label, name));
    else if ((value & mask) !== (expected & mask))
      miss($sformatf("%s: %s is %h, expected %h", segment_label, name, value & mask, expected & mask));
  endtask

  task automatic ring_write_expect(logic [7:0] address, logic [31:0] data, bit expected_error);
    bit error;
    ring_write(address, data, error);
    if (error !== expected_error)
      miss($sformatf("ring write of %h to register %h: error bit %b, expected %b", data, address, error,
                     expected_error));
  endtask

  task automatic ring_read_expect_error(logic [7:0] address);
    logic [31:0] value;
    bit error;
    ring_read(address, value, error);
    if (!error)
      miss($sformatf("ring read of register %h: no error bit", address));
  endtask

  // resets

  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    op_enable = 1'b1;
    op_enable_known = 1'b1;
    repeat (8) @(negedge clk);
    repeat (4) @(negedge ring_clk);
  endtask

  // rst_n falls at a random point of a clk cycle
  task automatic core_reset_assert();
    @(negedge clk);
    #(period_ns * real'(random_word() % 90) / 100.0);
    rst_n = 1'b0;
    op_enable = 1'b1;
  endtask

  // rst_n rises at a falling edge; the operation port must take the waiting
  // operation on one of the next five rising edges
  task automatic core_reset_release_with_op();
    bit taken;
    longint unsigned released;
    @(negedge clk);
    rst_n = 1'b1;
    hold_tiles = 1'b0;
    released = cycle;
    taken = 1'b0;
    for (int edge_count = 1; edge_count <= 5 && !taken; edge_count++) begin
      @(clk_sample);
      taken = op_valid === 1'b1 && op_ready === 1'b1;
    end
    if (!taken)
      miss("operation port did not take an operation in the first cycle after the core reset ended");
    wait_beats(1);
    if (cycle - released > 5)
      miss($sformatf("tile port took its first beat %0d cycles after the core reset was released",
                     cycle - released));
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    #(ring_period_ns * real'(random_word() % 90) / 100.0);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // the first byte of the next frame arrives on the fifth rising edge
    repeat (4) @(posedge ring_clk);
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] id;
    bit error;
    int rows;
    int row_words;
    int row_cycles;
    longint unsigned span;

    ring_read(REG_ID, id, error);
    if (error || id !== ID_VALUE)
      miss($sformatf("ID is %h (error %b), expected %h", id, error, ID_VALUE));
    $display("FIGURE lanes %0d", id[7:0]);

    play("workload", "s00");

    // steady state: the drains' first words from row 2 to row rows - 2
    row_words = int'(info_mem[9]);
    rows = n_results / row_words;
    span = result_cycle[(rows - 2) * row_words] - result_cycle[2 * row_words];
    row_cycles = int'((span + longint'((rows - 4) / 2)) / longint'(rows - 4));
    $display("FIGURE softmax_row_cycles %0d", row_cycles);
    if (row_cycles != expected_row_cycles(0))
      miss($sformatf("softmax rows took %0d cycles in steady state, %0d expected", row_cycles,
                     expected_row_cycles(0)));
  endtask

  task automatic run_formats();
    for (int i = 0; i <= 15; i++)
      play("formats", $sformatf("s%02d", i));
  endtask

  task automatic run_eltwise();
    for (int i = 0; i <= 9; i++)
      play("eltwise", $sformatf("s%02d", i));
  endtask

  task automatic run_stalls();
    logic [31:0] done_before;
    op_gap_pct = 30;
    tile_gap_pct = 30;
    res_stall_pct = 40;
    play("stalls", "s00");

    // softmax r0 to O0, r1 to O1, drain O0, softmax r2 to O0, with
    // res_ready low for 600 cycles after the drain's first word
    op_gap_pct = 0;
    tile_gap_pct = 0;
    res_stall_pct = 0;
    done_before = info_mem[5];
    load_segment("stalls", "s01");
    start_segment();
    wait_results(1);

    // While the drain is held, the two softmaxes before it, the four loads
    // of their rows and the reload of pair A and P0 have finished. The drain
    // and everything behind the softmax that waits for it have not.
    repeat (350) @(negedge clk);
    ring_expect(REG_OPS_DONE, done_before + 32'd8, "OPS_DONE while the drain waits");
    if (res_count != 1)
      miss("the held drain went on before the OPS_DONE read");
    wait_segment_done();
    check_registers();

    // throttled issue, with random stalls around it
    op_gap_pct = 20;
    tile_gap_pct = 20;
    res_stall_pct = 20;
    ring_write_expect(REG_CONTROL, 32'h0000_0301, 1'b0);
    ring_expect(REG_CONTROL, 32'h0000_0301, "CONTROL");
    play("stalls", "s02");
    ring_write_expect(REG_CONTROL, 32'h0000_0101, 1'b0);
    play("stalls", "s03");
    ring_write_expect(REG_CONTROL, 32'h0000_0F01, 1'b0);
    play("stalls", "s04");

    // throttled and free rows with free ports; these throttles give the
    // same row time whatever the throttle count when the rows begin, and
    // together they set every bit of the count
    op_gap_pct = 0;
    tile_gap_pct = 0;
    res_stall_pct = 0;
    ring_write_expect(REG_CONTROL, 32'h0000_0101, 1'b0);
    play("stalls", "s05");
    check_row_time(1);
    ring_write_expect(REG_CONTROL, 32'h0000_0701, 1'b0);
    play("stalls", "s06");
    check_row_time(7);
    ring_write_expect(REG_CONTROL, 32'h0000_0001, 1'b0);
    ring_expect(REG_CONTROL, 32'h0000_0001, "CONTROL");
    play("stalls", "s07");
    check_row_time(0);

    // the overwrite case again with the banks swapped
    play("stalls", "s08");

    ring_write_expect(REG_CONTROL, 32'h0000_0901, 1'b0);
    play("stalls", "s09");
    check_row_time(9);
    ring_write_expect(REG_CONTROL, 32'h0000_0B01, 1'b0);
    play("stalls", "s10");
    check_row_time(11);
    ring_write_expect(REG_CONTROL, 32'h0000_0001, 1'b0);

    play_load_ahead("s11");
    play_load_ahead("s12");
    play("stalls", "s13");
  endtask

  // The segment's first operation loads a tile pair of an idle unit. The
  // port takes the first beat before the LOAD is sent, and the DMA engine
  // holds tile_valid high from then on.
  task automatic play_load_ahead(string name);
    load_segment("stalls", name);
    room_last_beat = int'(op_mem[0][43:36]);
    room_from = 0;
    room_end = 0;
    room_watch = 1'b1;
    hold_ops = 1'b1;
    start_segment();
    wait_beats(1);
    repeat (6) @(negedge clk);
    hold_ops = 1'b0;
    wait_segment_done();
    room_watch = 1'b0;
    if (room_from == 0 || room_end != room_from + longint'(room_last_beat) - 1)
      miss($sformatf("%s: the last of %0d beats came %0d cycles after the LOAD, %0d expected", segment_label,
                     room_last_beat + 1, room_end - room_from + 4, room_last_beat + 3));
    check_registers();
  endtask

  // row time of the segment just played, between its second and fourth rows
  task automatic check_row_time(int throttle);
    int row_cycles;
    row_cycles = int'((result_cycle[3 * 32] - result_cycle[32]) / 2);
    $display("rows at throttle %0d: %0d cycles", throttle, row_cycles);
    if (row_cycles != expected_row_cycles(throttle))
      miss($sformatf("a row took %0d cycles at throttle %0d, %0d expected", row_cycles, throttle,
                     expected_row_cycles(throttle)));
  endtask

  // Softmax rows as the Pipeline document times them: 64 groups a pass; the
  // next pass reads 21 cycles after the last read of a maximum pass and 26
  // after that of a sum pass; the next row's pass 1 reads in the cycle after
  // pass 3's last read. A throttle of T holds the cycle after every T issued
  // groups, counted across passes and restarted after each held cycle.
  function automatic int expected_row_cycles(int throttle);
    longint t;
    longint last_read;
    longint row_end [4];
    int count;
    t = 0;
    last_read = 0;
    count = 0;
    for (int row = 0; row < 4; row++) begin
      for (int pass = 0; pass < 3; pass++) begin
        if (pass > 0)
          t = last_read + (pass == 1 ? 21 : 26);
        for (int group = 0; group < 64; group++) begin
          last_read = t;
          count++;
          if (throttle != 0 && count == throttle) begin
            count = 0;
            t += 2;
          end else begin
            t += 1;
          end
        end
      end
      row_end[row] = last_read;
    end
    return int'((row_end[3] - row_end[1]) / 2);
  endfunction

  task automatic expect_reset_registers();
    ring_expect(REG_CONTROL, 32'h0000_0001, "CONTROL");
    ring_expect(REG_SCRATCH, 32'h0000_0000, "SCRATCH");
    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS");
    ring_expect(REG_OPS_DONE, 32'h0000_0000, "OPS_DONE");
    ring_expect(REG_ROW_MAX, 32'h0000_0000, "ROW_MAX");
    ring_expect(REG_ROW_SUM, 32'h0000_0000, "ROW_SUM");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit error;
    logic [55:0] reply;
    int length;
    int kept;
    int dropped;

    // cut in mid-load: the ports drop, the DMA engine ends its burst, and
    // the next operation waits at the port through the reset
    tile_gap_pct = 30;
    load_segment("core_reset", "s00");
    start_segment();
    wait_beats(12);
    core_reset_assert();
    repeat (4) @(posedge clk);
    cut_segment();
    repeat (16) @(negedge clk);
    tile_gap_pct = 0;
    load_segment("core_reset", "s01");
    hold_tiles = 1'b1;
    start_segment();
    core_reset_release_with_op();
    wait_segment_done();
    check_registers();

    // cut in mid-drain: nothing more is sent until a new DRAIN
    res_stall_pct = 50;
    load_segment("core_reset", "s02");
    start_segment();
    wait_results(10);
    core_reset_assert();
    repeat (4) @(posedge clk);
    cut_segment();
    repeat (10) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    res_stall_pct = 0;
    repeat (300) @(negedge clk);
    if (res_count != n_results)
      miss("result words sent after a core reset cut their drain");
    play("core_reset", "s03");

    // a core reset after one ring write, then after two
    load_segment("core_reset", "s04");
    start_segment();
    wait_ops(5);
    ring_write_expect(REG_SCRATCH, 32'h1111_2222, 1'b0);
    core_reset_assert();
    repeat (12) @(posedge clk);
    cut_segment();
    @(negedge clk);
    rst_n = 1'b1;
    expect_reset_registers();
    play("core_reset", "s05");

    load_segment("core_reset", "s06");
    start_segment();
    wait_ops(5);
    ring_write_expect(REG_SCRATCH, 32'h3333_4444, 1'b0);
    ring_write_expect(REG_CONTROL, 32'h0000_0201, 1'b0);

    // this time a pin pulse of one cycle in mid-compute, which the
    // synchronizer stretches to two: the lane pipeline must not carry a
    // group of the cut softmax past it into the row registers
    abort_drivers = 1'b1;
    @(negedge clk);
    op_valid = 1'b0;
    tile_valid = 1'b0;
    core_reset_assert();
    #(period_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    cut_segment();
    expect_reset_registers();
    play("core_reset", "s07");

    // ring frames during a core reset pass with the error bit and change nothing
    ring_write_expect(REG_SCRATCH, 32'h0BAD_0001, 1'b0);
    core_reset_assert();
    repeat (4) @(posedge clk);
    ring_write_expect(REG_SCRATCH, 32'h5A5A_A5A5, 1'b1);
    ring_read_expect_error(REG_SCRATCH);
    ring_write_expect(REG_CONTROL, 32'h0000_0000, 1'b1);
    op_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // a frame in the first ring cycle after the reset ends
    ring_expect(REG_SCRATCH, 32'h0000_0000, "SCRATCH");
    ring_expect(REG_CONTROL, 32'h0000_0001, "CONTROL");
    ring_write_expect(REG_SCRATCH, 32'h600D_F00D, 1'b0);
    ring_expect(REG_SCRATCH, 32'h600D_F00D, "SCRATCH");

    // short core resets of 1 to 3 cycles and under one, swept across a ring
    // write: the write takes effect with no error bit, or has the error bit
    // and no effect
    kept = 0;
    dropped = 0;
    for (int i = 0; i < 40; i++) begin
      logic [31:0] data;
      data = 32'h7000_0000 + i;
      fork
        ring_access(ring_frame(8'h00, 1'b1, 1'b0, REG_SCRATCH, data), 7, reply, length);
        begin
          repeat (4) @(posedge ring_clk);
          #(2.5 * real'(i) + 0.13);
          rst_n = 1'b0;
          #(i % 4 == 3 ? 0.4 * period_ns : period_ns * real'(1 + i % 4));
          rst_n = 1'b1;
        end
      join
      repeat (10) @(negedge clk);
      if (length != 7 || reply[7:0] !== 8'hFF || reply[55:24] !== data) begin
        miss($sformatf("short reset %0d: write reply of %0d bytes, %h", i, length, reply));
        continue;
      end
      ring_read(REG_SCRATCH, value, error);
      if (error)
        miss($sformatf("short reset %0d: read after the reset gave the error bit", i));
      else if (reply[14] && value !== 32'h0)
        miss($sformatf("short reset %0d: write had the error bit but SCRATCH is %h", i, value));
      else if (!reply[14] && value !== data && value !== 32'h0)
        miss($sformatf("short reset %0d: SCRATCH is %h after a write of %h", i, value, data));
      if (reply[14])
        dropped++;
      else if (value === data)
        kept++;
    end
    $display("short resets: %0d writes kept, %0d dropped with the error bit, %0d before the reset",
             kept, dropped, 40 - kept - dropped);
    op_enable = 1'b1;

    play("core_reset", "s08");
  endtask

  task automatic run_ring_reset();
    int previous;
    int waited;

    op_gap_pct = 10;
    tile_gap_pct = 20;
    res_stall_pct = 20;
    load_segment("ring_reset", "s00");
    start_segment();
    wait_ops(5);

    // after one write
    ring_write_expect(REG_SCRATCH, 32'hAAAA_0001, 1'b0);
    ring_reset_pulse();
    ring_expect(REG_SCRATCH, 32'hAAAA_0001, "SCRATCH");
    if (res_count >= n_results)
      miss("first ring reset came after the traffic ended");

    // after two writes
    ring_write_expect(REG_SCRATCH, 32'hAAAA_0002, 1'b0);
    ring_write_expect(REG_CONTROL, 32'h0000_0301, 1'b0);
    ring_reset_pulse();
    ring_expect(REG_SCRATCH, 32'hAAAA_0002, "SCRATCH");
    ring_expect(REG_CONTROL, 32'h0000_0301, "CONTROL");

    // cut while the frame comes in: dropped, and nothing changes
    previous = frames_out;
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = ring_frame(8'h00, 1'b1, 1'b0, REG_SCRATCH, 32'hBBBB_0003) >> (8 * i);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (40) @(negedge ring_clk);
    if (frames_out != previous)
      miss("a frame cut by a ring reset while it came in was sent on");
    ring_expect(REG_SCRATCH, 32'hAAAA_0002, "SCRATCH");

    // cut while the frame goes out: the write has been carried out
    previous = frames_out;
    ring_send(ring_frame(8'h00, 1'b1, 1'b0, REG_SCRATCH, 32'hCCCC_0004), 7);
    waited = 0;
    while (received_length < 2 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (received_length < 2)
      miss("write frame did not come out before the ring reset");
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    ring_expect(REG_SCRATCH, 32'hCCCC_0004, "SCRATCH");
    if (res_count >= n_results)
      miss("last ring reset came after the traffic ended");

    ring_write_expect(REG_CONTROL, 32'h0000_0001, 1'b0);
    wait_segment_done();
    check_registers();
    play("ring_reset", "s01");
  endtask

  task automatic ring_pass_through(logic [55:0] frame, int length);
    logic [55:0] reply;
    logic [55:0] expected;
    int reply_length;
    ring_access(frame, length, reply, reply_length);
    expected = frame;
    expected[7:0] = frame[7:0] - 8'd1;
    if (reply_length != length)
      miss($sformatf("frame of %0d bytes with hop count %h came out with %0d bytes", length, frame[7:0],
                     reply_length));
    else if (((reply ^ expected) & ((56'h1 << (8 * (length < 7 ? length : 7))) - 56'h1)) != 56'h0)
      miss($sformatf("frame %h of %0d bytes came out as %h", frame, length, reply));
    // the next node samples byte 0 ten ring cycles after this node did
    else if (length == 7 && first_out_edge - sent_edge != 10)
      miss($sformatf("frame for another node took %0d ring cycles to pass, 10 expected",
                     first_out_edge - sent_edge));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns [6];
    logic [7:0] read_only [4];
    logic [7:0] unmapped [6];
    bit error;
    int previous;

    // reset values
    ring_expect(REG_ID, ID_VALUE, "ID");
    expect_reset_registers();

    // SCRATCH holds every bit
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h1234_5678, 32'h8000_0001};
    foreach (patterns[i]) begin
      ring_write_expect(REG_SCRATCH, patterns[i], 1'b0);
      ring_expect(REG_SCRATCH, patterns[i], "SCRATCH");
    end

    // CONTROL: throttle, and op_enable holding the operation port
    ring_write_expect(REG_CONTROL, 32'h0000_0F01, 1'b0);
    ring_expect(REG_CONTROL, 32'h0000_0F01, "CONTROL");
    ring_write_expect(REG_CONTROL, 32'h0000_0000, 1'b0);
    ring_expect(REG_CONTROL, 32'h0000_0000, "CONTROL");
    load_segment("registers", "s00");
    start_segment();
    repeat (200) @(negedge clk);
    if (op_index != 0)
      miss("operation taken while op_enable was 0");
    ring_write_expect(REG_CONTROL, 32'h0000_0001, 1'b0);
    wait_segment_done();
    check_registers();

    // read-only registers keep their values and give the error bit
    play("registers", "s01");
    read_only = '{REG_ID, REG_OPS_DONE, REG_ROW_MAX, REG_ROW_SUM};
    foreach (read_only[i]) begin
      logic [31:0] previous;
      ring_read(read_only[i], previous, error);
      ring_write_expect(read_only[i], ~previous, 1'b1);
      ring_expect(read_only[i], previous, "a read-only register");
    end

    // no register at these addresses
    ring_write_expect(REG_SCRATCH, 32'hC0DE_0007, 1'b0);
    unmapped = '{8'h07, 8'h08, 8'h3F, 8'h80, 8'hFE, 8'hFF};
    foreach (unmapped[i]) begin
      ring_write_expect(unmapped[i], 32'h0000_0000, 1'b1);
      ring_read_expect_error(unmapped[i]);
    end
    ring_expect(REG_SCRATCH, 32'hC0DE_0007, "SCRATCH");

    // STATUS: the error bit is cleared only by writing 1 to it
    play("registers", "s02");
    ring_write_expect(REG_STATUS, 32'h0000_0000, 1'b0);
    ring_expect(REG_STATUS, 32'h0000_0012, "STATUS");
    ring_write_expect(REG_STATUS, 32'hFFFF_FFFD, 1'b0);
    ring_expect(REG_STATUS, 32'h0000_0012, "STATUS");
    ring_write_expect(REG_STATUS, 32'h0000_0002, 1'b0);
    ring_expect(REG_STATUS, 32'h0000_0000, "STATUS");

    // frames for other nodes pass with the hop count lowered and no access
    ring_pass_through(ring_frame(8'h01, 1'b0, 1'b0, REG_SCRATCH, 32'hDEAD_BEEF), 7);
    ring_pass_through(ring_frame(8'h01, 1'b1, 1'b0, REG_SCRATCH, 32'h0000_0BAD), 7);
    ring_pass_through(ring_frame(8'h02, 1'b1, 1'b1, REG_CONTROL, 32'h0000_0000), 7);
    ring_pass_through(ring_frame(8'h80, 1'b1, 1'b0, REG_SCRATCH, 32'h1357_9BDF), 7);
    ring_pass_through(ring_frame(8'hFF, 1'b1, 1'b0, REG_STATUS, 32'hFFFF_FFFF), 7);
    ring_expect(REG_SCRATCH, 32'hC0DE_0007, "SCRATCH");
    ring_expect(REG_CONTROL, 32'h0000_0001, "CONTROL");

    // short frames pass on without an access, even with a hop count of 0
    ring_pass_through(ring_frame(8'h00, 1'b1, 1'b0, REG_SCRATCH, 32'h0000_0011), 4);
    ring_pass_through(ring_frame(8'h00, 1'b1, 1'b0, REG_SCRATCH, 32'h0022_2222), 6);
    ring_pass_through(ring_frame(8'h00, 1'b1, 1'b0, REG_SCRATCH, 32'h0), 1);
    ring_expect(REG_SCRATCH, 32'hC0DE_0007, "SCRATCH");

    // a frame sent while the node holds the previous one is ignored
    previous = frames_out;
    ring_send(ring_frame(8'h00, 1'b0, 1'b0, REG_SCRATCH, 32'h0), 7);
    ring_send(ring_frame(8'h00, 1'b1, 1'b0, REG_SCRATCH, 32'h0BAD_0BAD), 7);
    repeat (100) @(negedge ring_clk);
    if (frames_out != previous + 1)
      miss($sformatf("%0d frames came out for a frame and one sent over it", frames_out - previous));
    else if (frame_length != 7 || frame_bytes[1] !== 8'h00 || {frame_bytes[6], frame_bytes[5], frame_bytes[4],
                                                                 frame_bytes[3]} !== 32'hC0DE_0007)
      miss("the read sent before an ignored frame came back wrong");
    ring_expect(REG_SCRATCH, 32'hC0DE_0007, "SCRATCH");

    // a frame that starts while the node sends the previous one is ignored
    // in full, also the bytes that arrive after the node is free again
    previous = frames_out;
    ring_send(ring_frame(8'h00, 1'b0, 1'b0, REG_SCRATCH, 32'h0), 7);
    while (received_length < 2)
      @(negedge ring_clk);
    ring_send(ring_frame(8'h00, 1'b1, 1'b0, REG_SCRATCH, 32'h0BAD_0BAD), 7);
    repeat (100) @(negedge ring_clk);
    if (frames_out != previous + 1)
      miss($sformatf("%0d frames came out for a frame and one sent as it went out", frames_out - previous));
    ring_expect(REG_SCRATCH, 32'hC0DE_0007, "SCRATCH");

    // busy while operations run
    load_segment("registers", "s03");
    start_segment();
    wait_ops(5);
    ring_read(REG_STATUS, value, error);
    if (error || value[0] !== 1'b1)
      miss($sformatf("STATUS %h while a softmax runs, busy expected", value));
    wait_segment_done();
    check_registers();
  endtask

  task automatic run_illegal();
    for (int i = 0; i <= 40; i++)
      play("illegal", $sformatf("s%02d", i));
  endtask

  // The RTL has no scan chains yet (scan_out is tied low until the flow
  // inserts them), so this run checks the test protocol, the quiet ports and
  // scan_phase, but not the chain data.
  task automatic run_shift();
    logic phase0;
    play("shift", "s00");

    // capture straight from functional mode: the resets are held inactive
    // while test_mode is high, so the ring still reaches the registers
    stop_clocks();
    test_mode = 1'b1;
    #1;
    if (op_ready !== 1'b0 || tile_ready !== 1'b0 || res_valid !== 1'b0)
      miss("port active after test_mode rose");
    start_clocks();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_write_expect(REG_SCRATCH, 32'h7E57_0001, 1'b0);
    ring_expect(REG_SCRATCH, 32'h7E57_0001, "SCRATCH");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // shift: clocks stopped low at every change of scan_en and test_mode
    stop_clocks();
    scan_en = 1'b1;
    start_clocks();

    // window of the shift workload's power
    $display("FIGURE shift_start_ns %0d", $rtoi($realtime));
    for (int k = 0; k < 2000; k++) begin
      @(clk_sample);
      if (k == 0)
        phase0 = scan_phase;
      else if (scan_phase !== (phase0 ^ ((k / 4) % 2 == 1)))
        miss($sformatf("scan_phase %b after %0d clk edges in shift", scan_phase, k));
      @(negedge clk);
      scan_in = 16'(random_word());

      // the resets are held inactive while test_mode is high
      rst_n = !(k >= 600 && k < 640);
      ring_rst_n = !(k >= 900 && k < 980);
    end

    $display("FIGURE shift_end_ns %0d", $rtoi($realtime));

    // capture
    stop_clocks();
    scan_en = 1'b0;
    start_clocks();
    repeat (8) @(negedge clk);
    stop_clocks();
    test_mode = 1'b0;
    scan_in = '0;
    start_clocks();

    // both resets, then normal work again
    reset_both();
    ring_expect(REG_ID, ID_VALUE, "ID");
    expect_reset_registers();
    play("shift", "s01");

    // test mode with a result word waiting and both ready outputs high
    res_stall_pct = 100;
    load_segment("shift", "s02");
    start_segment();
    wait_ops(n_ops);
    wait_beats(n_beats);
    begin
      int waited;
      waited = 0;
      do begin
        @(clk_sample);
        waited++;
      end while (!(res_valid === 1'b1 && op_ready === 1'b1 && tile_ready === 1'b1) && waited < 2000);
    end
    if (!(res_valid === 1'b1 && op_ready === 1'b1 && tile_ready === 1'b1))
      miss("no cycle with a result word waiting and op_ready and tile_ready high");
    cut_segment();
    stop_clocks();
    test_mode = 1'b1;
    #1;
    if (op_ready !== 1'b0 || tile_ready !== 1'b0 || res_valid !== 1'b0)
      miss($sformatf("port active after test_mode rose with a word waiting: op_ready %b tile_ready %b res_valid %b",
                     op_ready, tile_ready, res_valid));

    // capture, then shift, with the outputs watched on every cycle
    start_clocks();
    repeat (40) @(negedge clk);
    stop_clocks();
    scan_en = 1'b1;
    start_clocks();
    repeat (40) @(negedge clk);
    stop_clocks();
    scan_en = 1'b0;
    test_mode = 1'b0;
    start_clocks();
    reset_both();
    res_stall_pct = 0;
  endtask

  // watchdog
  task automatic watchdog();
    #(watchdog_ns);
    miss($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    ring_phase_ns = 0.11 + real'(seed % 7) * 0.16;
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);

    fork
      core_clock();
      ring_clock();
      watchdog();
    join_none

    reset_both();
    armed = 1'b1;

    case (test_name)
      "workload": run_workload();
      "formats": run_formats();
      "eltwise": run_eltwise();
      "stalls": run_stalls();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "registers": run_registers();
      "illegal": run_illegal();
      "shift": run_shift();
      default: miss($sformatf("unknown test '%s'", test_name));
    endcase

    // nothing may follow the last expected word
    repeat (50) @(negedge clk);
    finish_run();
  end

endmodule
