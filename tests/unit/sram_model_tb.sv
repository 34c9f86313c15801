module sram_model_tb;

  logic clk = 1'b0;
  logic ce;
  logic we;
  logic [7:0] addr;
  logic [127:0] wdata;
  logic [127:0] rdata;
  int errors = 0;

  always #5 clk = ~clk;

  fakeram_256x128 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(ce)
  );

  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [127:0] data);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    #1;
  endtask

  initial begin
    access(1'b1, 1'b1, 8'd17, 128'hF0);
    access(1'b1, 1'b1, 8'd17, 128'h0F);
    access(1'b1, 1'b0, 8'd17, '0);
    if (rdata !== 128'h0F) begin
      $error("read 0x%0h after writes of 0xF0 and 0x0F, expected 0x0F", rdata);
      errors++;
    end

    // idle cycle must not hold the last read
    access(1'b0, 1'b0, 8'd17, '0);
    if (rdata === 128'h0F) begin
      $error("read data held on a cycle without a read");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS sram_model_tb");
    end else begin
      $display("FAIL sram_model_tb errors=%0d", errors);
    end
    $finish;
  end

endmodule
