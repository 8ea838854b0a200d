// Read latency and hold of the SRAM wrapper on the kit's model

`timescale 1ns / 1ps

module sram_tb;

  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;
  int          errors = 0;

  sram_512x32 dut (
    .clk       (clk),
    .scan_mode (1'b0),
    .en        (en),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata)
  );

  always #6.6665 clk = ~clk;

  defparam dut.u_macro.VERBOSE = 0;

  // one request in the cycle after this edge
  task automatic request(input logic write, input logic [8:0] a, input logic [31:0] d);
    en <= 1'b1;
    we <= write;
    addr <= a;
    wdata <= d;
    @(posedge clk);
    en <= 1'b0;
    we <= 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    // back-to-back writes, then a write followed at once by a read of the same word
    request(1'b1, 9'd5, 32'hCAFE_0005);
    request(1'b1, 9'd6, 32'hCAFE_0006);
    request(1'b1, 9'd7, 32'h1234_5678);
    request(1'b0, 9'd7, 32'h0);
    // presented in cycle c (just ended), valid in cycle c + 3: two more edges, then check
    @(posedge clk);
    #1;
    if (rdata === 32'h1234_5678) begin
      errors++;
      $display("ERROR: read data one cycle early");
    end
    @(posedge clk);
    #1;
    if (rdata !== 32'h1234_5678) begin
      errors++;
      $display("ERROR: read data %h in cycle c + 3", rdata);
    end
    // held across idle cycles and a write
    request(1'b1, 9'd8, 32'h0);
    repeat (5) @(posedge clk);
    #1;
    if (rdata !== 32'h1234_5678) begin
      errors++;
      $display("ERROR: read data not held: %h", rdata);
    end
    request(1'b0, 9'd5, 32'h0);
    request(1'b0, 9'd6, 32'h0);
    @(posedge clk);
    #1;
    if (rdata !== 32'hCAFE_0005) begin
      errors++;
      $display("ERROR: back-to-back read 0: %h", rdata);
    end
    @(posedge clk);
    #1;
    if (rdata !== 32'hCAFE_0006) begin
      errors++;
      $display("ERROR: back-to-back read 1: %h", rdata);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
