module vpu_bank_xbar
  import vpu_pkg::*;
(
  input  logic [3:0]             clk_q,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [BANKS-1:0]       iss_read,
  input  logic [7:0]             iss_addr_tile,
  input  logic [7:0]             iss_addr_param,
  input  logic [7:0]             iss_addr_s0,
  input  logic [7:0]             iss_addr_s1,
  input  logic                   flight_valid,
  input  logic                   flight_tile,
  input  logic                   flight_pair,
  input  logic                   flight_qfmt,
  input  logic [1:0]             flight_sub,
  input  logic                   flight_src_s1,
  input  logic                   flight_scalar,
  input  logic                   flight_second,
  input  logic                   flight_second_s1,
  input  logic [15:0]            flight_imm,
  input  logic [3:0]             tile_we,
  input  logic [1:0]             param_we,
  input  logic [7:0]             load_addr,
  input  logic [127:0]           tile_wdata,
  input  logic [31:0]            param_wdata,
  input  logic [1:0]             drain_ce,
  input  logic [7:0]             drain_addr,
  input  logic                   write_valid,
  input  logic                   write_enable,
  input  logic [1:0]             write_dst,
  input  logic [7:0]             write_addr,
  input  logic                   write_int8,
  input  logic                   write_odd,
  input  logic [LANES-1:0][7:0]  result_q,
  input  logic [LANES-1:0][15:0] result_fmt,
  output logic [BANKS-1:0]       ram_ce,
  output logic [BANKS-1:0]       ram_we,
  output logic [BANKS-1:0][7:0]  ram_addr,
  output logic [3:0][63:0]       tile_ram_wdata,
  output logic [1:0][31:0]       param_ram_wdata,
  output logic [3:0][127:0]      wide_ram_wdata,
  input  logic [3:0][63:0]       tile_ram_rdata,
  input  logic [1:0][31:0]       param_ram_rdata,
  input  logic [1:0][127:0]      scratch_ram_rdata,
  output logic [LANES-1:0][15:0] x_raw,
  output logic [LANES-1:0][15:0] b_raw,
  output logic [15:0]            scale,
  output logic [7:0]             zero_point
);

  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0]       bank_read;
  logic                   result_write;
  logic [LANES-1:0][7:0]  pack;
  logic                   pack_load;
  logic                   pack_clk;
  logic [127:0]           fmt_word;
  logic [127:0]           int8_word;
  logic [127:0]           tile_word;
  logic [127:0]           source_word;
  logic [127:0]           second_word;
  logic [23:0]            param_word;
  logic [LANES-1:0][15:0] x_next;
  logic [LANES-1:0][15:0] b_next;
  logic [LANES-1:0]       lane_clk;
  logic                   param_clk;

  // the element select and the int8 packing follow the layout of eight
  // elements a scratch word, so another lane count needs a new crossbar
  if (LANES != 8) begin : g_lane_count
    $error("vpu_bank_xbar supports LANES = 8 only");
  end

  // requests
  // loads write T and P, the lanes read T, P and S and write S and O at
  // cycle 12, drains read O; the sequencer's scoreboard keeps them apart
  assign result_write = write_valid & write_enable & (~write_int8 | write_odd);

  assign bank_write[BANK_T0] = tile_we[0];
  assign bank_write[BANK_T1] = tile_we[1];
  assign bank_write[BANK_T2] = tile_we[2];
  assign bank_write[BANK_T3] = tile_we[3];
  assign bank_write[BANK_P0] = param_we[0];
  assign bank_write[BANK_P1] = param_we[1];
  assign bank_write[BANK_S0] = result_write & (write_dst == DST_S0);
  assign bank_write[BANK_S1] = result_write & (write_dst == DST_S1);
  assign bank_write[BANK_O0] = result_write & (write_dst == DST_O0);
  assign bank_write[BANK_O1] = result_write & (write_dst == DST_O1);

  assign bank_read = iss_read | {drain_ce, 8'd0};

  assign ram_ce = bank_write | bank_read;
  assign ram_we = bank_write;

  // addresses
  for (genvar k = 0; k < 4; k++) begin : g_tile_addr
    assign ram_addr[BANK_T0 + k] = bank_write[BANK_T0 + k] ? load_addr : iss_addr_tile;
  end

  assign ram_addr[BANK_P0] = bank_write[BANK_P0] ? load_addr : iss_addr_param;
  assign ram_addr[BANK_P1] = bank_write[BANK_P1] ? load_addr : iss_addr_param;
  assign ram_addr[BANK_S0] = bank_write[BANK_S0] ? write_addr : iss_addr_s0;
  assign ram_addr[BANK_S1] = bank_write[BANK_S1] ? write_addr : iss_addr_s1;
  assign ram_addr[BANK_O0] = bank_write[BANK_O0] ? write_addr : drain_addr;
  assign ram_addr[BANK_O1] = bank_write[BANK_O1] ? write_addr : drain_addr;

  // write data
  // int8 results of an even group wait in the pack register and go out with
  // the odd group's, because the macros have no write mask
  assign pack_load = write_valid & write_enable & write_int8 & ~write_odd;

  vpu_clock_gate u_pack_gate (
    .clk(clk_q[1]),
    .en(pack_load),
    .test_en(scan_en),
    .gclk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack <= result_q;
  end

  assign fmt_word = result_fmt;
  assign int8_word = {result_q, pack};

  assign tile_ram_wdata[0] = tile_wdata[63:0];
  assign tile_ram_wdata[1] = tile_wdata[127:64];
  assign tile_ram_wdata[2] = tile_wdata[63:0];
  assign tile_ram_wdata[3] = tile_wdata[127:64];
  assign param_ram_wdata[0] = param_wdata;
  assign param_ram_wdata[1] = param_wdata;
  assign wide_ram_wdata[0] = fmt_word;
  assign wide_ram_wdata[1] = fmt_word;
  assign wide_ram_wdata[2] = write_int8 ? int8_word : fmt_word;
  assign wide_ram_wdata[3] = write_int8 ? int8_word : fmt_word;

  // flight stage: element select from the banks read in the previous cycle
  assign tile_word = flight_pair ? {tile_ram_rdata[3], tile_ram_rdata[2]} : {tile_ram_rdata[1], tile_ram_rdata[0]};
  assign source_word = flight_src_s1 ? scratch_ram_rdata[1] : scratch_ram_rdata[0];
  assign second_word = flight_second_s1 ? scratch_ram_rdata[1] : scratch_ram_rdata[0];
  assign param_word = flight_pair ? param_ram_rdata[1][23:0] : param_ram_rdata[0][23:0];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (flight_tile & flight_qfmt) begin
        x_next[l] = 16'($signed(tile_word[32 * flight_sub + 4 * l +: 4]));
      end else if (flight_tile) begin
        x_next[l] = 16'($signed(tile_word[64 * flight_sub[0] + 8 * l +: 8]));
      end else begin
        x_next[l] = source_word[16 * l +: 16];
      end

      if (flight_scalar) begin
        b_next[l] = flight_imm;
      end else if (flight_second) begin
        b_next[l] = second_word[16 * l +: 16];
      end else begin
        b_next[l] = 16'd0;
      end
    end
  end

  // lane l's slice of the flight register is on the lane's quarter
  for (genvar l = 0; l < LANES; l++) begin : g_flight
    vpu_clock_gate u_gate (
      .clk(clk_q[l % 4]),
      .en(flight_valid),
      .test_en(scan_en),
      .gclk(lane_clk[l])
    );

    logic [15:0] x_data;
    logic [15:0] b_data;

    always_ff @(posedge lane_clk[l]) begin
      x_data <= x_next[l];
      b_data <= b_next[l];
    end

    assign x_raw[l] = x_data;
    assign b_raw[l] = b_data;
  end

  // scale and zero point are zero for a scratch source, which reads no P bank
  vpu_clock_gate u_param_gate (
    .clk(clk_q[0]),
    .en(flight_valid),
    .test_en(scan_en),
    .gclk(param_clk)
  );

  always_ff @(posedge param_clk) begin
    scale <= flight_tile ? param_word[15:0] : 16'd0;
    zero_point <= flight_tile ? param_word[23:16] : 8'd0;
  end

`ifndef SYNTHESIS
  // a random start can leave a pulse of up to three cycles in the reset
  // synchronizer, so the checks start after four cycles of reset in a row.
  // Scan shift loads any state, so shift clears the count: the checks start
  // again after the resets that follow test mode
  int unsigned reset_cycles = 0;

  always @(posedge clk_q[0]) begin
    if (scan_en !== 1'b0)
      reset_cycles <= 0;
    else if (rst)
      reset_cycles <= (reset_cycles < 4) ? reset_cycles + 1 : 4;
    else if (reset_cycles < 4)
      reset_cycles <= 0;
  end

  // one user a bank a cycle
  always_ff @(posedge clk_q[0]) begin
    if (scan_en === 1'b0 && !rst && reset_cycles == 4) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(bank_write[b] & bank_read[b]))
          else $error("bank %0d read and written in one cycle", b);
      end
    end
  end
`endif

endmodule
