// AHB slave: register map, refusals, core reads across clocks, resets in flight

`timescale 1ns / 1ps

module ahb_regs_tb;

  localparam realtime PERIOD_H = 20.0;

  // A configuration write behind a fall of ENABLE is refused until the core has returned the
  // fall, which takes up to ten hclk cycles in func_b. A second fall sent behind the first can
  // double that.
  localparam int FALL_RETURN_CYCLES = 10;

  logic        hclk = 1'b0;
  logic        cal_clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        cal_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [10:0] cfg_chirp_len;
  wire  [15:0] cfg_tone1_step;
  wire  [15:0] cfg_tone2_step;
  wire  [3:0]  cfg_forget_shift;
  wire  [4:0]  cfg_noise_shift;
  wire  [15:0] cfg_p0;
  wire  [15:0] cfg_r_min;
  wire         core_rst_n;
  logic        busy_forced = 1'b0;
  int          restart_busy = 0;
  logic        frame_busy = 1'b0;
  wire         core_busy = busy_forced | (restart_busy != 0) | frame_busy;
  wire         cal_enable;
  wire         cal_restart;
  wire         rd_req;
  wire  [13:2] rd_addr;
  logic        rd_ack = 1'b0;
  logic [31:0] rd_data = '0;

  ahb_regs #(.LANES(4)) dut (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (1'b0),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .cfg_chirp_len    (cfg_chirp_len),
    .cfg_tone1_step   (cfg_tone1_step),
    .cfg_tone2_step   (cfg_tone2_step),
    .cfg_forget_shift (cfg_forget_shift),
    .cfg_noise_shift  (cfg_noise_shift),
    .cfg_p0           (cfg_p0),
    .cfg_r_min        (cfg_r_min),
    .cal_clk          (cal_clk),
    .core_rst_n       (core_rst_n),
    .core_busy        (core_busy),
    .cal_enable       (cal_enable),
    .cal_restart      (cal_restart),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_ack           (rd_ack),
    .rd_data          (rd_data)
  );

  reset_sync u_core_reset (
    .clk        (cal_clk),
    .arst_n     (cal_rst_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_n),
    .edge_rst_n ()
  );

  realtime period_cal = 13.333;

  initial begin
    #($urandom_range(0, 9999) / 1000.0);
    forever #(PERIOD_H / 2.0) hclk = ~hclk;
  end

  // +period_cal=NS fixes the cal_clk period; without it the run takes 13.333 or 20 ns at random.
  initial begin
    if (!$value$plusargs("period_cal=%f", period_cal) && $urandom_range(0, 1) == 1) period_cal = 20.0;
    #($urandom_range(0, 9999) / 1000.0);
    forever #(period_cal / 2.0) cal_clk = ~cal_clk;
  end

  // core model: answers each read after a random delay with data from its address
  int restarts = 0;
  int reads_seen = 0;
  int answer_delay;
  logic [15:0] pending_addr;
  logic        pending = 1'b0;

  // Frames as the core's intake keeps them: a dec_sof taken at an edge starts a frame at the next
  // one if cal_enable is 1, cal_enable at 0 aborts it, and busy follows one cycle later.
  logic dec_sof = 1'b0;
  logic sof_taken = 1'b0;
  logic frame_active = 1'b0;
  int   frame_aborts = 0;

  function automatic logic [31:0] core_value(input logic [15:0] addr);
    return {addr ^ 16'hA5A5, addr};
  endfunction

  always @(posedge cal_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      rd_ack <= 1'b0;
      restart_busy <= 0;
      sof_taken <= 1'b0;
      frame_active <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      rd_ack <= 1'b0;
      sof_taken <= dec_sof;
      frame_active <= (sof_taken | frame_active) & cal_enable;
      frame_busy <= frame_active;
      if (frame_active && !cal_enable) begin
        frame_aborts++;
      end
      // a restart keeps the core busy for a while, from two cycles on
      if (cal_restart) begin
        restarts++;
        restart_busy <= 40;
      end else if (restart_busy != 0) begin
        restart_busy <= restart_busy - 1;
      end
      if (rd_req) begin
        if (pending) begin
          $error("rd_req while a read is outstanding");
        end
        pending <= 1'b1;
        pending_addr <= {2'b00, rd_addr, 2'b00};
        answer_delay = $urandom_range(0, 12);
        reads_seen++;
      end else if (pending) begin
        if (answer_delay == 0) begin
          rd_ack <= 1'b1;
          rd_data <= core_value(pending_addr);
          pending <= 1'b0;
        end else begin
          answer_delay--;
        end
      end
    end
  end

  // bus master: one transfer at a time, address phase in the cycle after the call
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  task automatic transfer(input logic write, input logic [15:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    int waits;
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= addr;
    hwrite <= write;
    hsize <= size;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= wdata;
    waits = 0;
    error = 1'b0;
    @(posedge hclk);
    while (!hreadyout) begin
      if (hresp) begin
        error = 1'b1;
      end
      waits++;
      @(posedge hclk);
    end
    // an ERROR response is one cycle with hreadyout low and one with it high
    if (error) begin
      check(hresp === 1'b1, "second ERROR cycle without hresp");
    end else begin
      check(hresp === 1'b0, "ERROR without its first cycle");
    end
    rdata = hrdata;
    check(waits < 400, "transfer did not end");
  endtask

  logic [31:0] value;
  logic        failed;

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input string what);
    transfer(1'b0, addr, 3'b010, 32'h0, value, failed);
    check(!failed && value === want, $sformatf("%s: read %h (error %0d), expected %h", what, value, failed, want));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input bit want_error, input string what);
    transfer(1'b1, addr, 3'b010, data, value, failed);
    check(failed === want_error, $sformatf("%s: error %0d, expected %0d", what, failed, want_error));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size, input string what);
    transfer(write, addr, size, 32'h0, value, failed);
    check(failed === 1'b1, $sformatf("%s: no ERROR", what));
  endtask

  int count;
  int outcome_ok;
  int outcome_error;
  int window_error_max;
  int window_okay_from;
  int seen_error_max;
  int seen_okay_min;
  int window_trials;
  int frame_trials;
  int kind;
  string kind_names [4] = '{"an idle core", "a frame in capture", "a dec_sof at the first edge after it",
                            "a dec_sof at the third edge after it"};
  int aborts_before;
  int return_edge;
  int earliest;
  realtime enable_fell = 0.0;

  // cal_clk edges after the last fall of ENABLE, in ps from the fall; an edge at the fall itself
  // still sees ENABLE at 1
  longint fall_edges[$];

  function automatic longint to_ps(realtime moment);
    return longint'(moment * 1000.0 + 0.5);
  endfunction

  always @(negedge dut.enable) begin
    enable_fell = $realtime;
    fall_edges.delete();
  end

  always @(posedge cal_clk) begin
    if (fall_edges.size() < 8) begin
      fall_edges.push_back(to_ps($realtime) - to_ps(enable_fell));
    end
  end

  initial begin
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    cal_rst_n = 1'b1;
    repeat (6) @(posedge hclk);

    // fixed registers and reset values
    expect_read(16'h0000, 32'h5CA1_0101, "ID");
    expect_read(16'h0004, 32'h0C10_C004, "CAPABILITY");
    expect_read(16'h0008, 32'h0, "CTRL");
    expect_read(16'h0010, 32'd64, "CHIRP_LEN");
    expect_read(16'h0014, 32'h0800, "TONE1_STEP");
    expect_read(16'h0018, 32'h1800, "TONE2_STEP");
    expect_read(16'h001C, 32'h0406, "RLS_CFG");
    expect_read(16'h0020, 32'h4000, "RLS_P0");
    expect_read(16'h0024, 32'd64, "R_MIN");

    // writes, clamps and zero taken as one
    expect_write(16'h0010, 32'd5, 1'b0, "CHIRP_LEN low");
    expect_read(16'h0010, 32'd16, "CHIRP_LEN clamped up");
    expect_write(16'h0010, 32'd2000, 1'b0, "CHIRP_LEN high");
    expect_read(16'h0010, 32'd1024, "CHIRP_LEN clamped down");
    expect_write(16'h0010, 32'hFFFF_F0B0, 1'b0, "CHIRP_LEN");
    expect_read(16'h0010, 32'd176, "CHIRP_LEN upper bits ignored");
    expect_write(16'h0014, 32'h1234_ABCD, 1'b0, "TONE1_STEP");
    expect_read(16'h0014, 32'hABCD, "TONE1_STEP");
    expect_write(16'h0018, 32'h0000_4321, 1'b0, "TONE2_STEP");
    expect_read(16'h0018, 32'h4321, "TONE2_STEP");
    expect_write(16'h001C, 32'h0000_1F01, 1'b0, "RLS_CFG");
    expect_read(16'h001C, 32'h1F02, "RLS_CFG shift clamped");
    expect_write(16'h0020, 32'h0, 1'b0, "RLS_P0 zero");
    expect_read(16'h0020, 32'h1, "RLS_P0 zero taken as one");
    expect_write(16'h0024, 32'h0, 1'b0, "R_MIN zero");
    expect_read(16'h0024, 32'h1, "R_MIN zero taken as one");
    check(cfg_chirp_len == 11'd176 && cfg_tone1_step == 16'hABCD && cfg_tone2_step == 16'h4321, "configuration outputs");
    check(cfg_forget_shift == 4'd2 && cfg_noise_shift == 5'd31 && cfg_p0 == 16'd1 && cfg_r_min == 16'd1, "RLS outputs");

    // refusals
    expect_error(1'b0, 16'h0000, 3'b001, "halfword read");
    expect_error(1'b0, 16'h0000, 3'b000, "byte read");
    expect_error(1'b1, 16'h0010, 3'b001, "halfword write");
    expect_error(1'b0, 16'h0002, 3'b010, "misaligned read");
    expect_error(1'b0, 16'h0040, 3'b010, "unmapped 0x40");
    expect_error(1'b0, 16'h1000, 3'b010, "unmapped 0x1000");
    expect_error(1'b0, 16'h4000, 3'b010, "unmapped 0x4000");
    expect_error(1'b1, 16'h0000, 3'b010, "write to ID");
    expect_error(1'b1, 16'h000C, 3'b010, "write to STATUS");
    expect_error(1'b1, 16'h2000, 3'b010, "write to STATE");
    expect_error(1'b0, 16'h2000 + (192 << 5), 3'b010, "pair 192");
    expect_error(1'b0, 16'h2000 + (5 << 2), 3'b010, "word 5");
    expect_error(1'b0, 16'h2000 + (7 << 2), 3'b010, "word 7");

    // core reads cross to cal_clk and back
    expect_read(16'h000C, core_value(16'h000C), "STATUS");
    for (int a = 16'h28; a <= 16'h3C; a += 4) begin
      expect_read(a[15:0], core_value(a[15:0]), "counter");
    end
    expect_read(16'h2000 + (191 << 5) + (4 << 2), core_value(16'h2000 + (191 << 5) + (4 << 2)), "STATE pair 191 word 4");
    expect_read(16'h2000, core_value(16'h2000), "STATE pair 0 word 0");
    for (int i = 0; i < 20; i++) begin
      logic [15:0] a;
      a = 16'h2000 + ($urandom_range(0, 191) << 5) + ($urandom_range(0, 4) << 2);
      expect_read(a, core_value(a), "STATE random");
    end

    // ENABLE and busy refuse configuration writes
    expect_write(16'h0008, 32'h1, 1'b0, "ENABLE");
    repeat (4) @(posedge cal_clk);
    check(cal_enable === 1'b1, "cal_enable after ENABLE");
    expect_read(16'h0008, 32'h1, "CTRL reads ENABLE");
    expect_write(16'h0010, 32'd100, 1'b1, "CHIRP_LEN while enabled");
    expect_write(16'h0008, 32'h0, 1'b0, "ENABLE off");
    busy_forced = 1'b1;
    repeat (3) @(posedge hclk);
    expect_write(16'h0024, 32'd7, 1'b1, "R_MIN while busy");
    expect_write(16'h0008, 32'h1, 1'b0, "ENABLE while busy");
    expect_write(16'h0008, 32'h0, 1'b0, "ENABLE off while busy");
    busy_forced = 1'b0;
    repeat (2 * FALL_RETURN_CYCLES) @(posedge hclk);
    expect_write(16'h0024, 32'd7, 1'b0, "R_MIN when idle");
    expect_read(16'h0024, 32'd7, "R_MIN");

    // restart: one pulse per write, ENABLE written with it
    count = restarts;
    expect_write(16'h0008, 32'h2, 1'b0, "RESTART");
    check(restarts == count + 1, "one restart pulse");
    expect_write(16'h0014, 32'h0000_0777, 1'b1, "TONE1_STEP right after a restart");
    wait (restart_busy == 0);
    repeat (4) @(posedge hclk);
    expect_read(16'h0008, 32'h0, "RESTART reads 0");
    expect_write(16'h0008, 32'h3, 1'b0, "RESTART with ENABLE");
    check(restarts == count + 2, "second restart pulse");
    wait (restart_busy == 0);
    repeat (4) @(posedge hclk);
    expect_read(16'h0008, 32'h1, "ENABLE with RESTART");
    expect_write(16'h0008, 32'h0, 1'b0, "ENABLE off");
    expect_write(16'h0014, 32'h0000_0777, 1'b1, "TONE1_STEP right after a fall of ENABLE");
    repeat (FALL_RETURN_CYCLES) @(posedge hclk);

    // back-to-back transfers: write then read in the next address phase
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= 16'h0014;
    hwrite <= 1'b1;
    @(posedge hclk);
    haddr <= 16'h0014;
    hwrite <= 1'b0;
    hwdata <= 32'h0000_5555;
    @(posedge hclk);
    htrans <= 2'b00;
    hsel <= 1'b0;
    check(hreadyout === 1'b1 && hresp === 1'b0, "write data phase without wait");
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    check(hrdata === 32'h5555, $sformatf("read after write gave %h", hrdata));

    // core in reset: core reads and writes are refused, fixed registers answer
    cal_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_error(1'b0, 16'h000C, 3'b010, "STATUS in core reset");
    expect_error(1'b0, 16'h2000, 3'b010, "STATE in core reset");
    expect_error(1'b1, 16'h0010, 3'b010, "CHIRP_LEN write in core reset");
    expect_error(1'b1, 16'h0008, 3'b010, "CTRL write in core reset");
    expect_read(16'h0000, 32'h5CA1_0101, "ID in core reset");
    expect_read(16'h0014, 32'h0800, "TONE1_STEP back to its reset value");
    cal_rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    expect_read(16'h000C, core_value(16'h000C), "STATUS after core reset");

    // hresetn alone leaves the configuration alone
    expect_write(16'h0018, 32'h0000_2222, 1'b0, "TONE2_STEP");
    expect_write(16'h0008, 32'h1, 1'b0, "ENABLE");
    @(negedge hclk);
    hresetn = 1'b0;
    @(posedge hclk);
    hresetn <= 1'b1;
    expect_read(16'h0018, 32'h2222, "TONE2_STEP after hresetn, first cycle");
    expect_read(16'h0008, 32'h1, "ENABLE after hresetn");
    expect_write(16'h0008, 32'h0, 1'b0, "ENABLE off");

    // core reset at each point of a core read: ERROR or the right data, never a hang
    outcome_ok = 0;
    outcome_error = 0;
    for (int i = 0; i < 60; i++) begin
      fork
        begin
          transfer(1'b0, 16'h0030, 3'b010, 32'h0, value, failed);
          if (failed) begin
            outcome_error++;
          end else begin
            outcome_ok++;
            check(value === core_value(16'h0030), $sformatf("read across a core reset gave %h", value));
          end
        end
        begin
          #(i * 6.0 + $urandom_range(0, 5999) / 1000.0);
          cal_rst_n = 1'b0;
          #240.0;
          cal_rst_n = 1'b1;
        end
      join
      wait (core_rst_n === 1'b1);
      repeat (3) @(posedge hclk);
      expect_read(16'h0034, core_value(16'h0034), "first read after a core reset");
    end
    $display("core reset in flight: %0d ERROR, %0d completed", outcome_error, outcome_ok);
    check(outcome_error > 0 && outcome_ok > 0, "core reset sweep did not reach both outcomes");

    // hresetn at each point of a core read, then a transfer in the first cycle after release
    for (int i = 0; i < 40; i++) begin
      fork
        begin
          transfer(1'b0, 16'h0038, 3'b010, 32'h0, value, failed);
        end
        begin
          repeat (i / 2) @(posedge hclk);
          #($urandom_range(1000, 9000) / 1000.0);
          hresetn = 1'b0;
        end
      join_any
      disable fork;
      hsel <= 1'b0;
      htrans <= 2'b00;
      @(posedge hclk);
      hresetn <= 1'b1;
      expect_read(16'h2000 + (i << 5), core_value(16'h2000 + (i << 5)), "first read after hresetn");
    end

    // both resets together
    for (int i = 0; i < 20; i++) begin
      fork
        begin
          transfer(1'b0, 16'h003C, 3'b010, 32'h0, value, failed);
        end
        begin
          #(i * 5.0 + $urandom_range(0, 4999) / 1000.0);
          hresetn = 1'b0;
          cal_rst_n = 1'b0;
        end
      join_any
      disable fork;
      hsel <= 1'b0;
      htrans <= 2'b00;
      #240.0;
      @(posedge hclk);
      hresetn <= 1'b1;
      cal_rst_n = 1'b1;
      expect_read(16'h0000, 32'h5CA1_0101, "ID in the first cycle after both resets");
      expect_read(16'h0010, 32'd64, "CHIRP_LEN reset by the core reset");
      wait (core_rst_n === 1'b1);
      repeat (3) @(posedge hclk);
      expect_read(16'h0028, core_value(16'h0028), "first core read after both resets");
    end

    // ENABLE fall window
    // The interface counts the cycle directly behind the CTRL write that clears ENABLE as cycle 1:
    // the cycle that starts at the hclk edge at which ENABLE falls, which is the write's last
    // data-phase cycle, in which a master may already drive the next address phase. It gives, with
    // no frame complete, the cycles in which a configuration write is refused for certain and the
    // cycle from which it is taken for certain, at each cal_clk period. This master starts a
    // transfer only after the last one has ended, so its earliest is cycle 2. Each trial sets
    // ENABLE, clears it, and puts a configuration write's address phase into cycle n; the hclk and
    // cal_clk phases drift from trial to trial. +window_error_max and +window_okay_from replace the
    // interface's figures (the self-test gives wrong ones).
    //
    // The table covers every phase of the two clocks, so a slave that returns the fall too early
    // can still fit it at 90 MHz. Each trial is therefore also held to its own cal_clk edges: the
    // fall takes at least two of them into the core, the core returns it two edges later (three
    // when a frame started and was aborted), and the return takes at least two hclk edges. Trials
    // take turns with an idle core, a frame in capture at the fall, a dec_sof taken at the first
    // cal_clk edge after the fall (which starts a frame) and one taken at the third (ignored).
    window_error_max = period_cal > 19.0 ? 5 : period_cal > 12.0 ? 4 : 3;
    window_okay_from = period_cal > 19.0 ? 10 : period_cal > 12.0 ? 8 : 7;
    void'($value$plusargs("window_error_max=%d", window_error_max));
    void'($value$plusargs("window_okay_from=%d", window_okay_from));
    seen_error_max = 0;
    seen_okay_min = 99;
    window_trials = 0;
    frame_trials = 0;
    for (int trial = 0; trial < 16; trial++) begin
      for (int n = 2; n <= window_okay_from + 1; n++) begin
        kind = trial % 4;
        expect_write(16'h0008, 32'h1, 1'b0, "ENABLE for the window");
        repeat (2 * FALL_RETURN_CYCLES) @(posedge hclk);
        aborts_before = frame_aborts;
        if (kind == 1) begin
          @(posedge cal_clk);
          dec_sof <= 1'b1;
          @(posedge cal_clk);
          dec_sof <= 1'b0;
          repeat (4) @(posedge hclk);
          check(frame_busy === 1'b1, "enable fall window: no frame in capture ahead of the fall");
        end
        #($urandom_range(0, 999) / 1000.0 * period_cal);
        @(posedge hclk);
        if (kind >= 2) begin
          fork
            begin
              automatic int skipped = kind == 2 ? 0 : 2;
              @(negedge dut.enable);
              repeat (skipped) @(posedge cal_clk);
              dec_sof <= 1'b1;
              @(posedge cal_clk);
              dec_sof <= 1'b0;
            end
          join_none
        end
        expect_write(16'h0008, 32'h0, 1'b0, "ENABLE off for the window");
        // cycle 1 starts at the fall, one hclk period before this write ended
        check(dut.enable === 1'b0 && $realtime - enable_fell > PERIOD_H - 0.01 && $realtime - enable_fell < PERIOD_H + 0.01,
              $sformatf("enable fall window: ENABLE fell %0.3f ns before the CTRL write ended, not one hclk period", $realtime - enable_fell));
        repeat (n - 2) @(posedge hclk);
        transfer(1'b1, 16'h0024, 3'b010, 32'd9, value, failed);
        window_trials++;
        if (failed) begin
          seen_error_max = n > seen_error_max ? n : seen_error_max;
        end else begin
          seen_okay_min = n < seen_okay_min ? n : seen_okay_min;
        end
        check(!(n <= window_error_max && !failed),
              $sformatf("enable fall window: configuration write in cycle %0d taken, the interface gives ERROR in cycles 1 to %0d", n, window_error_max));
        check(!(n >= window_okay_from && failed),
              $sformatf("enable fall window: configuration write in cycle %0d refused, the interface gives OKAY from cycle %0d", n, window_okay_from));
        repeat (2 * FALL_RETURN_CYCLES) @(posedge hclk);

        // The return leaves the core at the cal_clk edge return_edge after the fall at the
        // earliest. The hclk edges lie at whole periods from the fall, so the second one after
        // that edge starts cycle earliest.
        return_edge = (kind == 1 || kind == 2) ? 5 : 4;
        frame_trials += (kind == 1 || kind == 2);
        check(fall_edges.size() >= return_edge, "enable fall window: cal_clk edges after the fall not recorded");
        if (fall_edges.size() >= return_edge) begin
          earliest = int'(fall_edges[return_edge - 1] / to_ps(PERIOD_H)) + 3;
          check(!(n < earliest && !failed),
                $sformatf("enable fall window: configuration write in cycle %0d taken before the return of the fall can be seen in hclk (from cycle %0d, cal_clk edge %0d after the fall at %0d ps)",
                          n, earliest, return_edge, fall_edges[return_edge - 1]));
        end
        check(frame_aborts - aborts_before == ((kind == 1 || kind == 2) ? 1 : 0),
              $sformatf("enable fall window: %0d frames aborted at a fall with %s", frame_aborts - aborts_before, kind_names[kind]));
      end
    end
    $display("enable fall window: cal_clk period %0.3f ns, ERROR in cycles 1 to %0d and OKAY from cycle %0d expected; seen ERROR up to cycle %0d and OKAY from cycle %0d in %0d trials from cycle 2",
             period_cal, window_error_max, window_okay_from, seen_error_max, seen_okay_min, window_trials);
    $display("enable fall return: each write held to the fourth cal_clk edge after the fall, or the fifth with a frame started and aborted, in %0d trials, %0d of them with a frame",
             window_trials, frame_trials);

    $display("cal_clk period %0.3f ns, %0d core reads, %0d restarts", period_cal, reads_seen, restarts);
    if (errors == 0 && checks > 0) begin
      $display("PASS %0d checks", checks);
    end else begin
      $error("FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
