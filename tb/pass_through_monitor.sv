// Radar-cube bus driver and two-cycle latency check
`timescale 1ns/1ps

module pass_through_monitor
  import sumbawa_cal_tb_pkg::*;
(
  input  logic         rc_clk,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         enable,
  input  int           seed,
  input  int           drive_delay_ps,
  output logic [143:0] rc_in,
  input  logic [143:0] rc_out,
  output logic         failed,
  output longint       checked
);

  // rc_clk_int of the design follows scan_clk in scan mode
  wire reference_clk = scan_mode ? scan_clk : rc_clk;

  logic [143:0] sampled [0:2];
  int           history;
  realtime      last_edge;
  logic         last_scan_mode;
  bench_random  random;

  initial begin
    failed = 1'b0;
    checked = 0;
    history = 0;
    last_edge = 0;
    last_scan_mode = 1'b0;
    rc_in = '0;
    sampled[0] = '0;
    sampled[1] = '0;
    sampled[2] = '0;
    random = null;
  end

  function automatic logic [143:0] random_word();
    logic [143:0] word;
    for (int part = 0; part < 5; part++)
      word[part * 32 +: 32] = random.next();
    return word;
  endfunction

  // check at the edge, drive inside the input window after it
  always @(posedge reference_clk) begin
    if (random == null)
      random = new(seed + 17);
    last_edge = $realtime;
    if (scan_mode !== last_scan_mode) begin
      // the design's clock mux switches here, so the history starts again
      history = 0;
      last_scan_mode = scan_mode;
    end
    sampled[2] = sampled[1];
    sampled[1] = sampled[0];
    sampled[0] = rc_in;
    if (history < 3)
      history++;
    if (enable && history >= 3) begin
      checked++;
      if (rc_out !== sampled[2]) begin
        $display("[%t] pass-through: rc_out %h, expected %h (rc_in two cycles earlier)",
                 $realtime, rc_out, sampled[2]);
        failed = 1'b1;
      end
    end
    #(real'(drive_delay_ps) / 1000.0);
    rc_in = random_word();
  end

  // rc_out may move only at an edge of its clock
  initial begin
    forever begin
      @(rc_out);
      if (enable && history >= 3 && $realtime != last_edge) begin
        $display("[%t] pass-through: rc_out changed between clock edges", $realtime);
        failed = 1'b1;
      end
    end
  end

endmodule
