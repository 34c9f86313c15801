module vpu_result_egress
  import vpu_pkg::*;
(
  input  logic [3:0]   clk_q,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  input  logic         drain_start,
  input  logic         drain_bank,
  input  logic [7:0]   drain_base,
  input  logic [7:0]   drain_count,
  input  logic [1:0]   drain_read_ok,
  output logic         drain_last_read,
  output logic         drain_done,
  output logic [1:0]   read_ce,
  output logic [7:0]   read_addr,
  input  logic [127:0] o0_rdata,
  input  logic [127:0] o1_rdata
);

  localparam int DEPTH = 3;

  logic         active;
  logic         bank;
  logic [7:0]   address;
  logic [7:0]   words_left;
  logic         command_load;
  logic         command_clk;
  logic         issue;
  logic         issue_last;

  logic         read_valid;
  logic         read_bank;
  logic         read_last;
  logic [7:0]   read_addr_q;
  logic         read_addr_clk;
  logic         land_valid;
  logic         land_bank;
  logic         land_last;
  logic [127:0] land_data;

  logic [DEPTH-1:0][127:0] entry;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [1:0]   count;
  logic         push;
  logic         fifo_pop;
  logic [2:0]   occupancy;

  logic         out_valid;
  logic         out_pop;
  logic         out_take;
  logic [1:0]   count_take;
  logic [1:0]   count_hold;
  logic [1:0]   write_ptr_next;
  logic [1:0]   read_ptr_next;

  // credit
  // every word read or landing has a place reserved, counted before this
  // cycle's transfer so that res_ready does not reach the read decision
  assign occupancy = 3'(read_valid) + 3'(land_valid) + 3'(count) + 3'(out_valid);
  assign issue = active & drain_read_ok[bank] & (occupancy <= 3'd3);
  assign issue_last = issue & (words_left == 8'd0);

  // drain command
  assign command_load = drain_start | issue;

  vpu_clock_gate u_command_gate (
    .clk(clk_q[3]),
    .en(command_load),
    .test_en(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (drain_start) begin
      bank <= drain_bank;
      address <= drain_base;
      words_left <= drain_count;
    end else begin
      address <= address + 8'd1;
      words_left <= words_left - 8'd1;
    end
  end

  always_ff @(posedge clk_q[3]) begin
    if (rst) begin
      active <= 1'b0;
    end else if (drain_start) begin
      active <= 1'b1;
    end else if (issue_last) begin
      active <= 1'b0;
    end
  end

  // read and landing stages
  vpu_clock_gate u_read_gate (
    .clk(clk_q[3]),
    .en(issue),
    .test_en(scan_en),
    .gclk(read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    read_addr_q <= address;
  end

  always_ff @(posedge clk_q[3]) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      read_last <= 1'b0;
      land_valid <= 1'b0;
      land_bank <= 1'b0;
      land_last <= 1'b0;
    end else begin
      read_valid <= issue;
      read_bank <= bank;
      read_last <= issue_last;
      land_valid <= read_valid;
      land_bank <= read_bank;
      land_last <= read_valid & read_last;
    end
  end

  assign read_ce[0] = read_valid & ~read_bank;
  assign read_ce[1] = read_valid & read_bank;
  assign read_addr = read_addr_q;
  assign drain_last_read = read_valid & read_last;
  assign drain_done = land_valid & land_last;
  assign land_data = land_bank ? o1_rdata : o0_rdata;

  // output register and queue behind it
  // the output register is the fourth entry; it loads from the queue head,
  // or straight from the landing word when the queue is empty
  assign out_pop = out_valid & res_ready;
  assign out_take = ~out_valid | out_pop;
  assign fifo_pop = out_take & (count != 2'd0);
  assign push = land_valid & ~(out_take & (count == 2'd0));

  always_ff @(posedge clk_q[0]) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_take) begin
      out_valid <= (count != 2'd0) | land_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_out
    logic [31:0] data;

    always_ff @(posedge clk_q[k]) begin
      if (out_take) begin
        data <= (count != 2'd0) ? entry[read_ptr][32*k+:32] : land_data[32*k+:32];
      end
    end

    assign res_data[32*k+:32] = data;
  end

  assign res_valid = out_valid & ~rst & ~test_mode;

  always_ff @(posedge clk_q[1]) begin
    if (rst) begin
      count <= 2'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      count <= out_take ? count_take : count_hold;
      if (push) begin
        write_ptr <= write_ptr_next;
      end
      if (fifo_pop) begin
        read_ptr <= read_ptr_next;
      end
    end
  end

  // both outcomes of the output register's transfer are formed from
  // registers, so that res_ready only selects between them
  assign count_take = (count != 2'd0) ? count + 2'(land_valid) - 2'd1 : 2'd0;
  assign count_hold = count + 2'(land_valid);
  assign write_ptr_next = (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
  assign read_ptr_next = (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_load[k] = push & (write_ptr == 2'(k));

    vpu_clock_gate u_gate (
      .clk(clk_q[k]),
      .en(entry_load[k]),
      .test_en(scan_en),
      .gclk(entry_clk[k])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk[k]) begin
      data <= land_data;
    end

    assign entry[k] = data;
  end

endmodule
