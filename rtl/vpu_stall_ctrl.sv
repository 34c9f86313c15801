module vpu_stall_ctrl
  import vpu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       cfg_throttle,
  input  logic             pass_pending,
  input  logic             pass_head,
  input  logic [BANKS-1:0] pass_reads,
  input  logic [BANKS-1:0] bank_writing,
  input  logic             pass_write_full,
  input  logic             pass_needs_bcast,
  input  logic             bcast_pending,
  output logic             issue_hold
);

  logic       source_wait;
  logic       bcast_wait;
  logic       head_wait;
  logic       pause;
  logic [3:0] issued;
  logic       pause_next;
  logic       issue;

  // waits at the head of a pass
  // a pass starts only when every bank it reads has no compute write in
  // flight, its write counter has room and, where it uses the broadcast, the
  // previous pass's maximum or reciprocal has arrived; once started it runs
  // to its end, held only by the throttle
  assign source_wait = |(pass_reads & bank_writing);
  assign bcast_wait = pass_needs_bcast & bcast_pending;
  assign head_wait = pass_head & (source_wait | bcast_wait | pass_write_full);

  assign issue_hold = pause | head_wait;
  assign issue = pass_pending & ~issue_hold;

  // throttle
  // after every cfg_throttle issue cycles one cycle is held
  assign pause_next = issue & (cfg_throttle != 4'd0) & (issued + 4'd1 >= cfg_throttle);

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 4'd0;
      pause <= 1'b0;
    end else begin
      pause <= pause_next;
      if (pause_next) begin
        issued <= 4'd0;
      end else if (issue) begin
        issued <= issued + 4'd1;
      end
    end
  end

endmodule
