// Metal revision field of the ID register

module metal_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit has a tie cell of its own and takes its HI or LO output, so that a change in met1
  // and its vias alone moves a bit. Synthesis and layout keep these cells.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
