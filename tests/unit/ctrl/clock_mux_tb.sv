// Switch test of the cal_clk mux: random select changes and resets at random phase

`timescale 1ns / 1ps

module clock_mux_tb;

  localparam realtime PERIOD_A = 13.333;
  localparam realtime PERIOD_B = 20.0;
  localparam realtime PERIOD_SCAN = 40.0;
  localparam realtime MIN_PHASE = PERIOD_A / 2.0 - 0.001;
  localparam realtime RESET_LENGTH = 240.0;
  localparam int SWITCHES = 200;

  logic clk_sa = 1'b0;
  logic clk_sb = 1'b0;
  logic scan_clk = 1'b0;
  logic cal_rst_n = 1'b0;
  logic cal_clk_sel = 1'b0;
  logic scan_mode = 1'b0;
  wire  cal_clk;
  wire  clk_req_b;

  cal_clock_mux dut (
    .clk_sa      (clk_sa),
    .clk_sb      (clk_sb),
    .scan_clk    (scan_clk),
    .cal_rst_n   (cal_rst_n),
    .cal_clk_sel (cal_clk_sel),
    .scan_mode   (scan_mode),
    .cal_clk     (cal_clk),
    .clk_req_b   (clk_req_b)
  );

  // sources with unrelated phases
  realtime offset_b;
  realtime offset_scan;

  initial begin
    offset_b = $urandom_range(0, 19999) / 1000.0;
    offset_scan = $urandom_range(0, 39999) / 1000.0;
  end

  initial begin
    #0.1;
    forever #(PERIOD_A / 2.0) clk_sa = ~clk_sa;
  end

  initial begin
    #(0.2 + offset_b);
    forever #(PERIOD_B / 2.0) clk_sb = ~clk_sb;
  end

  initial begin
    #(0.3 + offset_scan);
    forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
  end

  // source edge times
  realtime rise_a = -1.0;
  realtime fall_a = -1.0;
  realtime rise_b = -1.0;
  realtime fall_b = -1.0;
  realtime rise_scan = -1.0;
  realtime fall_scan = -1.0;

  always @(posedge clk_sa) rise_a = $realtime;
  always @(negedge clk_sa) fall_a = $realtime;
  always @(posedge clk_sb) rise_b = $realtime;
  always @(negedge clk_sb) fall_b = $realtime;
  always @(posedge scan_clk) rise_scan = $realtime;
  always @(negedge scan_clk) fall_scan = $realtime;

  // pulse checks on cal_clk
  int errors = 0;
  int pulses_a = 0;
  int pulses_b = 0;
  int pulses_scan = 0;
  int source = 0;
  int last_source = 0;
  int switches_seen = 0;
  realtime cal_rise = -1.0;
  realtime cal_fall = -1.0;
  realtime pause_to_b_min = 1.0e9;
  realtime pause_to_b_max = 0.0;
  realtime pause_to_a_min = 1.0e9;
  realtime pause_to_a_max = 0.0;
  realtime pause;
  logic checking = 1'b0;
  realtime now;

  function automatic bit same(input realtime a, input realtime b);
    return (a - b < 0.0005) && (b - a < 0.0005);
  endfunction

  always @(posedge cal_clk) begin
    if (checking) begin
      #0.001;
      now = $realtime - 0.001;
      if (same(now, rise_a) && clk_sa === 1'b1) begin
        source = 1;
      end else if (same(now, rise_b) && clk_sb === 1'b1) begin
        source = 2;
      end else if (same(now, rise_scan) && scan_clk === 1'b1) begin
        source = 3;
      end else begin
        source = 0;
        errors++;
        $display("ERROR %0t: cal_clk rose without a source edge", $realtime);
      end
      pause = now - cal_fall;
      if (cal_fall >= 0.0 && pause < MIN_PHASE) begin
        errors++;
        $display("ERROR %0t: cal_clk low for %0.3f ns", $realtime, pause);
      end
      if (source != last_source && last_source != 0 && cal_fall >= 0.0) begin
        switches_seen++;
        if (source == 2) begin
          if (pause < pause_to_b_min) pause_to_b_min = pause;
          if (pause > pause_to_b_max) pause_to_b_max = pause;
        end
        if (source == 1) begin
          if (pause < pause_to_a_min) pause_to_a_min = pause;
          if (pause > pause_to_a_max) pause_to_a_max = pause;
        end
      end
      last_source = source;
      cal_rise = now;
      case (source)
        1: pulses_a++;
        2: pulses_b++;
        3: pulses_scan++;
        default: ;
      endcase
    end
  end

  always @(negedge cal_clk) begin
    if (checking && cal_rise >= 0.0) begin
      #0.001;
      now = $realtime - 0.001;
      if (now - cal_rise < MIN_PHASE) begin
        errors++;
        $display("ERROR %0t: cal_clk high for %0.3f ns", $realtime, now - cal_rise);
      end
      if (!((source == 1 && same(now, fall_a)) || (source == 2 && same(now, fall_b)) || (source == 3 && same(now, fall_scan)))) begin
        errors++;
        $display("ERROR %0t: cal_clk fell without the fall of its source", $realtime);
      end
      cal_fall = now;
    end
  end

  always @(cal_clk) begin
    if (checking && cal_clk !== 1'b0 && cal_clk !== 1'b1) begin
      errors++;
      $display("ERROR %0t: cal_clk unknown", $realtime);
    end
  end

  // cal_clk must run from the selected source once a select has been held for long enough
  task automatic expect_source(input int want, input string what);
    int count;
    count = 0;
    repeat (4) begin
      @(posedge cal_clk);
      #0.002;
      if (source == want) begin
        count++;
      end
    end
    if (count != 4) begin
      errors++;
      $display("ERROR %0t: %s: cal_clk is not on source %0d", $realtime, what, want);
    end
  endtask

  realtime start;
  realtime worst_reset = 0.0;
  realtime width;

  // power-up state of the mux flops from +start=N, one bit a flop
  int unsigned start_state;

  initial begin
    if ($value$plusargs("start=%d", start_state)) begin
      force dut.req = start_state[0];
      force dut.en_a = start_state[1];
      force dut.en_b = start_state[2];
      force dut.u_sync_en_b.meta = start_state[3];
      force dut.u_sync_en_b.q = start_state[4];
      force dut.u_sync_req.meta = start_state[5];
      force dut.u_sync_req.q = start_state[6];
      force dut.u_sync_en_a.meta = start_state[7];
      force dut.u_sync_en_a.q = start_state[8];
      force dut.u_sync_sel.meta = start_state[9];
      force dut.u_sync_sel.q = start_state[10];
      #0.05;
      release dut.req;
      release dut.en_a;
      release dut.en_b;
      release dut.u_sync_en_b.meta;
      release dut.u_sync_en_b.q;
      release dut.u_sync_req.meta;
      release dut.u_sync_req.q;
      release dut.u_sync_en_a.meta;
      release dut.u_sync_en_a.q;
      release dut.u_sync_sel.meta;
      release dut.u_sync_sel.q;
    end
  end

  initial begin
    // from power-up, the mux must settle on clk_sa within the minimum reset length
    #(RESET_LENGTH + 0.1);
    if (dut.req !== 1'b0 || dut.en_a !== 1'b1 || dut.en_b !== 1'b0) begin
      errors++;
      $display("ERROR %0t: mux not settled on clk_sa after the power-up reset", $realtime);
    end
    #(500 - RESET_LENGTH);
    cal_rst_n = 1'b1;
    #400;
    checking = 1'b1;
    expect_source(1, "after reset");

    // random select changes: short pulses of one clk_sa period to 40 ns, and long holds
    for (int i = 0; i < SWITCHES; i++) begin
      #($urandom_range(0, 99999) / 10000.0);
      cal_clk_sel = ~cal_clk_sel;
      if ($urandom_range(0, 1) == 1) begin
        width = PERIOD_A + $urandom_range(0, 26667) / 1000.0;
      end else begin
        width = 40.0 + $urandom_range(0, 360000) / 1000.0;
      end
      #width;
    end

    // settle and check both selections
    cal_clk_sel = 1'b1;
    #300;
    expect_source(2, "select held at 1");
    if (clk_req_b !== 1'b1) begin
      errors++;
      $display("ERROR %0t: clk_req_b is not 1", $realtime);
    end
    cal_clk_sel = 1'b0;
    #300;
    expect_source(1, "select held at 0");

    // reset at the minimum length, asserted in each phase of a switch to clk_sb
    for (int i = 0; i < 40; i++) begin
      cal_clk_sel = 1'b1;
      #(i * 2.0 + $urandom_range(0, 1999) / 1000.0);
      start = $realtime;
      cal_rst_n = 1'b0;
      fork
        #RESET_LENGTH;
        begin
          // first clk_sa pulse once the request is cleared and the clk_sb gate is closed
          wait (dut.req === 1'b0 && dut.en_a === 1'b1 && dut.en_b === 1'b0);
          @(posedge cal_clk);
          #0.002;
          if (now - start > worst_reset) worst_reset = now - start;
          if (source != 1 || now - start > RESET_LENGTH) begin
            errors++;
            $display("ERROR %0t: cal_clk back on clk_sa only %0.3f ns after the reset started", $realtime, now - start);
          end
        end
      join
      cal_rst_n = 1'b1;
      cal_clk_sel = 1'b0;
      #400;
    end

    // scan shift: only scan_clk reaches cal_clk, with clk_sa selected or not
    cal_clk_sel = 1'b1;
    #400;
    // entering scan mode is a static change and need not be glitch-free
    checking = 1'b0;
    scan_mode = 1'b1;
    #200;
    cal_fall = -1.0;
    cal_rise = -1.0;
    last_source = 0;
    checking = 1'b1;
    pulses_a = 0;
    pulses_b = 0;
    pulses_scan = 0;
    cal_clk_sel = 1'b0;
    #1000;
    if (pulses_a != 0 || pulses_b != 0 || pulses_scan < 24) begin
      errors++;
      $display("ERROR: scan mode gave %0d clk_sa, %0d clk_sb and %0d scan_clk pulses", pulses_a, pulses_b, pulses_scan);
    end

    $display("switches %0d, pause to clk_sb %0.3f..%0.3f ns, to clk_sa %0.3f..%0.3f ns, reset to clk_sa within %0.3f ns",
             switches_seen, pause_to_b_min, pause_to_b_max, pause_to_a_min, pause_to_a_max, worst_reset);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
