// Integrated clock gate of the kit

module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic te,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (te),
    .GCLK (gclk)
  );

endmodule
