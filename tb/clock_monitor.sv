// Forwarded core clock checks: pulse widths, dec_clk against gd_clk, source in use
`timescale 1ns/1ps

module clock_monitor (
  input  logic    dec_clk,
  input  logic    gd_clk,
  input  logic    scan_clk,
  input  logic    enable,
  input  logic    pause_check,
  input  logic    scan_check,
  input  int      min_pulse_ps,
  input  int      period_sa_ps,
  input  int      period_sb_ps,
  input  int      period_scan_ps,
  output int      source,
  output int      switches,
  output realtime last_switch_time,
  output realtime pause_end_time,
  output longint  rising_edges,
  output logic    failed
);

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_SA   = 1;
  localparam int SOURCE_SB   = 2;
  localparam int SOURCE_SCAN = 3;
  localparam int PERIOD_TOLERANCE_PS = 50;

  // cal_clk low during a switch, by the new source (Sumbawa-CAL interface, Clocks seen at the ports)
  localparam real PAUSE_TO_SB_MIN_NS = 53.3;
  localparam real PAUSE_TO_SB_MAX_NS = 73.3;
  localparam real PAUSE_TO_SA_MIN_NS = 30.0;
  localparam real PAUSE_TO_SA_MAX_NS = 43.3;
  localparam real PAUSE_TOLERANCE_NS = 0.05;
  localparam real LONGEST_LOW_NS     = 25.0;

  realtime last_rise;
  realtime last_fall;
  realtime last_scan_edge;
  realtime last_dec_edge;
  int      rises_seen;
  realtime pause_length;
  bit      pause_pending;

  initial begin
    source = SOURCE_NONE;
    switches = 0;
    last_switch_time = 0;
    rising_edges = 0;
    failed = 1'b0;
    last_rise = 0;
    last_fall = 0;
    last_scan_edge = -1;
    last_dec_edge = -2;
    rises_seen = 0;
    pause_end_time = 0;
    pause_length = 0;
    pause_pending = 0;
  end

  function automatic int classify(realtime period);
    int period_ps;
    period_ps = int'(period * 1000.0);
    if (period_ps > period_sa_ps - PERIOD_TOLERANCE_PS && period_ps < period_sa_ps + PERIOD_TOLERANCE_PS)
      return SOURCE_SA;
    if (period_ps > period_sb_ps - PERIOD_TOLERANCE_PS && period_ps < period_sb_ps + PERIOD_TOLERANCE_PS)
      return SOURCE_SB;
    if (period_ps > period_scan_ps - PERIOD_TOLERANCE_PS && period_ps < period_scan_ps + PERIOD_TOLERANCE_PS)
      return SOURCE_SCAN;
    return SOURCE_NONE;
  endfunction

  task automatic report(string what);
    $display("[%t] clock monitor: %s", $realtime, what);
    failed = 1'b1;
  endtask

  // pulse widths and source
  always @(posedge dec_clk) begin
    int kind;
    rising_edges++;
    if (enable && rises_seen > 0 && int'(($realtime - last_fall) * 1000.0) < min_pulse_ps)
      report($sformatf("dec_clk low pulse of %0.3f ns", $realtime - last_fall));
    // a pause is judged once the period after it shows the new source
    if (pause_pending && enable && pause_check) begin
      kind = classify($realtime - last_rise);
      if (kind == SOURCE_SB && (pause_length < PAUSE_TO_SB_MIN_NS - PAUSE_TOLERANCE_NS ||
                                pause_length > PAUSE_TO_SB_MAX_NS + PAUSE_TOLERANCE_NS))
        report($sformatf("switch to clk_sb with cal_clk low for %0.3f ns", pause_length));
      if (kind == SOURCE_SA && (pause_length < PAUSE_TO_SA_MIN_NS - PAUSE_TOLERANCE_NS ||
                                pause_length > PAUSE_TO_SA_MAX_NS + PAUSE_TOLERANCE_NS))
        report($sformatf("switch to clk_sa with cal_clk low for %0.3f ns", pause_length));
    end
    pause_pending = 0;
    if (rises_seen > 0 && $realtime - last_fall > LONGEST_LOW_NS) begin
      pause_pending = enable && pause_check;
      pause_length = $realtime - last_fall;
      pause_end_time = $realtime;
    end

    if (rises_seen > 0) begin
      kind = classify($realtime - last_rise);
      if (kind != SOURCE_NONE && kind != source) begin
        if (source != SOURCE_NONE)
          switches++;
        source = kind;
        last_switch_time = $realtime;
      end
    end
    rises_seen++;
    last_rise = $realtime;
  end

  always @(negedge dec_clk) begin
    if (enable && rises_seen > 0 && int'(($realtime - last_rise) * 1000.0) < min_pulse_ps)
      report($sformatf("dec_clk high pulse of %0.3f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // gd_clk is the same forwarded clock
  always @(posedge dec_clk or negedge dec_clk or posedge gd_clk or negedge gd_clk) begin
    #0.001;
    if (enable && dec_clk !== gd_clk)
      report($sformatf("dec_clk %b and gd_clk %b differ", dec_clk, gd_clk));
  end

  // in scan mode the core clock follows scan_clk edge for edge
  always @(posedge scan_clk or negedge scan_clk) last_scan_edge = $realtime;

  always @(posedge dec_clk or negedge dec_clk) begin
    last_dec_edge = $realtime;
    #0.001;
    if (scan_check && (last_scan_edge != last_dec_edge || dec_clk !== scan_clk))
      report("dec_clk moved without scan_clk in scan mode");
  end

  always @(posedge scan_clk or negedge scan_clk) begin
    #0.001;
    if (scan_check && (last_scan_edge != last_dec_edge || dec_clk !== scan_clk))
      report("scan_clk moved without dec_clk in scan mode");
  end

endmodule
