// Clock multiplexer cell of the kit, for static selects only

module clock_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk)
  );

endmodule
