// Radar-cube bus from west to east, two rc_clk ranks

module pass_through (
  input  logic         clk,
  input  logic [143:0] rc_in,
  output logic [143:0] rc_out
);

  logic [143:0] rank1;

  // No reset: the bus carries its own valid, and a reset here could tear a word at the far end.
  always_ff @(posedge clk) begin
    rank1 <= rc_in;
    rc_out <= rank1;
  end

endmodule
