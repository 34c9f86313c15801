// logic that the release 1.1 ECO adds to release 1.0's netlist. Its inputs
// are nets of release 1.0, most of them the inverted outputs of its scan
// flip-flops, and of the new flip-flops; its outputs drive the data inputs
// of the new flip-flops and of three response registers. The flip-flops
// themselves are placed by the ECO script
module vpu_eco1_logic
  import vpu_pkg::*;
(
  input  logic [LANES-1:0][18:0] product_n,
  input  logic [LANES-1:0][8:0]  exponent_n,
  input  logic [LANES-1:0]       sign_n,
  input  logic [LANES-1:0]       clipped_n,
  input  logic                   saturated_n,
  input  logic                   write_valid_n,
  input  logic                   write_enable_n,
  input  logic                   write_int8_n,
  input  logic                   reset_stage_n,
  input  logic                   test_mode,
  input  logic                   accept,
  input  logic                   ring_write_n,
  input  logic [7:0]             ring_addr_n,
  input  logic                   ring_wdata_2_n,
  input  logic                   rdata_2,
  input  logic                   rdata_8,
  input  logic                   rdata_9,
  output logic [LANES-1:0]       clip,
  output logic                   saturated_next,
  output logic                   rdata_2_next,
  output logic                   rdata_8_next,
  output logic                   rdata_9_next
);

  // clip flag of each requantizer, as vpu_requant states it
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [18:0] product;
    logic [8:0]  exponent;
    logic        sign;

    assign product = ~product_n[l];
    assign exponent = ~exponent_n[l];
    assign sign = ~sign_n[l];

    always_comb begin
      case (exponent)
        9'd260: clip[l] = sign ? (product > 19'h40400) : (product >= 19'h3FC00);
        9'd261: clip[l] = ~sign | (product > 19'h20200);
        default: clip[l] = (exponent >= 9'd262);
      endcase
    end
  end

  // core reset as vpu_reset_sync gives it
  logic rst;
  assign rst = ~reset_stage_n & ~test_mode;

  // STATUS bit 2: set by a clipped int8 write, kept through a clear in that cycle
  logic is_status;
  logic is_id;
  logic saturate;
  logic saturated_clear;
  logic saturated;

  assign is_status = (~ring_addr_n == REG_STATUS);
  assign is_id = (~ring_addr_n == REG_ID);
  assign saturated = ~saturated_n;
  assign saturate = ~write_valid_n & ~write_enable_n & ~write_int8_n & (|(~clipped_n));
  assign saturated_clear = accept & ~ring_write_n & is_status & ~ring_wdata_2_n;
  assign saturated_next = ~rst & (saturate | (saturated & ~saturated_clear));

  // read data: STATUS bit 2, and the ID version from 0x01 to 0x02
  assign rdata_2_next = rdata_2 | (is_status & saturated);
  assign rdata_8_next = rdata_8 & ~is_id;
  assign rdata_9_next = rdata_9 | is_id;

endmodule
