// Enable duty of every clock gate and SRAM port, bound into the RTL for a workload run

module gate_duty #(
  parameter string WRAPPER = "clock_gate"
) (
  input logic clk,
  input logic en,
  input logic we
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned writes = 0;

  // An unknown enable is counted as low.
  always @(posedge clk) begin
    cycles++;
    if (en === 1'b1)
      enabled++;
    if (en === 1'b1 && we === 1'b1)
      writes++;
  end

  final
    $display("DUTY %s %m cycles %0d enabled %0d writes %0d", WRAPPER, cycles, enabled, writes);

endmodule

bind clock_gate gate_duty #(.WRAPPER("clock_gate")) u_duty (.clk(clk), .en(en), .we(1'b0));
bind sram_512x32 gate_duty #(.WRAPPER("sram_512x32")) u_duty (.clk(clk), .en(en), .we(we));
bind sram_256x32 gate_duty #(.WRAPPER("sram_256x32")) u_duty (.clk(clk), .en(en), .we(we));
