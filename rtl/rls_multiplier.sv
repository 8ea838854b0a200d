// Signed 24 x unsigned 17 multiplier in two stages, registered at the inputs and the output

module rls_multiplier (
  input  logic               clk,
  input  logic signed [23:0] a,
  input  logic        [16:0] b,
  output logic signed [40:0] product
);

  logic signed [23:0] a_q;
  logic        [16:0] b_q;
  logic signed [32:0] partial_low;
  logic signed [31:0] partial_high;

  // operands
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // The full array does not fit one stage at the slow corner, so the unsigned operand is split
  // into 9 low and 8 high bits and the two partial products are added in the second stage.
  always_ff @(posedge clk) begin
    partial_low <= a_q * $signed({1'b0, b_q[8:0]});
    partial_high <= a_q * $signed({1'b0, b_q[16:9]});
  end

  always_ff @(posedge clk) begin
    product <= 41'(partial_low) + (41'(partial_high) <<< 9);
  end

endmodule
