module vpu_tile_ingress
  import vpu_pkg::*;
(
  input  logic [3:0]   clk_q,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [127:0] tile_data,
  input  logic         load_start,
  input  logic [1:0]   load_target,
  input  logic [7:0]   load_base,
  input  logic [7:0]   load_count,
  input  logic [3:0]   load_write_ok,
  output logic         load_done,
  output logic [3:0]   tile_we,
  output logic [1:0]   param_we,
  output logic [7:0]   write_addr,
  output logic [127:0] tile_wdata,
  output logic [31:0]  param_wdata
);

  logic         ready_q;
  logic         in_valid;
  logic [127:0] in_data;
  logic [1:0][127:0] buffer;
  logic [1:0]   buffer_load;
  logic [1:0]   buffer_clk;
  logic         write_ptr;
  logic         read_ptr;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         transfer;
  logic         head_valid;
  logic [127:0] head_data;
  logic         push;
  logic         pop;
  logic         buffer_pop;

  logic         active;
  logic [1:0]   target;
  logic [7:0]   address;
  logic [7:0]   beats_left;
  logic [1:0]   word;
  logic         write;
  logic         last_write;
  logic         param_target;
  logic         command_clk;
  logic         command_load;

  logic [8:0]   owed;
  logic [8:0]   owed_start;
  logic         owed_load;
  logic         owed_clk;
  logic         owed_after;
  logic [1:0]   held;

  // port side
  assign tile_ready = ready_q & ~rst & ~test_mode;
  assign transfer = tile_valid & tile_ready;

  always_ff @(posedge clk_q[0]) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  // port data register, split over the quarters
  for (genvar k = 0; k < 4; k++) begin : g_port
    logic [31:0] data;

    always_ff @(posedge clk_q[k]) begin
      data <= tile_data[32*k+:32];
    end

    assign in_data[32*k+:32] = data;
  end

  // skid buffer
  // the head is the oldest buffered beat, or the port register when the buffer
  // is empty; a beat that is not written in its first cycle moves into the buffer
  assign head_valid = (count != 2'd0) | in_valid;
  assign head_data = (count != 2'd0) ? buffer[read_ptr] : in_data;
  assign buffer_pop = pop & (count != 2'd0);
  assign push = in_valid & ~(pop & (count == 2'd0));
  assign count_next = count + 2'(push) - 2'(buffer_pop);

  // pacing
  // a beat that the running pair load still owes may follow the previous
  // one at once; any other beat waits until the buffer is empty, so the
  // beats of a parameter load, whether taken before or after it starts,
  // are at least four cycles apart
  assign held = count_next + 2'(transfer);
  assign owed_start = (load_target[1] | (9'(load_count) + 9'd1 <= 9'(held))) ? 9'd0 : 9'(load_count) + 9'd1 - 9'(held);
  assign owed_load = load_start | (transfer & (owed != 9'd0));
  assign owed_after = load_start ? (owed_start != 9'd0) : ((owed > 9'd1) | ((owed == 9'd1) & ~transfer));

  vpu_clock_gate u_owed_gate (
    .clk(clk_q[0]),
    .en(owed_load | rst),
    .test_en(scan_en),
    .gclk(owed_clk)
  );

  always_ff @(posedge owed_clk) begin
    if (rst) begin
      owed <= 9'd0;
    end else if (load_start) begin
      owed <= owed_start;
    end else begin
      owed <= owed - 9'd1;
    end
  end

  always_ff @(posedge clk_q[0]) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= owed_after ? (held <= 2'd1) : (held == 2'd0);
    end
  end

  always_ff @(posedge clk_q[1]) begin
    if (rst) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      count <= count_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ buffer_pop;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    assign buffer_load[k] = push & (write_ptr == 1'(k));

    vpu_clock_gate u_gate (
      .clk(clk_q[2 + k]),
      .en(buffer_load[k]),
      .test_en(scan_en),
      .gclk(buffer_clk[k])
    );

    logic [127:0] data;

    always_ff @(posedge buffer_clk[k]) begin
      data <= in_data;
    end

    assign buffer[k] = data;
  end

  // load engine
  // a pair takes one beat a cycle; a parameter bank takes the four words of a
  // beat in four cycles, so the beat stays at the head until its last word
  assign param_target = target[1];
  assign write = active & head_valid & load_write_ok[target];
  assign pop = write & (~param_target | (word == 2'd3));
  assign last_write = pop & (beats_left == 8'd0);
  assign command_load = load_start | write;

  vpu_clock_gate u_command_gate (
    .clk(clk_q[2]),
    .en(command_load),
    .test_en(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (load_start) begin
      target <= load_target;
      address <= load_base;
      beats_left <= load_count;
    end else begin
      address <= address + 8'd1;
      if (pop) begin
        beats_left <= beats_left - 8'd1;
      end
    end
  end

  always_ff @(posedge clk_q[2]) begin
    if (rst) begin
      active <= 1'b0;
      word <= 2'd0;
      load_done <= 1'b0;
    end else begin
      load_done <= last_write;
      if (load_start) begin
        active <= 1'b1;
        word <= 2'd0;
      end else if (write) begin
        active <= ~last_write;
        word <= param_target ? word + 2'd1 : 2'd0;
      end
    end
  end

  // bank writes
  assign tile_we[0] = write & (target == 2'd0);
  assign tile_we[1] = write & (target == 2'd0);
  assign tile_we[2] = write & (target == 2'd1);
  assign tile_we[3] = write & (target == 2'd1);
  assign param_we[0] = write & (target == 2'd2);
  assign param_we[1] = write & (target == 2'd3);
  assign write_addr = address;
  assign tile_wdata = head_data;
  assign param_wdata = head_data[32*word+:32];

endmodule
