// Reset synchronizer: asserted asynchronously, released after two clock edges

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // scan shift must not see resets from the functional input
  assign rst_n = held | test_mode;

endmodule
