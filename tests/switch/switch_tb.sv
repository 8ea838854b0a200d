// Clock switch test: random cal_clk_sel changes on the whole design in traffic
`timescale 1ps/1ps

module switch_tb;

  localparam int MAX_SAMPLES = 8 * 256 * 64;
  localparam int MAX_CHANGES = 1024;
  // A rise-to-rise gap longer than either source period is the pause of a switch
  localparam longint PAUSE_PS = 25000;
  localparam int WORDS_PER_FRAME = 192;

  // Register map
  localparam logic [15:0] ADDR_CTRL          = 16'h0008;
  localparam logic [15:0] ADDR_STATUS        = 16'h000C;
  localparam logic [15:0] ADDR_CHIRP_LEN     = 16'h0010;
  localparam logic [15:0] ADDR_TONE1_STEP    = 16'h0014;
  localparam logic [15:0] ADDR_TONE2_STEP    = 16'h0018;
  localparam logic [15:0] ADDR_RLS_CFG       = 16'h001C;
  localparam logic [15:0] ADDR_RLS_P0        = 16'h0020;
  localparam logic [15:0] ADDR_R_MIN         = 16'h0024;
  localparam logic [15:0] ADDR_FRAME_COUNT   = 16'h0028;
  localparam logic [15:0] ADDR_ABORT_COUNT   = 16'h002C;
  localparam logic [15:0] ADDR_OVERRUN_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_PUBLISH_COUNT = 16'h003C;

  localparam logic [31:0] CTRL_ENABLE  = 32'h1;
  localparam logic [31:0] CTRL_RESTART = 32'h2;

  // Stimulus from gen_switch_case.py, in the order of its SETTINGS
  logic [31:0] settings [0:31];
  logic [31:0] change_words [0:2 * MAX_CHANGES - 1];
  logic [23:0] samples [0:MAX_SAMPLES - 1];

  int     chirp_len;
  int     pool_frames;
  int     change_count;
  longint period_sa_ps;
  longint period_sb_ps;
  longint period_h_ps;
  longint period_rc_ps;
  longint sample_delay_ps;
  longint first_change_ps;
  longint settle_ps;
  int     frame_samples;
  string  fault;
  bit     loaded;

  // Time is kept in whole picoseconds, because some simulators round fractional delays.
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  initial begin
    string folder;
    if (!$value$plusargs("data=%s", folder))
      folder = ".";
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    $readmemh({folder, "/switch_settings.hex"}, settings);
    $readmemh({folder, "/switch_changes.hex"}, change_words);
    $readmemh({folder, "/switch_samples.hex"}, samples);
    chirp_len = int'(settings[0]);
    pool_frames = int'(settings[6]);
    change_count = int'(settings[7]);
    period_sa_ps = settings[8];
    period_sb_ps = settings[9];
    period_h_ps = settings[10];
    period_rc_ps = settings[11];
    sample_delay_ps = settings[16];
    first_change_ps = settings[18];
    settle_ps = settings[19];
    frame_samples = 256 * chirp_len;
    if (change_count > MAX_CHANGES || pool_frames * frame_samples > MAX_SAMPLES) begin
      $display("SETUP FAIL stimulus larger than the bench's tables");
      $finish;
    end
    $display("SETUP seed %0d changes %0d chirp_len %0d pool %0d period_sa_ps %0d period_sb_ps %0d fault %s",
             settings[17], change_count, chirp_len, pool_frames, period_sa_ps, period_sb_ps, fault);
    loaded = 1;
  end

  // Clocks, each at its own random phase
  logic clk_sa = 1'b0;
  logic clk_sb = 1'b0;
  logic hclk = 1'b0;
  logic rc_clk = 1'b0;

  initial begin
    wait (loaded);
    #(settings[12]);
    forever begin
      clk_sa = 1'b1;
      #((period_sa_ps + 1) / 2);
      clk_sa = 1'b0;
      #(period_sa_ps / 2);
    end
  end

  initial begin
    wait (loaded);
    #(settings[13]);
    forever begin
      clk_sb = 1'b1;
      #(period_sb_ps / 2);
      clk_sb = 1'b0;
      #(period_sb_ps - period_sb_ps / 2);
    end
  end

  initial begin
    wait (loaded);
    #(settings[14]);
    forever begin
      hclk = 1'b1;
      #(period_h_ps / 2);
      hclk = 1'b0;
      #(period_h_ps - period_h_ps / 2);
    end
  end

  initial begin
    wait (loaded);
    #(settings[15]);
    forever begin
      rc_clk = 1'b1;
      #(period_rc_ps / 2);
      rc_clk = 1'b0;
      #(period_rc_ps - period_rc_ps / 2);
    end
  end

  // Design
  logic         cal_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         cal_clk_sel = 1'b0;
  logic [143:0] rc_in = '0;
  logic [143:0] rc_out;
  logic         dec_clk;
  logic         dec_valid = 1'b0;
  logic         dec_sof = 1'b0;
  logic [11:0]  dec_i = '0;
  logic [11:0]  dec_q = '0;
  logic         gd_clk;
  logic         gd_valid;
  logic [63:0]  gd_data;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [9:0]   scan_out;

  sumbawa_cal dut (
    .clk_sa      (clk_sa),
    .clk_sb      (clk_sb),
    .hclk        (hclk),
    .rc_clk      (rc_clk),
    .scan_clk    (1'b0),
    .cal_rst_n   (cal_rst_n),
    .hresetn     (hresetn),
    .cal_clk_sel (cal_clk_sel),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out),
    .rc_in       (rc_in),
    .rc_out      (rc_out),
    .dec_clk     (dec_clk),
    .dec_valid   (dec_valid),
    .dec_sof     (dec_sof),
    .dec_i       (dec_i),
    .dec_q       (dec_q),
    .gd_clk      (gd_clk),
    .gd_valid    (gd_valid),
    .gd_data     (gd_data),
    .gd_ready    (1'b1),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (3'b010),
    .hburst      (3'b000),
    .hprot       (4'b0011),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp)
  );

  // Pass-through traffic
  always @(posedge rc_clk) begin
    #1000;
    rc_in = {rc_in[142:0], rc_in[143] ^ rc_in[142] ^ 1'b1};
  end

  // Forwarded clock: pulse widths, pauses and the source in use
  bit      monitoring;
  longint  dec_edges;
  longint  last_rise_ps = -1;
  longint  last_fall_ps = -1;
  longint  window_gap_ps;
  // Shortest high and low pulse at dec_clk (index 0) and gd_clk (index 1), in the window of the
  // last change and over the whole run
  longint  window_high_ps [2];
  longint  window_low_ps [2];
  longint  least_high_ps [2] = '{64'd1_000_000_000, 64'd1_000_000_000};
  longint  least_low_ps [2] = '{64'd1_000_000_000, 64'd1_000_000_000};
  longint  pauses;
  string   source = "none";
  longint  gd_rise_ps = -1;
  longint  gd_fall_ps = -1;
  int      pauses_since_fault;

  function automatic void open_window();
    for (int index = 0; index < 2; index++) begin
      window_high_ps[index] = 64'd1_000_000_000;
      window_low_ps[index] = 64'd1_000_000_000;
    end
    window_gap_ps = 0;
  endfunction

  function automatic void pulse(string clock, string phase, longint width_ps);
    int index;
    if (!monitoring)
      return;
    index = (clock == "gd_clk");
    if (phase == "high") begin
      if (width_ps < window_high_ps[index])
        window_high_ps[index] = width_ps;
      if (width_ps < least_high_ps[index])
        least_high_ps[index] = width_ps;
    end else begin
      if (width_ps < window_low_ps[index])
        window_low_ps[index] = width_ps;
      if (width_ps < least_low_ps[index])
        least_low_ps[index] = width_ps;
    end
    if (2 * width_ps < period_sa_ps - 1)
      $display("RUNT %s %s %0d ps at %0d ps", clock, phase, width_ps, now_ps());
  endfunction

  always @(negedge dec_clk) begin
    if (last_rise_ps >= 0)
      pulse("dec_clk", "high", now_ps() - last_rise_ps);
    last_fall_ps = now_ps();
  end

  always @(negedge gd_clk) begin
    if (gd_rise_ps >= 0)
      pulse("gd_clk", "high", now_ps() - gd_rise_ps);
    gd_fall_ps = now_ps();
  end

  always @(posedge gd_clk) begin
    if (gd_fall_ps >= 0)
      pulse("gd_clk", "low", now_ps() - gd_fall_ps);
    gd_rise_ps = now_ps();
  end

  always @(dec_clk or gd_clk) begin
    #1;
    if (monitoring && dec_clk !== gd_clk)
      $display("CLOCK FAIL dec_clk %b and gd_clk %b differ at %0d ps", dec_clk, gd_clk, now_ps());
  end

  // Clock monitor of the top-level bench on the same clocks
  // Its limits on cal_clk low during a switch are fixed for clk_sa at 75 MHz and clk_sb at 50 MHz,
  // so it judges the pauses at those periods only. The verdict judges them at any period.
  bit      monitor_pauses;
  int      monitor_source;
  int      monitor_switches;
  realtime monitor_switch_time;
  realtime monitor_pause_end;
  longint  monitor_edges;
  logic    monitor_failed;

  clock_monitor u_clock_monitor (
    .dec_clk          (dec_clk),
    .gd_clk           (gd_clk),
    .scan_clk         (1'b0),
    .enable           (monitoring),
    .pause_check      (monitor_pauses),
    .scan_check       (1'b0),
    .min_pulse_ps     (int'(period_sa_ps / 2) - 2),
    .period_sa_ps     (int'(period_sa_ps)),
    .period_sb_ps     (int'(period_sb_ps)),
    .period_scan_ps   (0),  // scan_clk held low
    .source           (monitor_source),
    .switches         (monitor_switches),
    .last_switch_time (monitor_switch_time),
    .pause_end_time   (monitor_pause_end),
    .rising_edges     (monitor_edges),
    .failed           (monitor_failed)
  );

  initial begin
    wait (loaded);
    monitor_pauses = (period_sa_ps == 13333 && period_sb_ps == 20000);
  end

  // Decimator model on dec_clk: frames back to back from the pool. Each sample is launched after
  // an edge and taken by the port register at the next one, so a frame's edges are counted there.
  bit     streaming;
  bit     stop_request;
  bit     stopped;
  int     frame_index;
  int     position;
  longint frame_first_edge;
  longint frame_start_ps;
  int     ended_frame = -1;
  longint ended_first_edge;
  longint ended_start_ps;
  bit     repeat_armed;

  always @(posedge dec_clk) begin
    longint gap_ps;
    longint rise_ps;
    rise_ps = now_ps();
    dec_edges++;
    if (last_fall_ps >= 0)
      pulse("dec_clk", "low", rise_ps - last_fall_ps);
    if (last_rise_ps >= 0) begin
      gap_ps = rise_ps - last_rise_ps;
      if (monitoring && gap_ps > window_gap_ps)
        window_gap_ps = gap_ps;
      if (monitoring && gap_ps > PAUSE_PS) begin
        pauses++;
        repeat_armed = (fault == "repeat");
        $display("PAUSE %0d %0d %0d %0d", dec_edges, rise_ps, gap_ps, rise_ps - last_fall_ps);
      end else if (gap_ps > period_sa_ps - 100 && gap_ps < period_sa_ps + 100) begin
        source = "clk_sa";
      end else if (gap_ps > period_sb_ps - 100 && gap_ps < period_sb_ps + 100) begin
        source = "clk_sb";
      end
    end
    last_rise_ps = rise_ps;
    if (ended_frame >= 0) begin
      $display("FRAME %0d %0d %0d %0d %0d", ended_frame, ended_first_edge, dec_edges, rise_ps, ended_start_ps);
      ended_frame = -1;
    end

    #(sample_delay_ps);
    if (streaming && !(stop_request && position == 0)) begin
      logic [23:0] sample;
      int          taken;
      taken = position;
      // the faulty neighbour sends one sample twice in the first frame that starts after a pause
      if (repeat_armed && position == 100) begin
        taken = position - 1;
        repeat_armed = 0;
        $display("FAULT frame %0d repeats sample %0d", frame_index, taken);
      end
      sample = samples[(frame_index % pool_frames) * frame_samples + taken];
      dec_valid = 1'b1;
      dec_sof = (position == 0);
      dec_i = sample[23:12];
      dec_q = sample[11:0];
      if (position == 0) begin
        frame_first_edge = dec_edges + 1;
        frame_start_ps = rise_ps;
      end
      position++;
      if (position == frame_samples) begin
        ended_frame = frame_index;
        ended_first_edge = frame_first_edge;
        ended_start_ps = frame_start_ps;
        frame_index++;
        position = 0;
      end
    end else begin
      dec_valid = 1'b0;
      dec_sof = 1'b0;
      stopped = streaming;
    end
  end

  // Gain and delay receiver on gd_clk, always ready. Outputs are sampled on the falling edge,
  // where they have settled for the rising edge that takes them.
  longint words;

  always @(negedge gd_clk) begin
    if (monitoring && $isunknown(gd_valid))
      $display("GD FAIL gd_valid unknown at %0d ps", now_ps());
    if (gd_valid === 1'b1) begin
      $display("WORD %016h", gd_data);
      words++;
    end
  end

  // AHB-Lite master
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    logic ready;
    logic response;
    logic [31:0] data;
    @(posedge hclk);
    #1000;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(posedge hclk);
    #1000;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    do begin
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      data = hrdata;
      @(posedge hclk);
    end while (ready !== 1'b1);
    read_data = data;
    error = (response !== 1'b0);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1'b1, address, value, unused, error);
    if (error)
      $display("AHB FAIL write of %h to %h ended with ERROR", value, address);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, '0, value, error);
    if (error || $isunknown(value))
      $display("AHB FAIL read of %h gave %h, error %0d", address, value, error);
  endtask

  // Counter polls: a change is reported with the window in which it happened, from the start of
  // the last poll that saw the old value to the end of the first poll that sees the new one.
  logic [31:0] frame_count;
  logic [31:0] abort_count;
  longint      frame_poll_ps;
  longint      abort_poll_ps;

  task automatic poll_counters();
    logic [31:0] value;
    longint      start_ps;
    start_ps = now_ps();
    read_register(ADDR_FRAME_COUNT, value);
    if (value != frame_count)
      $display("COUNT frames %0d %0d %0d %0d", frame_count, value, frame_poll_ps, now_ps());
    frame_count = value;
    frame_poll_ps = start_ps;
    start_ps = now_ps();
    read_register(ADDR_ABORT_COUNT, value);
    if (value != abort_count)
      $display("COUNT aborts %0d %0d %0d %0d", abort_count, value, abort_poll_ps, now_ps());
    abort_count = value;
    abort_poll_ps = start_ps;
  endtask

  // Select changes, each closing the window of the one before. The phase of a change is its time
  // after the last rising edge of each source clock.
  bit     changes_done;
  int     window_index = -1;
  longint window_start_ps;
  int     window_level;
  longint window_phase_sa_ps;
  longint window_phase_sb_ps;
  longint sa_rise_ps;
  longint sb_rise_ps;

  always @(posedge clk_sa)
    sa_rise_ps = now_ps();

  always @(posedge clk_sb)
    sb_rise_ps = now_ps();

  task automatic close_window();
    if (window_index >= 0)
      $display("SELECT %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %s", window_index, window_start_ps,
               window_level, now_ps() - window_start_ps, window_gap_ps, window_high_ps[0], window_low_ps[0],
               window_high_ps[1], window_low_ps[1], window_phase_sa_ps, window_phase_sb_ps, source);
  endtask

  task automatic play_changes();
    #(first_change_ps);
    for (int index = 0; index < change_count; index++) begin
      #(change_words[2 * index]);
      close_window();
      cal_clk_sel = change_words[2 * index + 1][0];
      window_index = index;
      window_start_ps = now_ps();
      window_level = int'(cal_clk_sel);
      window_phase_sa_ps = now_ps() - sa_rise_ps;
      window_phase_sb_ps = now_ps() - sb_rise_ps;
      open_window();
    end
    changes_done = 1;
  endtask

  // Watchdog: the whole schedule, then the settling and processing time allowed below and a
  // millisecond
  initial begin
    longint limit_ps;
    wait (loaded);
    limit_ps = first_change_ps + 6 * settle_ps + 64'd1_000_000_000;
    for (int index = 0; index < change_count; index++)
      limit_ps += change_words[2 * index];
    #(limit_ps);
    $display("TIMEOUT at %0d ps", now_ps());
    $finish;
  end

  // Run
  initial begin
    logic [31:0] value;
    logic [31:0] overruns;
    logic [31:0] published;
    longint      deadline_ps;

    wait (loaded);

    // Both resets with every clock running, hresetn released just after an hclk edge
    #400000;
    @(posedge hclk);
    #1000;
    hresetn = 1'b1;
    #100000;
    cal_rst_n = 1'b1;
    #1000000;
    open_window();
    monitoring = 1;

    // Configuration, restart of the filters, enable
    write_register(ADDR_CHIRP_LEN, settings[0]);
    write_register(ADDR_TONE1_STEP, settings[1]);
    write_register(ADDR_TONE2_STEP, settings[2]);
    write_register(ADDR_RLS_CFG, settings[3]);
    write_register(ADDR_RLS_P0, settings[4]);
    write_register(ADDR_R_MIN, settings[5]);
    write_register(ADDR_CTRL, CTRL_RESTART);
    do
      read_register(ADDR_STATUS, value);
    while (value[1] || value[2]);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    read_register(ADDR_FRAME_COUNT, frame_count);
    read_register(ADDR_ABORT_COUNT, abort_count);
    frame_poll_ps = now_ps();
    abort_poll_ps = now_ps();
    $display("START %0d", now_ps());
    streaming = 1;

    fork
      play_changes();
    join_none
    while (!changes_done)
      poll_counters();

    // Settle on the last clock, stop at a frame boundary and let the filters finish
    deadline_ps = now_ps() + settle_ps;
    while (now_ps() < deadline_ps)
      poll_counters();
    stop_request = 1;
    while (!stopped)
      poll_counters();
    deadline_ps = now_ps() + 4 * settle_ps;
    do begin
      poll_counters();
      read_register(ADDR_PUBLISH_COUNT, published);
    end while (published != WORDS_PER_FRAME * frame_count && now_ps() < deadline_ps);
    repeat (8)
      poll_counters();
    close_window();
    read_register(ADDR_OVERRUN_COUNT, overruns);
    read_register(ADDR_PUBLISH_COUNT, published);
    $display("CLOCKS dec_high_ps %0d dec_low_ps %0d gd_high_ps %0d gd_low_ps %0d pauses %0d",
             least_high_ps[0], least_low_ps[0], least_high_ps[1], least_low_ps[1], pauses);
    $display("MONITOR failed %0d rising_edges %0d min_pulse_ps %0d pause_check %0d", monitor_failed,
             monitor_edges, u_clock_monitor.min_pulse_ps, monitor_pauses);
    $display("FINAL frames_sent %0d frames %0d aborts %0d overruns %0d published %0d words %0d end_ps %0d",
             frame_index, frame_count, abort_count, overruns, published, words, now_ps());
    $finish;
  end

endmodule
