// Reset synchronizer: asserted asynchronously, released after two clock edges

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic edge_rst_n
);

  logic meta;
  logic held;
  logic seen;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // The same reset, asserted only just after a clock edge (the first or second after arst_n falls)
  // and released with rst_n. The registers that it clears change together after an edge, so a
  // register that keeps its value through the reset never takes some of them cleared and some not.
  always_ff @(posedge clk) begin
    seen <= held;
  end

  // scan shift must not see resets from the functional input
  assign rst_n = held | test_mode;
  assign edge_rst_n = held | seen | test_mode;

endmodule
