// Quiet behavioural stand-in of the kit's 256x32 macro, port 0 only: inputs taken at the rising
// edge, the array read or written at the falling edge

/* verilator lint_off DECLFILENAME */
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];
  logic        csb_q;
  logic        web_q;
  logic [7:0]  addr_q;
  logic [31:0] din_q;

  always_ff @(posedge clk0) begin
    csb_q <= csb0;
    web_q <= web0;
    addr_q <= addr0;
    din_q <= din0;
  end

  always @(negedge clk0) begin
    if (!csb_q && !web_q) begin
      memory[addr_q] <= din_q;
    end
    if (!csb_q && web_q) begin
      dout0 <= memory[addr_q];
    end
  end

  assign dout1 = '0;

  logic unused;
  assign unused = ^{wmask0, clk1, csb1, addr1};

endmodule
