// 256 x 32 single-port RAM on port 0 of the kit's dual-port macro

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        en_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_pending;
  logic [31:0] dout;
  logic [31:0] dout1_unused;

  // Request flops at the macro pins. A request taken here after a core reset has started can mix
  // cleared and uncleared sources, so the reset deselects the macro until it ends.
  always_ff @(posedge clk) begin
    en_q <= en;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~en_q | ~rst_n | scan_mode),
    .web0   (~we_q),
    .wmask0 (4'hF),
    .addr0  (addr_q),
    .din0   (wdata_q),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (dout1_unused)
  );

  // The macro drives dout after the falling edge, so it is taken at the next rising edge and held
  // until the next read returns. A read presented in cycle c is in rdata in cycle c + 3.
  always_ff @(posedge clk) begin
    read_pending <= en_q & ~we_q & ~scan_mode;
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk  (clk),
    .en   (read_pending),
    .te   (scan_en),
    .gclk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= dout;
  end

endmodule
