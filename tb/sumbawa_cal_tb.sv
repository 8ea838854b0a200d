// Self-checking top-level testbench of sumbawa_cal
`timescale 1ns/1ps

module sumbawa_cal_tb;
  import sumbawa_cal_tb_pkg::*;

  // Data written by tests/cases/gen_cases.py
  localparam string CONFIG_FILE  = "tests/cases/loopback_config.hex";
  localparam string SAMPLE_FILE  = "tests/cases/loopback_samples.hex";
  localparam string GD_FILE      = "tests/cases/loopback_gd.hex";
  localparam string RECORD_FILE  = "tests/cases/loopback_records.hex";

  localparam int MAX_FRAMES        = 8;
  localparam int MAX_CHIRP_LEN     = 32;
  localparam int MAX_RECORD_FRAMES = 4;
  localparam int WORDS_PER_FRAME   = PAIRS;
  localparam int RECORD_STATES     = 1 + 2 * MAX_RECORD_FRAMES;

  // Figures of the interface specification (Sumbawa-CAL interface, Resets and Register port)
  localparam real CAL_RESET_MIN_NS      = 240.0;
  localparam real HRESET_MIN_NS         = 20.0;
  localparam int  FIRST_SAMPLE_EDGE     = 3;
  localparam real CORE_ACCESS_NS        = 90.0;
  localparam int  WORD_AFTER_WRITE      = 22;
  localparam int  BUS_TIMEOUT_A         = 160;
  localparam int  BUS_TIMEOUT_B         = 230;

  // Clocks
  real period_sa_ns   = 13.333;
  real period_sb_ns   = 20.0;
  real period_h_ns    = 20.0;
  real period_rc_ns   = 10.0;
  real period_scan_ns = 40.0;

  logic clk_sa;
  logic clk_sb;
  logic hclk;
  logic rc_clk;
  logic scan_clk;
  bit   scan_clk_run = 1;

  // Design ports
  logic         cal_rst_n;
  logic         hresetn;
  logic         cal_clk_sel;
  logic         scan_mode;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;
  logic [143:0] rc_in;
  logic [143:0] rc_out;
  logic         dec_clk;
  logic         dec_valid;
  logic         dec_sof;
  logic [11:0]  dec_i;
  logic [11:0]  dec_q;
  logic         gd_clk;
  logic         gd_valid;
  logic [63:0]  gd_data;
  logic         gd_ready;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  // Another slave on the bus may hold hready low in its own data phase
  logic other_slave_active;
  logic other_slave_ready;
  assign hready = other_slave_active ? other_slave_ready : hreadyout;

  sumbawa_cal dut (
    .clk_sa      (clk_sa),
    .clk_sb      (clk_sb),
    .hclk        (hclk),
    .rc_clk      (rc_clk),
    .scan_clk    (scan_clk),
    .cal_rst_n   (cal_rst_n),
    .hresetn     (hresetn),
    .cal_clk_sel (cal_clk_sel),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .rc_in       (rc_in),
    .dec_valid   (dec_valid),
    .dec_sof     (dec_sof),
    .dec_i       (dec_i),
    .dec_q       (dec_q),
    .gd_ready    (gd_ready),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .rc_out      (rc_out),
    .dec_clk     (dec_clk),
    .gd_valid    (gd_valid),
    .gd_data     (gd_data),
    .gd_clk      (gd_clk),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_out    (scan_out)
  );

  // Run settings
  string       test_name;
  int          seed;
  bench_random random;
  bit          monitors_on = 0;
  real         sample_delay_ns;
  real         ready_delay_ns;
  real         ahb_drive_ns;
  int          rc_drive_delay_ps;

  // Loaded data
  logic [31:0]  config_words [0:15];
  logic [23:0]  scene_samples [0:MAX_FRAMES * CHIRPS * MAX_CHIRP_LEN * RECEIVERS - 1];
  logic [63:0]  expected_gd [0:MAX_FRAMES * WORDS_PER_FRAME - 1];
  logic [159:0] expected_records [0:PAIRS * RECORD_STATES - 1];
  int           chirp_len;
  int           frame_samples;
  int           pool_frames;
  int           record_frames;
  int           lanes;

  // Monitors
  logic   pass_failed;
  longint pass_checked;
  logic   clock_failed;
  int     clock_source;
  int     clock_switches;
  realtime clock_switch_time;
  realtime clock_pause_end;
  longint clock_rising_edges;
  bit     scan_check = 0;
  bit     clock_checks = 1;

  pass_through_monitor u_pass_monitor (
    .rc_clk         (rc_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .enable         (monitors_on),
    .seed           (seed),
    .drive_delay_ps (rc_drive_delay_ps),
    .rc_in          (rc_in),
    .rc_out         (rc_out),
    .failed         (pass_failed),
    .checked        (pass_checked)
  );

  clock_monitor u_clock_monitor (
    .dec_clk          (dec_clk),
    .gd_clk           (gd_clk),
    .scan_clk         (scan_clk),
    .enable           (monitors_on && clock_checks),
    .pause_check      (!scan_mode && cal_rst_n),
    .scan_check       (scan_check),
    .min_pulse_ps     (int'(period_sa_ns * 500.0) - 2),
    .period_sa_ps     (int'(period_sa_ns * 1000.0)),
    .period_sb_ps     (int'(period_sb_ns * 1000.0)),
    .period_scan_ps   (int'(period_scan_ns * 1000.0)),
    .source           (clock_source),
    .switches         (clock_switches),
    .last_switch_time (clock_switch_time),
    .pause_end_time   (clock_pause_end),
    .rising_edges     (clock_rising_edges),
    .failed           (clock_failed)
  );

  localparam int SOURCE_SA   = 1;
  localparam int SOURCE_SB   = 2;
  localparam int SOURCE_SCAN = 3;

  //--------------------------------------------------------------------------
  // Verdict
  //--------------------------------------------------------------------------

  // The report is made by one process, which keeps the code at each call site small.
  bit      finished = 1'b0;
  bit      failed = 1'b0;
  string   failure;
  realtime failure_time;

  task automatic fail(string reason);
    if (!failed) begin
      failure = reason;
      failure_time = $realtime;
      failed = 1;
    end
  endtask

  initial begin
    wait (failed);
    finished = 1;
    $display("BENCH FAIL %s: %s (at %t)", test_name, failure, failure_time);
    $error("%s", failure);
    $finish;
  end

  task automatic note(string message);
    $display("[%t] %s", $realtime, message);
  endtask

  always @(posedge pass_failed) fail("pass-through check");
  always @(posedge clock_failed) fail("forwarded clock check");

  //--------------------------------------------------------------------------
  // Clocks, with unrelated phases
  //--------------------------------------------------------------------------

  initial begin
    clk_sa = 1'b0;
    #(1.111);
    forever #(period_sa_ns / 2.0) clk_sa = ~clk_sa;
  end

  initial begin
    clk_sb = 1'b0;
    #(3.217);
    forever #(period_sb_ns / 2.0) clk_sb = ~clk_sb;
  end

  initial begin
    hclk = 1'b0;
    #(7.409);
    forever #(period_h_ns / 2.0) hclk = ~hclk;
  end

  initial begin
    rc_clk = 1'b0;
    #(0.523);
    forever #(period_rc_ns / 2.0) rc_clk = ~rc_clk;
  end

  // the tester stops scan_clk low
  initial begin
    scan_clk = 1'b0;
    #(5.981);
    forever begin
      #(period_scan_ns / 2.0);
      scan_clk = scan_clk_run ? ~scan_clk : 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Decimator model, clocked from dec_clk
  //--------------------------------------------------------------------------

  typedef struct packed {
    int scene;
    int length;
    int gap;
    int counted;
  } frame_request_t;

  frame_request_t frame_queue [$];
  frame_request_t frame_now;
  bit             frame_armed = 0;
  int             frame_position = 0;
  int             frame_idle_left = 0;
  longint         dec_edges = 0;
  int             bubble_percent = 0;
  int             filler_level [RECEIVERS];
  bit             filler_spread = 0;
  longint         last_sample_edges [$];
  int             frames_sent = 0;

  always @(posedge dec_clk) dec_edges++;

  task automatic queue_frame(int scene, int length, int gap, bit counted);
    frame_request_t request;
    request.scene = scene;
    request.length = length;
    request.gap = gap;
    request.counted = int'(counted);
    frame_queue.push_back(request);
  endtask

  // the frame in flight stops where it is and nothing else is sent
  task automatic decimator_stop();
    frame_queue.delete();
    frame_armed = 0;
  endtask

  function automatic logic [23:0] scene_sample(int scene, int position);
    return scene_samples[scene * frame_samples + position];
  endfunction

  task automatic drive_idle_sample();
    logic [31:0] noise;
    noise = random.next();
    dec_valid = 1'b0;
    dec_sof = noise[24];
    dec_i = noise[11:0];
    dec_q = noise[23:12];
  endtask

  initial begin
    dec_valid = 1'b0;
    dec_sof = 1'b0;
    dec_i = '0;
    dec_q = '0;
    forever begin
      @(posedge dec_clk);
      #(sample_delay_ns);
      if (!frame_armed && frame_queue.size() != 0) begin
        frame_now = frame_queue.pop_front();
        // each receiver of a random frame at its own level, from 1 to 2047 in 2048
        foreach (filler_level[receiver])
          filler_level[receiver] = filler_spread ? random.range(430, 640) :
                                                   random.range(1, 2047) >> random.range(0, 10);
        frame_armed = 1;
        frame_position = 0;
        frame_idle_left = frame_now.gap;
      end
      if (frame_armed && frame_idle_left > 0) begin
        frame_idle_left--;
        drive_idle_sample();
      end else if (frame_armed && bubble_percent > 0 && random.chance(bubble_percent)) begin
        drive_idle_sample();
      end else if (frame_armed) begin
        logic [23:0] sample;
        if (frame_now.scene >= 0) begin
          sample = scene_sample(frame_now.scene, frame_position);
        end else begin
          logic signed [23:0] value_i;
          logic signed [23:0] value_q;
          logic [31:0]        noise;
          int                 level;
          noise = random.next();
          level = filler_level[frame_position % RECEIVERS];
          value_i = ($signed(noise[11:0]) * 24'(level)) >>> 11;
          value_q = ($signed(noise[23:12]) * 24'(level)) >>> 11;
          sample = {value_i[11:0], value_q[11:0]};
        end
        dec_valid = 1'b1;
        dec_sof = (frame_position == 0);
        dec_i = sample[23:12];
        dec_q = sample[11:0];
        frame_position++;
        if (frame_position == frame_now.length) begin
          frame_armed = 0;
          frames_sent++;
          if (frame_now.counted != 0)
            last_sample_edges.push_back(dec_edges + 1);
        end
      end else begin
        drive_idle_sample();
      end
    end
  end

  //--------------------------------------------------------------------------
  // Gain and delay receiver, clocked from gd_clk
  //--------------------------------------------------------------------------

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  longint      gd_edges = 0;
  int          ready_mode = READY_HIGH;
  int          ready_percent = 100;
  int          stall_left = 0;
  int          stall_at_word [$];      // word index after which gd_ready stalls
  int          stall_cycles [$];
  int          expect_index = 0;
  int          expect_limit = 0;
  int          words_received = 0;
  int          frames_checked = 0;
  bit          restart_at_frame_end = 0;
  bit          gd_checking = 1;
  int          measured_cycles [$];
  bit          gd_holding = 0;
  logic [63:0] gd_held_data = '0;
  int          cal_reset_edges = 0;
  bit          cal_reset_seen = 0;
  realtime     gd_edge_time = 0;

  always @(negedge cal_rst_n) cal_reset_seen = 1;

  function automatic string pair_name(logic [63:0] word);
    int pair;
    pair = gd_pair(word);
    return $sformatf("pair %0d (tx %0d, rx %0d)", pair, pair / RECEIVERS, pair % RECEIVERS);
  endfunction

  task automatic gd_accept(logic [63:0] word);
    logic [63:0] expected;
    if (!gd_checking) begin
      words_received++;
      return;
    end
    if (expect_index >= expect_limit) begin
      fail($sformatf("gd word %h for %s with no frame outstanding", word, pair_name(word)));
      return;
    end
    expected = expected_gd[expect_index];
    if (word !== expected) begin
      fail($sformatf("gd word %0d of frame %0d is %h (%s), model gives %h (%s)",
                     expect_index % WORDS_PER_FRAME, expect_index / WORDS_PER_FRAME,
                     word, pair_name(word), expected, pair_name(expected)));
      return;
    end
    foreach (stall_at_word[index])
      if (stall_at_word[index] == expect_index)
        stall_left = stall_cycles[index];
    expect_index++;
    words_received++;
    if (expect_index % WORDS_PER_FRAME == 0) begin
      frames_checked++;
      if (last_sample_edges.size() != 0)
        measured_cycles.push_back(int'(gd_edges - last_sample_edges.pop_front()));
      else
        measured_cycles.push_back(-1);
      if (restart_at_frame_end) begin
        restart_at_frame_end = 0;
        expect_index = 0;
      end
    end
  endtask

  function automatic logic next_ready();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: return random.chance(ready_percent);
      READY_LOW:    return 1'b0;
      default:      return 1'b1;
    endcase
  endfunction

  initial begin
    gd_ready = 1'b1;
    forever begin
      @(posedge gd_clk);
      gd_edges++;
      gd_edge_time = $realtime;
      if (monitors_on) begin
        // outputs are cleared by the fourth core clock edge in reset
        if (cal_reset_edges > 3 && gd_valid !== 1'b0)
          fail("gd_valid high while the core is in reset");
        if (gd_valid !== 1'b0 && gd_valid !== 1'b1)
          fail("gd_valid unknown");
        if (gd_holding && !cal_reset_seen && (gd_valid !== 1'b1 || gd_data !== gd_held_data))
          fail("gd_valid or gd_data changed before gd_ready took the word");
        if (gd_valid === 1'b1 && gd_ready === 1'b1)
          gd_accept(gd_data);
        gd_holding = (gd_valid === 1'b1 && gd_ready === 1'b0);
        gd_held_data = gd_data;
      end
      cal_reset_seen = (cal_rst_n !== 1'b1);
      if (cal_rst_n !== 1'b1)
        cal_reset_edges++;
      else
        cal_reset_edges = 0;
      #(ready_delay_ns);
      gd_ready = next_ready();
    end
  end

  // gd outputs move only at gd_clk edges, so a reset never tears a word
  initial begin
    forever begin
      @(gd_valid or gd_data);
      if (monitors_on && $realtime != gd_edge_time)
        fail("gd output changed between gd_clk edges");
    end
  end

  //--------------------------------------------------------------------------
  // AHB-Lite master
  //--------------------------------------------------------------------------

  localparam int MAX_SEQUENCE = 16;

  // what the master checks on a transfer when it ends
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OKAY  = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  int          sequence_count;
  bit          sequence_burst;
  logic [15:0] sequence_addr  [0:MAX_SEQUENCE - 1];
  logic        sequence_write [0:MAX_SEQUENCE - 1];
  logic [31:0] sequence_wdata [0:MAX_SEQUENCE - 1];
  logic [2:0]  sequence_size  [0:MAX_SEQUENCE - 1];
  logic [31:0] sequence_rdata [0:MAX_SEQUENCE - 1];
  logic        sequence_error [0:MAX_SEQUENCE - 1];
  int          sequence_waits [0:MAX_SEQUENCE - 1];
  int          sequence_check [0:MAX_SEQUENCE - 1];
  logic [31:0] sequence_expected [0:MAX_SEQUENCE - 1];
  logic [31:0] sequence_mask [0:MAX_SEQUENCE - 1];
  bit          sequence_aborted;
  bit          ahb_busy = 0;

  initial begin
    other_slave_active = 1'b0;
    other_slave_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hburst = HBURST_SINGLE;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic ahb_idle();
    logic [31:0] noise;
    noise = random.next();
    hsel = noise[0];
    htrans = HTRANS_IDLE;
    haddr = noise[31:16];
    hwrite = noise[1];
    hsize = HSIZE_WORD;
    hburst = HBURST_SINGLE;
  endtask

  task automatic ahb_present(int index);
    hsel = 1'b1;
    haddr = sequence_addr[index];
    hwrite = sequence_write[index];
    hsize = sequence_size[index];
    hprot = 4'b0011;
    if (sequence_burst) begin
      hburst = HBURST_INCR;
      htrans = (index == 0) ? HTRANS_NONSEQ : HTRANS_SEQ;
    end else begin
      hburst = HBURST_SINGLE;
      htrans = HTRANS_NONSEQ;
    end
  endtask

  function automatic bit own_register(logic [15:0] address);
    return address == ADDR_ID || address == ADDR_CAPABILITY || address == ADDR_CTRL ||
           config_register(address);
  endfunction

  function automatic bit config_register(logic [15:0] address);
    return address >= ADDR_CHIRP_LEN && address <= ADDR_R_MIN && address[1:0] == 2'b00;
  endfunction

  function automatic int bus_timeout();
    return (cal_clk_sel || clock_source == SOURCE_SB) ? BUS_TIMEOUT_B : BUS_TIMEOUT_A;
  endfunction

  // wait states of the slave's own registers are exact, a core access is held to the bus time-out
  task automatic check_wait_states(int index);
    int          expected;
    logic [15:0] address;
    bit          after_config_write;
    address = sequence_addr[index];
    after_config_write = index > 0 && sequence_write[index - 1] &&
                         config_register(sequence_addr[index - 1]) && !sequence_error[index - 1];
    expected = -1;
    if (sequence_error[index])
      expected = -1;
    else if (!sequence_write[index] && own_register(address))
      expected = after_config_write ? 1 : 0;
    else if (sequence_write[index] && config_register(address))
      expected = 0;
    else if (sequence_write[index] && address == ADDR_CTRL && !sequence_wdata[index][CTRL_RESTART])
      expected = 1;
    if (expected >= 0 && sequence_waits[index] != expected)
      fail($sformatf("AHB: transfer (write %0d) at %h took %0d wait states, expected %0d",
                     sequence_write[index], address, sequence_waits[index], expected));
  endtask

  task automatic check_response(int index);
    logic [15:0] address;
    logic [31:0] data;
    address = sequence_addr[index];
    data = sequence_rdata[index];
    case (sequence_check[index])
      CHECK_OKAY, CHECK_VALUE: begin
        if (sequence_error[index])
          fail($sformatf("AHB transfer (write %0d) at %h ended with ERROR", sequence_write[index],
                         address));
        else if (!sequence_write[index] && $isunknown(data))
          fail($sformatf("AHB read of %h returned %h", address, data));
        else if (sequence_check[index] == CHECK_VALUE &&
                 (data & sequence_mask[index]) !== (sequence_expected[index] & sequence_mask[index]))
          fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data,
                         sequence_expected[index], sequence_mask[index]));
      end
      CHECK_ERROR: begin
        if (!sequence_error[index])
          fail($sformatf("AHB transfer (write %0d) at %h, size %0d, was not answered with ERROR",
                         sequence_write[index], address, sequence_size[index]));
        else if (sequence_waits[index] != 1)
          fail($sformatf("AHB transfer (write %0d) at %h refused after %0d wait states",
                         sequence_write[index], address, sequence_waits[index]));
      end
      default: ;
    endcase
  endtask

  task automatic ahb_lock();
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
  endtask

  // Runs the prepared transfers back to back. With aligned set, the caller stands just after an
  // hclk edge and the first address phase is presented at once. The master is one process, so
  // that its transfer loop is compiled once, and a caller only posts a request and waits.
  int ahb_requested = 0;
  int ahb_completed = 0;
  bit ahb_aligned = 0;

  // a caller fills the request only once the master is free
  task automatic ahb_wait_idle();
    while (ahb_busy || ahb_completed != ahb_requested)
      @(posedge hclk);
  endtask

  task automatic ahb_run_sequence(bit aligned = 0);
    ahb_aligned = aligned;
    ahb_requested++;
    wait (ahb_completed == ahb_requested);
  endtask

  initial begin
    int          address_index;
    int          data_index;
    bit          error_first;
    logic        ready_sample;
    logic        resp_sample;
    logic [31:0] rdata_sample;

    for (int index = 0; index < MAX_SEQUENCE; index++)
      sequence_check[index] = CHECK_NONE;
    forever begin
      wait (ahb_completed != ahb_requested);
      ahb_busy = 1;
      if (!ahb_aligned) begin
        @(posedge hclk);
        #(ahb_drive_ns);
      end
      sequence_aborted = 0;
      for (int index = 0; index < sequence_count; index++) begin
        sequence_error[index] = 1'b1;
        sequence_rdata[index] = 'x;
        sequence_waits[index] = 0;
      end
      address_index = 0;
      data_index = -1;
      error_first = 0;
      if (hresetn !== 1'b1)
        sequence_aborted = 1;
      else
        ahb_present(0);
      while (!sequence_aborted) begin
        @(posedge hclk);
        ready_sample = hreadyout;
        resp_sample = hresp;
        rdata_sample = hrdata;
        if (hresetn !== 1'b1) begin
          sequence_aborted = 1;
          break;
        end

        if (data_index >= 0) begin
          if (ready_sample === 1'b1) begin
            if (resp_sample === 1'b1 && !error_first)
              fail($sformatf("AHB: one-cycle ERROR response at %h", sequence_addr[data_index]));
            if (resp_sample === 1'b0 && error_first)
              fail($sformatf("AHB: ERROR response withdrawn at %h", sequence_addr[data_index]));
            if (resp_sample !== 1'b0 && resp_sample !== 1'b1)
              fail("AHB: hresp unknown");
            sequence_error[data_index] = resp_sample;
            sequence_rdata[data_index] = rdata_sample;
            check_wait_states(data_index);
            check_response(data_index);
            error_first = 0;
            data_index = -1;
          end else if (ready_sample === 1'b0) begin
            sequence_waits[data_index]++;
            if (sequence_waits[data_index] > bus_timeout())
              fail($sformatf("AHB: transfer at %h still waiting after %0d cycles",
                             sequence_addr[data_index], sequence_waits[data_index]));
            if (resp_sample === 1'b1) begin
              if (error_first)
                fail("AHB: first ERROR cycle repeated");
              error_first = 1;
            end else if (resp_sample !== 1'b0) begin
              fail("AHB: hresp unknown in a wait state");
            end else if (error_first) begin
              fail("AHB: ERROR response dropped after its first cycle");
            end
          end else begin
            fail("AHB: hreadyout unknown");
          end
        end else if (ready_sample !== 1'b1 || resp_sample !== 1'b0) begin
          fail("AHB: slave not ready with OKAY outside a data phase");
        end

        if (ready_sample === 1'b1 && address_index < sequence_count) begin
          data_index = address_index;
          address_index++;
        end
        if (data_index < 0 && address_index >= sequence_count)
          break;

        #(ahb_drive_ns);
        if (data_index >= 0)
          hwdata = sequence_write[data_index] ? sequence_wdata[data_index] : random.next();
        if (address_index < sequence_count)
          ahb_present(address_index);
        else
          ahb_idle();
      end
      if (sequence_aborted)
        for (int index = 0; index < sequence_count; index++)
          if (sequence_check[index] != CHECK_NONE)
            fail($sformatf("AHB transfer at %h abandoned by a bus reset", sequence_addr[index]));
      for (int index = 0; index < MAX_SEQUENCE; index++)
        sequence_check[index] = CHECK_NONE;
      #(ahb_drive_ns);
      ahb_idle();
      ahb_busy = 0;
      ahb_completed++;
    end
  end

  task automatic ahb_post(bit write, logic [15:0] address, logic [31:0] wdata, int check,
                          logic [31:0] expected = '0, logic [31:0] mask = '1,
                          logic [2:0] size = HSIZE_WORD, bit aligned = 0);
    if (!aligned)
      ahb_wait_idle();
    sequence_count = 1;
    sequence_burst = 0;
    sequence_addr[0] = address;
    sequence_write[0] = write;
    sequence_wdata[0] = wdata;
    sequence_size[0] = size;
    sequence_check[0] = check;
    sequence_expected[0] = expected;
    sequence_mask[0] = mask;
    ahb_run_sequence(aligned);
  endtask

  task automatic ahb_single(bit write, logic [15:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit aligned = 0);
    ahb_post(write, address, wdata, CHECK_NONE, '0, '1, HSIZE_WORD, aligned);
    rdata = sequence_rdata[0];
    error = sequence_error[0] || sequence_aborted;
  endtask

  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    ahb_post(0, address, '0, CHECK_OKAY);
    data = sequence_rdata[0];
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    ahb_post(0, address, '0, CHECK_VALUE, expected, mask);
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    ahb_post(1, address, data, CHECK_OKAY);
  endtask

  // a refused transfer gets exactly one wait state before its second ERROR cycle
  task automatic access_error(bit write, logic [15:0] address, logic [2:0] size = HSIZE_WORD);
    ahb_post(write, address, random.next(), CHECK_ERROR, '0, '1, size);
  endtask

  // transfers of another slave, with wait states, which ours must ignore
  task automatic other_slave_traffic(int transfers);
    ahb_lock();
    @(posedge hclk);
    #(ahb_drive_ns);
    for (int index = 0; index < transfers; index++) begin
      hsel = 1'b0;
      htrans = HTRANS_NONSEQ;
      haddr = 16'(random.next());
      hwrite = random.chance(50);
      hsize = HSIZE_WORD;
      @(posedge hclk);
      #(ahb_drive_ns);
      other_slave_active = 1'b1;
      hwdata = random.next();
      ahb_idle();
      hsel = 1'b0;
      repeat (random.range(0, 3)) begin
        other_slave_ready = 1'b0;
        haddr = 16'(random.next());
        htrans = HTRANS_NONSEQ;
        hsel = random.chance(50);
        @(posedge hclk);
        #(ahb_drive_ns);
      end
      other_slave_ready = 1'b1;
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      @(posedge hclk);
      #(ahb_drive_ns);
      other_slave_active = 1'b0;
    end
    ahb_idle();
    ahb_busy = 0;
  endtask

  //--------------------------------------------------------------------------
  // Time and waiting
  //--------------------------------------------------------------------------

  task automatic wait_dec_edges(int count);
    repeat (count) @(posedge dec_clk);
  endtask

  task automatic wait_hclk_edges(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_words(int frame_count, int timeout_edges, string what);
    longint deadline;
    deadline = dec_edges + timeout_edges;
    while (frames_checked < frame_count) begin
      @(posedge dec_clk);
      if (dec_edges > deadline)
        fail($sformatf("%s: %0d of %0d frames published (%0d words) after %0d cycles", what,
                       frames_checked, frame_count, words_received, timeout_edges));
    end
  endtask

  task automatic wait_word_index(int index, int timeout_edges, string what);
    longint deadline;
    deadline = dec_edges + timeout_edges;
    while (expect_index < index) begin
      @(posedge dec_clk);
      if (dec_edges > deadline)
        fail($sformatf("%s: word %0d not published after %0d cycles", what, index, timeout_edges));
    end
  endtask

  task automatic wait_source(int source, int timeout_ns, string what);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (clock_source != source) begin
      #(10.0);
      if ($realtime > deadline)
        fail($sformatf("%s: dec_clk not on the expected source after %0d ns", what, timeout_ns));
    end
  endtask

  task automatic wait_until(realtime moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  function automatic int frame_cycles();
    return frame_samples;
  endfunction

  //--------------------------------------------------------------------------
  // Resets, configuration and start
  //--------------------------------------------------------------------------

  task automatic release_hreset();
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
  endtask

  task automatic reset_expectations();
    expect_index = 0;
    restart_at_frame_end = 0;
    last_sample_edges.delete();
    measured_cycles.delete();
    frames_checked = 0;
    words_received = 0;
    stall_left = 0;
  endtask

  // power-up: both resets at their minimum length once every clock runs
  task automatic bring_up(bit use_sb);
    realtime released;
    cal_clk_sel = use_sb;
    cal_rst_n = 1'b0;
    hresetn = 1'b0;
    #(CAL_RESET_MIN_NS + 10.0);
    release_hreset();
    #(random.delay_ns(0.0, 20.0));
    cal_rst_n = 1'b1;
    released = $realtime;
    wait_source(use_sb ? SOURCE_SB : SOURCE_SA, 2000, "start");
    wait_until(released + CORE_ACCESS_NS);
    wait_dec_edges(4);
    monitors_on = 1;
  endtask

  task automatic configure();
    logic [31:0] capability;
    read_expect(ADDR_ID, ID_VALUE);
    read_ok(ADDR_CAPABILITY, capability);
    lanes = int'(capability[3:0]);
    if (capability[15:8] != 8'(PAIRS) || capability[23:16] != 8'(RECEIVERS) ||
        capability[27:24] != 4'(TRANSMITTERS) || lanes < 3 || lanes > 6)
      fail($sformatf("CAPABILITY reads %h", capability));
    write_ok(ADDR_CHIRP_LEN, config_words[0]);
    write_ok(ADDR_TONE1_STEP, config_words[1]);
    write_ok(ADDR_TONE2_STEP, config_words[2]);
    write_ok(ADDR_RLS_CFG, config_words[3]);
    write_ok(ADDR_RLS_P0, config_words[4]);
    write_ok(ADDR_R_MIN, config_words[5]);
    check_configuration();
  endtask

  task automatic check_configuration();
    read_expect(ADDR_CHIRP_LEN, config_words[0], 32'h0000_07FF);
    read_expect(ADDR_TONE1_STEP, config_words[1], 32'h0000_FFFF);
    read_expect(ADDR_TONE2_STEP, config_words[2], 32'h0000_FFFF);
    read_expect(ADDR_RLS_CFG, config_words[3], 32'h0000_1F0F);
    read_expect(ADDR_RLS_P0, config_words[4], 32'h0000_FFFF);
    read_expect(ADDR_R_MIN, config_words[5], 32'h0000_FFFF);
  endtask

  task automatic wait_restart_done(string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_ok(ADDR_STATUS, status);
      polls++;
      if (polls > 200)
        fail($sformatf("%s: restart not finished, STATUS %h", what, status));
    end while (status[STATUS_CLEARING] || status[STATUS_PENDING]);
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_ok(ADDR_STATUS, status);
      polls++;
      if (polls > 2000)
        fail($sformatf("%s: core still busy, STATUS %h", what, status));
    end while (status[STATUS_BUSY] || status[STATUS_CLEARING] || status[STATUS_PENDING]);
  endtask

  // ENABLE cleared, and the configuration free to write again
  // The slave takes configuration writes again at most ten hclk cycles after the CTRL write that
  // clears ENABLE (Sumbawa-CAL interface, CTRL).
  task automatic clear_enable();
    write_ok(ADDR_CTRL, 32'd0);
    wait_hclk_edges(10);
  endtask

  // restart the filters and enable; the next processed frame is the pool's first
  task automatic restart_and_enable();
    write_ok(ADDR_CTRL, 32'(1 << CTRL_RESTART));
    wait_restart_done("restart");
    reset_expectations();
    write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
    read_expect(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
  endtask

  task automatic queue_scenes(int first, int count, int gap_low, int gap_high);
    for (int scene = first; scene < first + count; scene++)
      queue_frame(scene, frame_samples, random.range(gap_low, gap_high), 1);
  endtask

  task automatic check_counters(int frames, int aborts, int overruns, int published);
    read_expect(ADDR_FRAME_COUNT, 32'(frames));
    read_expect(ADDR_ABORT_COUNT, 32'(aborts));
    read_expect(ADDR_OVERRUN_COUNT, 32'(overruns));
    read_expect(ADDR_PUBLISH_COUNT, 32'(published));
  endtask

  //--------------------------------------------------------------------------
  // State records over AHB
  //--------------------------------------------------------------------------

  task automatic read_record(int pair, int first_word, output logic [159:0] record);
    ahb_wait_idle();
    sequence_count = 5 - first_word;
    sequence_burst = 1;
    for (int word = first_word; word < 5; word++) begin
      sequence_addr[word - first_word] = state_address(pair, word);
      sequence_write[word - first_word] = 1'b0;
      sequence_size[word - first_word] = HSIZE_WORD;
    end
    ahb_run_sequence();
    for (int word = first_word; word < 5; word++) begin
      if (sequence_error[word - first_word])
        fail($sformatf("read of pair %0d word %0d ended with ERROR", pair, word));
      record[word * 32 +: 32] = sequence_rdata[word - first_word];
    end
  endtask

  function automatic int record_state(int pair, logic [159:0] record);
    for (int state = 0; state < 1 + 2 * record_frames; state++)
      if (expected_records[pair * RECORD_STATES + state] === record)
        return state;
    return -1;
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  int update_register [$];

  task automatic cross_check_update(int frame);
    logic [31:0] value;
    int          measured;
    read_ok(ADDR_UPDATE_CYCLES, value);
    measured = measured_cycles[frame];
    if (measured - int'(value) != WORD_AFTER_WRITE)
      fail($sformatf("frame %0d: UPDATE_CYCLES %0d, but the last gd word came %0d cycles after the last sample",
                     frame, value, measured));
    update_register.push_back(int'(value));
    note($sformatf("frame %0d: UPDATE_CYCLES %0d, last gd word after %0d cycles", frame, value,
                   measured));
  endtask

  task automatic run_workload(bit use_sb, int frames);
    logic [31:0] worst;
    int          largest;

    bring_up(use_sb);
    configure();
    restart_and_enable();
    queue_scenes(0, frames, 0, 0);

    for (int frame = 0; frame < frames; frame++) begin
      wait_words(frame + 1, 2 * frame_cycles() + 6000, "workload");
      cross_check_update(frame);
    end

    largest = 0;
    foreach (update_register[index])
      if (update_register[index] > largest)
        largest = update_register[index];
    read_ok(ADDR_UPDATE_CYCLES_MAX, worst);
    if (int'(worst) != largest)
      fail($sformatf("UPDATE_CYCLES_MAX %0d, largest UPDATE_CYCLES %0d", worst, largest));
    check_counters(frames, 0, 0, frames * WORDS_PER_FRAME);
    read_expect(ADDR_STATUS, 32'(use_sb) << STATUS_CLK_SB,
                32'(1) << STATUS_CLK_SB | 32'(3) << STATUS_CAUSE);
    $display("FIGURE update_cycles %0d", worst);
    $display("FIGURE rls_lanes %0d", lanes);
  endtask

  // written values clamp into range, and a read right behind a write returns the new value
  task automatic check_clamping();
    logic [31:0] written [8] = '{32'h0000_0800, 32'd5, 32'd2000, 32'h0000_0001, 32'hFFFF_FFFF,
                                 32'd0, 32'd0, 32'hFFFF_FFFF};
    logic [15:0] address [8] = '{ADDR_CHIRP_LEN, ADDR_CHIRP_LEN, ADDR_CHIRP_LEN, ADDR_RLS_CFG,
                                 ADDR_RLS_CFG, ADDR_RLS_P0, ADDR_R_MIN, ADDR_TONE1_STEP};
    logic [31:0] stored [8] = '{32'd16, 32'd16, 32'd1024, 32'h0000_0002, 32'h0000_1F0F,
                                32'd1, 32'd1, 32'h0000_FFFF};
    for (int index = 0; index < 8; index++) begin
      ahb_wait_idle();
      sequence_count = 2;
      sequence_burst = 0;
      sequence_addr[0] = address[index];
      sequence_write[0] = 1'b1;
      sequence_wdata[0] = written[index];
      sequence_size[0] = HSIZE_WORD;
      sequence_addr[1] = address[index];
      sequence_write[1] = 1'b0;
      sequence_size[1] = HSIZE_WORD;
      ahb_run_sequence();
      if (sequence_error[0] || sequence_error[1] || sequence_rdata[1] !== stored[index])
        fail($sformatf("register %h written with %h reads %h, expected %h", address[index],
                       written[index], sequence_rdata[1], stored[index]));
    end
  endtask

  // IDLE and BUSY transfers get a zero-wait OKAY
  task automatic idle_and_busy_cycles(int cycles);
    ahb_lock();
    @(posedge hclk);
    #(ahb_drive_ns);
    repeat (cycles) begin
      hsel = 1'b1;
      htrans = random.chance(50) ? 2'b01 : HTRANS_IDLE;
      haddr = 16'(random.next());
      hwrite = random.chance(50);
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("AHB: IDLE or BUSY transfer not answered with a zero-wait OKAY");
      #(ahb_drive_ns);
    end
    ahb_idle();
    ahb_busy = 0;
  endtask

  task automatic run_ahb();
    logic [31:0]  data;
    logic [159:0] record;
    logic [159:0] snapshot;
    int           pair;

    bring_up(0);
    check_clamping();
    configure();
    check_restart_handshake(2);

    // A restart write ends once the core is busy, so a configuration write right behind it is
    // refused, and ENABLE takes bit 0 of the restart write.
    ahb_wait_idle();
    sequence_count = 2;
    sequence_burst = 0;
    sequence_addr[0] = ADDR_CTRL;
    sequence_write[0] = 1'b1;
    sequence_wdata[0] = 32'(1 << CTRL_ENABLE | 1 << CTRL_RESTART);
    sequence_size[0] = HSIZE_WORD;
    sequence_check[0] = CHECK_OKAY;
    sequence_addr[1] = ADDR_CHIRP_LEN;
    sequence_write[1] = 1'b1;
    sequence_wdata[1] = 32'd100;
    sequence_size[1] = HSIZE_WORD;
    sequence_check[1] = CHECK_ERROR;
    ahb_run_sequence();
    read_expect(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
    read_expect(ADDR_CHIRP_LEN, config_words[0]);
    restart_and_enable();
    bubble_percent = 5;
    queue_scenes(0, 3, 0, 20);

    // read-back while frame 0 streams in
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
    check_configuration();

    // configuration is locked while enabled
    for (int index = 0; index < 6; index++) begin
      logic [15:0] address;
      address = ADDR_CHIRP_LEN + 16'(4 * index);
      access_error(1, address);
    end
    check_configuration();

    // illegal accesses
    access_error(0, ADDR_ID, HSIZE_BYTE);
    access_error(0, ADDR_STATUS, HSIZE_HALF);
    access_error(1, ADDR_CTRL, HSIZE_BYTE);
    access_error(0, 16'h0040);
    access_error(0, 16'h1FFC);
    access_error(0, 16'h4000);
    access_error(1, 16'hFFFC);
    access_error(0, state_address(PAIRS, 0));
    access_error(0, state_address(0, 5));
    access_error(0, state_address(255, 7));
    access_error(0, ADDR_CTRL | 16'h0002);
    access_error(1, ADDR_ID);
    access_error(1, ADDR_CAPABILITY);
    access_error(1, ADDR_STATUS);
    access_error(1, ADDR_FRAME_COUNT);
    access_error(1, ADDR_UPDATE_CYCLES_MAX);
    access_error(1, state_address(3, 0));
    read_expect(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
    idle_and_busy_cycles(8);

    // a word above 0 of a pair not held takes its own snapshot
    for (int pick = 0; pick < 3; pick++) begin
      logic [31:0] word;
      bit          found;
      int          word_index;
      pair = random.range(0, PAIRS - 1);
      word_index = random.range(1, 4);
      read_ok(state_address(pair, word_index), word);
      found = 0;
      for (int state = 0; state < 1 + 2 * record_frames; state++)
        if (expected_records[pair * RECORD_STATES + state][word_index * 32 +: 32] === word)
          found = 1;
      if (!found)
        fail($sformatf("pair %0d word %0d read alone is %h, in none of the model's records", pair,
                       word_index, word));
    end

    // other slaves' transfers leave ours alone
    other_slave_traffic(6);
    check_configuration();
    read_expect(ADDR_CTRL, 32'(1 << CTRL_ENABLE));

    // back-to-back transfers across both clock domains
    ahb_wait_idle();
    sequence_count = 6;
    sequence_burst = 0;
    sequence_addr[0] = ADDR_CHIRP_LEN;     sequence_write[0] = 1'b0;
    sequence_addr[1] = ADDR_CTRL;          sequence_write[1] = 1'b1;
    sequence_addr[2] = state_address(17, 0); sequence_write[2] = 1'b0;
    sequence_addr[3] = ADDR_ID;            sequence_write[3] = 1'b0;
    sequence_addr[4] = ADDR_FRAME_COUNT;   sequence_write[4] = 1'b0;
    sequence_addr[5] = 16'h0044;           sequence_write[5] = 1'b0;
    sequence_wdata[1] = 32'(1 << CTRL_ENABLE);
    for (int index = 0; index < 6; index++)
      sequence_size[index] = HSIZE_WORD;
    ahb_run_sequence();
    if (sequence_error[0] || sequence_rdata[0][10:0] !== config_words[0][10:0])
      fail("back-to-back: CHIRP_LEN");
    if (sequence_error[1] || sequence_error[2] || sequence_error[4])
      fail("back-to-back: unexpected ERROR");
    if (sequence_error[3] || sequence_rdata[3] !== ID_VALUE)
      fail("back-to-back: ID");
    if (!sequence_error[5])
      fail("back-to-back: unmapped address not answered with ERROR");

    // a record read in five words is one record, with an update between the reads
    for (int frame = 0; frame < 3; frame++) begin
      for (int pick = 0; pick < 3; pick++) begin
        int receiver;
        int trigger;
        int target_index;
        receiver = 2 + 5 * pick + random.range(0, 1);
        pair = pair_index(random.range(0, TRANSMITTERS - 1), receiver + 1);
        trigger = -1;
        target_index = -1;
        for (int word = 0; word < WORDS_PER_FRAME; word++) begin
          int published;
          published = gd_pair(expected_gd[frame * WORDS_PER_FRAME + word]);
          if (trigger < 0 && published % RECEIVERS == receiver)
            trigger = frame * WORDS_PER_FRAME + word + 1;
          if (published == pair)
            target_index = frame * WORDS_PER_FRAME + word + 1;
        end
        if (trigger < 0 || target_index < 0)
          fail("record read: pair missing from the model's words");

        // word 0 before the pair's updates of this frame, words 1 to 4 after them
        wait_word_index(trigger, 3 * frame_cycles(), "record read");
        if (expect_index > trigger + 2)
          fail("record read: the bench fell behind the published words");
        read_record(pair, 0, record);
        snapshot = record;
        wait_word_index(target_index, 2000, "record read");
        read_record(pair, 1, record);
        record[31:0] = snapshot[31:0];
        if (record !== expected_records[pair * RECORD_STATES + 2 * frame])
          fail($sformatf("frame %0d pair %0d: words 0 to 4 read around an update give %h, model %h (matches state %0d)",
                         frame, pair, record, expected_records[pair * RECORD_STATES + 2 * frame],
                         record_state(pair, record)));
        read_record(pair, 0, record);
        if (record !== expected_records[pair * RECORD_STATES + 2 * frame + 2])
          fail($sformatf("frame %0d pair %0d: record after its update is %h, model %h",
                         frame, pair, record, expected_records[pair * RECORD_STATES + 2 * frame + 2]));
      end

      // any record read at any time is one of the model's
      for (int pick = 0; pick < 4; pick++) begin
        pair = random.range(0, PAIRS - 1);
        read_record(pair, 0, record);
        if (record_state(pair, record) < 0)
          fail($sformatf("pair %0d: record %h is none of the model's", pair, record));
      end
    end

    wait_words(3, 2 * frame_cycles() + 6000, "ahb");
    check_counters(3, 0, 0, 3 * WORDS_PER_FRAME);
  endtask

  task automatic run_backpressure();
    logic [31:0] worst;
    int          frames;
    int          stall_receivers [3] = '{3, 8, 13};

    frames = 4;
    bring_up(0);
    configure();
    restart_and_enable();

    // random ready, 72-cycle stalls inside tone-2 bursts, and one long stall
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int frame = 0; frame < frames; frame++) begin
      foreach (stall_receivers[index]) begin
        stall_at_word.push_back(frame * WORDS_PER_FRAME + 12 * stall_receivers[index]);
        stall_cycles.push_back(72);
      end
    end
    stall_at_word.push_back(WORDS_PER_FRAME + 100);
    stall_cycles.push_back(150);
    queue_scenes(0, frames, 300, 500);
    wait_words(frames, frames * frame_cycles() + 12000, "backpressure");
    ready_mode = READY_HIGH;

    read_ok(ADDR_UPDATE_CYCLES_MAX, worst);
    check_counters(frames, 0, 0, frames * WORDS_PER_FRAME);
    $display("FIGURE update_cycles_stalled %0d", worst);
  endtask

  // Core reset at its minimum length in mid-traffic. The slave refuses writes and core reads from
  // three hclk cycles into the reset and shows the configuration at its reset values.
  task automatic core_reset_in_traffic(bit second, output realtime released);
    realtime start;

    wait_word_index(60, 2 * frame_cycles() + 6000, "reset_cal");

    // The first reset meets a state read waiting for the core, which then ends with ERROR. The
    // second meets a stream of CTRL writes, which are taken up to the reset and refused after it.
    fork
      begin
        logic [31:0] data;
        bit          error;
        if (!second) begin
          ahb_single(0, state_address(random.range(0, PAIRS - 1), 0), '0, data, error);
          if (!error)
            fail("state read waiting for the core across a core reset ended with OKAY");
        end else begin
          ahb_wait_idle();
          sequence_count = 6;
          sequence_burst = 0;
          for (int index = 0; index < 6; index++) begin
            sequence_addr[index] = ADDR_CTRL;
            sequence_write[index] = 1'b1;
            sequence_wdata[index] = 32'(1 << CTRL_ENABLE);
            sequence_size[index] = HSIZE_WORD;
          end
          ahb_run_sequence();
          for (int index = 1; index < 6; index++)
            if (sequence_error[index - 1] && !sequence_error[index])
              fail("CTRL write taken after one refused in a core reset");
          if (sequence_error[0] || !sequence_error[5])
            fail("CTRL writes around a core reset: the first must be taken and the last refused");
        end
      end
      begin
        @(posedge hclk);
        wait_hclk_edges(second ? 5 : 2);
        #(random.delay_ns(0.0, 19.0));
        start = $realtime;
        cal_rst_n = 1'b0;
      end
    join_any
    wait (cal_rst_n === 1'b0);

    fork
      begin
        ahb_wait_idle();
        sequence_count = second ? 3 : 2;
        sequence_burst = 0;
        if (!second) begin
          sequence_addr[0] = ADDR_FRAME_COUNT;
          sequence_write[0] = 1'b0;
          sequence_addr[1] = ADDR_CTRL;
          sequence_write[1] = 1'b1;
        end else begin
          sequence_addr[0] = ADDR_CTRL;
          sequence_write[0] = 1'b0;
          sequence_addr[1] = ADDR_CHIRP_LEN;
          sequence_write[1] = 1'b0;
          sequence_addr[2] = state_address(random.range(0, PAIRS - 1), 0);
          sequence_write[2] = 1'b0;
        end
        sequence_wdata[1] = 32'(1 << CTRL_ENABLE);
        for (int index = 0; index < 3; index++)
          sequence_size[index] = HSIZE_WORD;
        ahb_run_sequence();
        if (!second && !(sequence_error[0] && sequence_error[1]))
          fail("core read or CTRL write during the core reset not answered with ERROR");
        if (second && (sequence_error[0] || sequence_rdata[0] !== 32'd0 ||
                       sequence_error[1] || sequence_rdata[1] !== RESET_CHIRP_LEN ||
                       !sequence_error[2]))
          fail("in core reset, CTRL and CHIRP_LEN must read their reset values and a state read end with ERROR");
      end
      begin
        wait_until(start + CAL_RESET_MIN_NS);
        cal_rst_n = 1'b1;
        released = $realtime;
        decimator_stop();
        reset_expectations();
      end
    join
    note($sformatf("core reset of %0.3f ns", released - start));
  endtask

  // A word held on the gd port when a core reset starts is withdrawn whole. gd_data keeps the
  // word while gd_valid is 1, and both clear together at the third or fourth cal_clk edge.
  task automatic core_reset_word_held();
    logic [63:0] held;
    int          edges;
    realtime     start;

    configure();
    restart_and_enable();
    ready_mode = READY_LOW;
    queue_scenes(0, 1, 0, 0);
    edges = 0;
    while (gd_valid !== 1'b1) begin
      @(posedge gd_clk);
      edges++;
      if (edges > 2 * frame_cycles() + 6000)
        fail("core reset with a word held: no word came");
    end
    wait_dec_edges(random.range(1, 4));
    #(random.delay_ns(0.5, 12.0));
    held = gd_data;
    start = $realtime;
    cal_rst_n = 1'b0;

    edges = 0;
    while (gd_valid === 1'b1) begin
      @(posedge gd_clk);
      #0.1;
      edges++;
      if (gd_valid === 1'b1 && gd_data !== held)
        fail("gd_data changed under gd_valid in a core reset");
      if (edges > 4)
        fail("gd_valid still high four cal_clk edges into a core reset");
    end
    if (edges < 3)
      fail($sformatf("gd_valid cleared at cal_clk edge %0d of a core reset, not the third or fourth", edges));
    if (gd_data !== 64'd0)
      fail("gd_data not cleared together with gd_valid in a core reset");
    note($sformatf("word held across a core reset withdrawn at cal_clk edge %0d", edges));

    wait_until(start + CAL_RESET_MIN_NS);
    cal_rst_n = 1'b1;
    decimator_stop();
    reset_expectations();
    ready_mode = READY_HIGH;
  endtask

  task automatic run_reset_cal();
    realtime released;

    bring_up(0);
    configure();
    restart_and_enable();
    queue_scenes(0, 3, 0, 0);
    core_reset_in_traffic(0, released);

    // First sample edge and first core access after the release. ENABLE came back at 0, so
    // the frame starting at once is not taken, and the write a little later is.
    fork
      begin
        wait_dec_edges(FIRST_SAMPLE_EDGE - 1);
        queue_frame(0, 2 * chirp_len * RECEIVERS, 0, 0);
      end
      begin
        logic [31:0] data;
        bit          error;
        wait_until(released + CORE_ACCESS_NS - period_h_ns);
        ahb_single(1, ADDR_CHIRP_LEN, config_words[0], data, error);
        if (error)
          fail("first configuration write after the core reset ended with ERROR");
      end
    join
    read_expect(ADDR_CHIRP_LEN, config_words[0]);
    read_expect(ADDR_STATUS, 32'd0, 32'h0000_00DF);
    check_counters(0, 0, 0, 0);
    configure();
    restart_and_enable();
    queue_scenes(0, 2, 0, 0);
    wait_words(2, 3 * frame_cycles() + 6000, "reset_cal, func_a");
    check_counters(2, 0, 0, 2 * WORDS_PER_FRAME);

    // the same on clk_sb, where the reset takes the mux to clk_sa and the select brings it back
    cal_clk_sel = 1'b1;
    wait_source(SOURCE_SB, 4000, "switch to clk_sb");
    wait_dec_edges(64);
    check_restart_handshake(2);
    restart_and_enable();
    queue_scenes(0, 2, 0, 0);
    core_reset_in_traffic(1, released);
    wait_source(SOURCE_SA, 4000, "core reset on clk_sb");
    wait_source(SOURCE_SB, 4000, "return to clk_sb after the core reset");
    wait_until(released + CORE_ACCESS_NS);
    wait_dec_edges(16);
    configure();
    restart_and_enable();
    queue_scenes(0, 1, 0, 0);
    wait_words(1, 2 * frame_cycles() + 6000, "reset_cal, func_b");
    check_counters(1, 0, 0, WORDS_PER_FRAME);

    core_reset_read_sweep();
    core_reset_restart_sweep();
    check_select_after_reset(4);
    core_reset_word_held();
  endtask

  // the bus reset at its minimum length; the slave takes a transfer in its first cycle after it
  task automatic bus_reset();
    realtime start;
    start = $realtime;
    hresetn = 1'b0;
    wait_until(start + HRESET_MIN_NS);
    release_hreset();
  endtask

  task automatic run_reset_h();
    logic [31:0] data;
    bit          error;

    bring_up(0);
    configure();
    restart_and_enable();
    queue_scenes(0, 4, 0, 0);
    wait_word_index(60, 2 * frame_cycles() + 6000, "reset_h");

    // a state read is in flight, and its answer must not reach the next read
    fork
      ahb_single(0, state_address(random.range(0, PAIRS - 1), 0), '0, data, error);
      begin
        wait_hclk_edges(random.range(2, 5));
        #(random.delay_ns(0.0, 19.0));
        bus_reset();
      end
    join
    sequence_count = 2;
    sequence_burst = 0;
    sequence_addr[0] = ADDR_ID;
    sequence_write[0] = 1'b0;
    sequence_size[0] = HSIZE_WORD;
    sequence_addr[1] = ADDR_FRAME_COUNT;
    sequence_write[1] = 1'b0;
    sequence_size[1] = HSIZE_WORD;
    ahb_run_sequence(1);
    if (sequence_error[0] || sequence_rdata[0] !== ID_VALUE)
      fail($sformatf("first read after the bus reset: ID %h", sequence_rdata[0]));
    if (sequence_error[1] || sequence_rdata[1] !== 32'd1)
      fail($sformatf("core read after the bus reset: FRAME_COUNT %h", sequence_rdata[1]));
    read_expect(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
    check_configuration();

    // the core goes on through it
    wait_words(4, 4 * frame_cycles() + 6000, "reset_h");
    check_counters(4, 0, 0, 4 * WORDS_PER_FRAME);

    // and a write in the first cycle is taken
    wait_hclk_edges(random.range(1, 3));
    #(random.delay_ns(0.0, 19.0));
    bus_reset();
    ahb_single(1, ADDR_CTRL, 32'd0, data, error, 1);
    if (error)
      fail("first write after the bus reset ended with ERROR");
    read_expect(ADDR_CTRL, 32'd0);

    bus_reset_read_sweep();
    bus_reset_restart_sweep();
  endtask

  // A random configuration and random samples give a random start state. In a complete frame
  // (kind 1 or 2) the filters run as well, and its words are taken without a check.
  localparam int TRAFFIC_PARTIAL = 0;
  localparam int TRAFFIC_SPREAD  = 1;
  localparam int TRAFFIC_WILD    = 2;

  task automatic random_traffic(int kind);
    int samples;
    int sent;
    write_ok(ADDR_CHIRP_LEN, kind != TRAFFIC_PARTIAL ? config_words[0] : 32'(random.range(16, 1024)));
    write_ok(ADDR_TONE1_STEP, random.next());
    write_ok(ADDR_TONE2_STEP, random.next());

    // Receivers at levels from 430 to 640 in 2048 with a noise shift of 5 give weights of 2^15
    // to 2^17, and a P0 of 2^12 to 2^15 then spreads the innovation variances of both updates
    // over the whole reciprocal table. Wild settings saturate weights and covariances.
    filler_spread = (kind == TRAFFIC_SPREAD);
    if (kind == TRAFFIC_SPREAD) begin
      write_ok(ADDR_RLS_CFG, 32'(random.range(2, 15) | 5 << 8));
      write_ok(ADDR_RLS_P0, 32'(random.range(4096, 32767)));
      write_ok(ADDR_R_MIN, 32'(random.range(1, 63)));
    end else begin
      write_ok(ADDR_RLS_CFG, 32'(random.range(0, 15) | random.range(0, 31) << 8));
      write_ok(ADDR_RLS_P0, random.chance(50) ? 32'(random.range(16'hF000, 16'hFFFF)) : random.next());
      write_ok(ADDR_R_MIN, random.chance(50) ? random.next() : 32'(random.range(0, 63)));
    end
    write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE | 1 << CTRL_RESTART));
    ready_mode = READY_RANDOM;
    ready_percent = (kind == TRAFFIC_PARTIAL) ? random.range(10, 100) : random.range(60, 100);
    samples = (kind != TRAFFIC_PARTIAL) ? frame_samples : random.range(50, 1500);
    sent = frames_sent;
    queue_frame(-1, samples, random.range(0, 30), 0);
    repeat (random.range(0, 4)) begin
      logic [31:0] data;
      bit          error;
      ahb_single(0, random.chance(50) ? ADDR_STATUS : state_address(random.range(0, PAIRS - 1), 0),
                 '0, data, error);
    end
    if (kind != TRAFFIC_PARTIAL) begin
      wait (frames_sent == sent + 1);
      wait_dec_edges(random.range(2500, 4000));
    end else begin
      wait_dec_edges(random.range(0, samples));
    end
  endtask

  task automatic run_reset_both();
    int read_steps;
    int write_steps;

    power_up_at_minimum();
    mux_reset_sweep(1);
    mux_reset_sweep(0);
    gd_checking = 0;
    random_traffic(TRAFFIC_WILD);

    // a state read crossing to cal_clk and back, then a restart doing the same
    read_steps = 14;
    write_steps = 10;
    for (int step = 0; step < read_steps + write_steps; step++) begin
      realtime     start;
      realtime     released;
      logic [31:0] data;
      bit          error;
      bit          write;
      int          offset;

      write = step >= read_steps;
      offset = write ? step - read_steps : step;

      // both resets land in cycle 'offset' of the transfer
      fork
        ahb_single(write, write ? ADDR_CTRL : state_address(random.range(0, PAIRS - 1), 0),
                   32'(1 << CTRL_ENABLE | 1 << CTRL_RESTART), data, error);
        begin
          @(posedge hclk);
          wait_hclk_edges(offset);
          #(random.delay_ns(0.0, 19.9));
          start = $realtime;
          cal_rst_n = 1'b0;
          hresetn = 1'b0;
        end
      join
      decimator_stop();
      wait_until(start + HRESET_MIN_NS);
      fork
        begin
          wait_until(start + CAL_RESET_MIN_NS);
          cal_rst_n = 1'b1;
          released = $realtime;
        end
        begin
          release_hreset();
          ahb_single(0, ADDR_ID, '0, data, error, 1);
          if (error || data !== ID_VALUE)
            fail($sformatf("first ID read after both resets: error %0d, data %h", error, data));
          read_expect(ADDR_CTRL, 32'd0);
          read_expect(ADDR_CHIRP_LEN, RESET_CHIRP_LEN);
        end
      join
      reset_expectations();
      wait_until(released + CORE_ACCESS_NS - period_h_ns);
      read_expect(ADDR_FRAME_COUNT, 32'd0);
      read_expect(ADDR_STATUS, 32'd0, 32'h0000_00DF);

      // fresh random state for the next step
      random_traffic(step % 3 != 2 ? TRAFFIC_PARTIAL : step % 9 == 8 ? TRAFFIC_WILD : TRAFFIC_SPREAD);
    end

    // and the design still calibrates
    ready_mode = READY_HIGH;
    decimator_stop();
    write_ok(ADDR_CTRL, 32'd0);
    wait_idle("reset_both");

    // the last words of the random frame leave the port after its last state write
    wait_dec_edges(64);
    gd_checking = 1;
    configure();
    restart_and_enable();
    queue_scenes(0, 2, 0, 0);
    wait_words(2, 3 * frame_cycles() + 6000, "reset_both");
  endtask

  task automatic run_frames();
    bring_up(0);
    configure();
    restart_and_enable();

    // frames 0 and 1 fill both banks while gd_ready is held low, so the next one overruns
    ready_mode = READY_LOW;
    queue_frame(0, frame_samples, 0, 1);
    queue_frame(1, frame_samples, 0, 1);
    queue_frame(-1, frame_samples, 0, 0);
    wait (frames_sent == 3);
    wait_dec_edges(32);
    ready_mode = READY_HIGH;
    wait_words(2, 3 * frame_cycles() + 6000, "overrun");
    read_expect(ADDR_OVERRUN_COUNT, 32'd1);
    read_expect(ADDR_FRAME_COUNT, 32'd2);

    // a short frame, then a full one
    queue_frame(-1, 7 * chirp_len * RECEIVERS, 0, 0);
    queue_frame(2, frame_samples, 0, 1);

    // ENABLE falling in mid-frame drops that frame
    queue_frame(-1, frame_samples, 0, 0);
    wait (frames_sent == 5);
    wait_words(3, 2 * frame_cycles() + 6000, "short frame");
    expect_cause(model_cause(0, 0, 1), "short frame");
    wait_dec_edges(100);
    if (!frame_armed)
      fail("frame for the disable test already sent");
    write_ok(ADDR_CTRL, 32'd0);
    wait_dec_edges(random.range(100, 1000));
    expect_cause(model_cause(0, 1, 0), "ENABLE falling in mid-frame");
    write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
    wait (frames_sent == 6);
    queue_frame(3, frame_samples, 0, 1);

    wait_words(4, 3 * frame_cycles() + 6000, "frames");
    check_counters(4, 2, 1, 4 * WORDS_PER_FRAME);

    // the cause of each abort, on both clocks, and causes that meet in one cycle
    causes_in_turn(0);
    causes_in_turn(1);
    fall_with_sof_sweep(0);
    switch_with_sof_sweep();
    switch_with_fall_sweep();
    fall_with_sof_sweep(1);
    cause_after_resets();
  endtask

  //--------------------------------------------------------------------------
  // Abort cause in STATUS[7:6]
  //--------------------------------------------------------------------------

  // code that the model gives for the causes met in one cycle
  function automatic logic [1:0] model_cause(bit switched, bit disabled, bit early_sof);
    int index;
    index = int'({switched, disabled, early_sof});
    return config_words[12][2 * index +: 2];
  endfunction

  task automatic expect_cause(logic [1:0] expected, string what);
    logic [31:0] status;
    read_ok(ADDR_STATUS, status);
    if (status[STATUS_CAUSE +: 2] !== expected)
      fail($sformatf("%s: STATUS[7:6] reads %0d, the model gives %0d", what,
                     status[STATUS_CAUSE +: 2], expected));
  endtask

  task automatic read_aborts(output int count);
    logic [31:0] value;
    read_ok(ADDR_ABORT_COUNT, value);
    count = int'(value);
  endtask

  // a frame of random samples in flight
  task automatic filler_in_flight();
    decimator_stop();
    queue_frame(-1, frame_samples, 0, 0);
    wait_dec_edges(40);
  endtask

  // The frame in flight ends and a dec_sof follows at the next edge, so that the port register
  // takes it one edge later.
  task automatic sof_next_edge();
    @(posedge dec_clk);
    decimator_stop();
    queue_frame(-1, RECEIVERS, 0, 0);
  endtask

  // An early dec_sof, ENABLE low in the frame that it starts, and a switch to the other clock in a
  // third frame, each checked alone
  task automatic causes_in_turn(bit on_sb);
    int    count_before;
    int    count_after;
    string clock;
    clock = on_sb ? "clk_sb" : "clk_sa";
    read_aborts(count_before);
    write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE));

    filler_in_flight();
    wait_dec_edges(random.range(0, 200));
    sof_next_edge();
    wait_dec_edges(8);
    expect_cause(model_cause(0, 0, 1), {"early dec_sof on ", clock});

    write_ok(ADDR_CTRL, 32'd0);
    wait_dec_edges(8);
    expect_cause(model_cause(0, 1, 0), {"ENABLE low on ", clock});

    write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
    filler_in_flight();
    cal_clk_sel = !on_sb;
    wait_source(on_sb ? SOURCE_SA : SOURCE_SB, 4000, "switch in a frame");
    wait_dec_edges(8);
    expect_cause(model_cause(1, 0, 0), {"switch from ", clock});

    decimator_stop();
    write_ok(ADDR_CTRL, 32'd0);
    read_aborts(count_after);
    if (count_after != count_before + 3)
      fail($sformatf("ABORT_COUNT went up by %0d for three aborts from %s", count_after - count_before,
                     clock));
  endtask

  // ENABLE falls in a frame, with a dec_sof taken at one of seven edges around the fall. A dec_sof
  // before the first cycle with ENABLE low aborts the frame and starts one that ENABLE then
  // aborts. From that cycle on it adds no abort of its own, so the sweep finds the cycle where the
  // count of aborts drops from two to one.
  task automatic fall_with_sof_sweep(bit on_sb);
    real   period;
    int    added_last;
    bit    met;
    string clock;
    string counts;
    period = on_sb ? period_sb_ns : period_sa_ns;
    clock = on_sb ? "clk_sb" : "clk_sa";
    added_last = 0;
    met = 0;
    counts = "";
    for (int position = -1; position <= 5; position++) begin
      int      count_before;
      int      count_after;
      int      added;
      bit      same_cycle;
      realtime fall;
      write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
      filler_in_flight();
      read_aborts(count_before);

      // ENABLE falls at the end of the write's wait state, five hclk edges from here
      ahb_wait_idle();
      @(posedge hclk);
      fall = $realtime + 5.0 * period_h_ns;
      fork
        begin
          wait_hclk_edges(3);
          #(ahb_drive_ns);
          ahb_post(1, ADDR_CTRL, 32'd0, CHECK_OKAY, '0, '1, HSIZE_WORD, 1);
        end
        begin
          wait_until(fall + real'(position - 2) * period);
          sof_next_edge();
        end
      join
      wait_dec_edges(8);
      read_aborts(count_after);
      added = count_after - count_before;
      if (added < 1 || added > 2 || (added == 2 && added_last == 1))
        fail($sformatf("ENABLE low with a dec_sof at edge %0d on %s: %0d aborts", position, clock,
                       added));
      same_cycle = (added == 1 && added_last == 2);
      met |= same_cycle;
      expect_cause(model_cause(0, 1, same_cycle),
                   $sformatf("ENABLE low with a dec_sof at edge %0d on %s", position, clock));
      added_last = added;
      counts = {counts, $sformatf(" %0d", added)};
    end
    if (!met)
      fail({"no dec_sof met the first cycle of ENABLE low on ", clock});
    note({"ENABLE low on ", clock, " with a dec_sof at edges -1 to 5, aborts:", counts});
  endtask

  realtime sa_rise = 0;
  realtime sb_rise = 0;

  always @(posedge clk_sa) sa_rise = $realtime;
  always @(posedge clk_sb) sb_rise = $realtime;

  // Three clk_sa periods are two of clk_sb. Each select change is placed just after an edge of
  // the running source at the same phase of the other one, so that it meets the clock mux's
  // synchronizers and the core's in the same cycles every time.
  task automatic align_sources(bit on_sb);
    do
      @(posedge dec_clk);
    while ($realtime - (on_sb ? sa_rise : sb_rise) >= period_sa_ns / 2.0);
    #(1.0);
  endtask

  // dec_clk edge after an aligned select change at which the core first sees the new request,
  // for a switch to clk_sa (0) and to clk_sb (1)
  int switch_seen_edge [2];

  // A switch each way in a frame, with a dec_sof at each edge after the select change. As in the
  // sweep above, the dec_sof in the cycle where the core sees the new request is the first that
  // adds only one abort.
  task automatic switch_with_sof_sweep();
    int    added_last [2];
    bit    met [2];
    string counts [2];
    for (int position = 0; position <= 8; position++) begin
      for (int to_sb = 1; to_sb >= 0; to_sb--) begin
        int      count_before;
        int      count_after;
        int      added;
        bit      same_cycle;
        realtime change;
        write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
        filler_in_flight();
        read_aborts(count_before);
        align_sources(!to_sb);
        cal_clk_sel = to_sb[0];
        change = $realtime;
        wait_dec_edges(position);
        sof_next_edge();
        wait_source(to_sb ? SOURCE_SB : SOURCE_SA, 4000, "switch with a dec_sof");
        wait_dec_edges(8);
        read_aborts(count_after);
        added = count_after - count_before;
        if (added < 1 || added > 2 || (added == 2 && added_last[to_sb] == 1))
          fail($sformatf("switch to %s with a dec_sof at edge %0d: %0d aborts",
                         to_sb ? "clk_sb" : "clk_sa", position, added));
        same_cycle = (added == 1 && added_last[to_sb] == 2);
        met[to_sb] |= same_cycle;
        if (same_cycle)
          switch_seen_edge[to_sb] = position + 2;
        expect_cause(model_cause(1, 0, same_cycle),
                     $sformatf("switch to %s with a dec_sof at edge %0d", to_sb ? "clk_sb" : "clk_sa",
                               position));
        added_last[to_sb] = added;
        counts[to_sb] = {counts[to_sb], $sformatf(" %0d", added)};

        // the frame that the dec_sof started ends with ENABLE
        write_ok(ADDR_CTRL, 32'd0);
        wait_until(change + 400.0);
      end
    end
    if (!met[0] || !met[1])
      fail("no dec_sof met the cycle in which the core sees a switch");
    note({"switch to clk_sb with a dec_sof at edges 0 to 8, aborts:", counts[1]});
    note({"switch to clk_sa with a dec_sof at edges 0 to 8, aborts:", counts[0]});
  endtask

  realtime dec_edge_log [$];
  bit      dec_edge_logging = 0;

  always @(posedge dec_clk)
    if (dec_edge_logging)
      dec_edge_log.push_back($realtime);

  // A switch each way in a frame, with ENABLE falling at each hclk edge from 40 ns before the
  // select change to 180 ns after it. The core sees ENABLE low from the second dec_clk edge after
  // the fall (the sweeps above), and the switch from the edge found for it, so each step is known
  // to take ENABLE first, the switch first, or both in one cycle.
  task automatic switch_with_fall_sweep();
    bit    met [2];
    string order [2];
    for (int step = 0; step <= 10; step++) begin
      for (int to_sb = 1; to_sb >= 0; to_sb--) begin
        int          count_before;
        int          count_after;
        int          seen;
        realtime     change;
        realtime     fall;
        realtime     enable_low;
        logic [1:0]  expected;
        string       name;
        write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
        filler_in_flight();
        read_aborts(count_before);

        // the select changes 80 ns after an aligned edge, at the same phase of both sources
        ahb_wait_idle();
        align_sources(!to_sb);
        fork
          begin
            wait_hclk_edges(step + 1);
            fall = $realtime + 2.0 * period_h_ns;
            #(ahb_drive_ns);
            ahb_post(1, ADDR_CTRL, 32'd0, CHECK_OKAY, '0, '1, HSIZE_WORD, 1);
          end
          begin
            #(80.0);
            cal_clk_sel = to_sb[0];
            change = $realtime;
            dec_edge_log.delete();
            dec_edge_logging = 1;
          end
        join
        wait_source(to_sb ? SOURCE_SB : SOURCE_SA, 4000, "switch with ENABLE falling");
        wait_dec_edges(8);
        dec_edge_logging = 0;
        read_aborts(count_after);

        // second logged edge after the fall
        seen = switch_seen_edge[to_sb];
        if (seen < 1 || seen > dec_edge_log.size()) begin
          fail("switch with ENABLE falling: no edge known for the switch");
          break;
        end
        enable_low = dec_edge_log[dec_edge_log.size() - 1] + 1.0;
        for (int index = dec_edge_log.size() - 2; index >= 0; index--)
          if (dec_edge_log[index] > fall)
            enable_low = dec_edge_log[index + 1];
        name = $sformatf("switch to %s with ENABLE falling %0.1f ns after the select change",
                         to_sb ? "clk_sb" : "clk_sa", fall - change);
        if (fall < change || enable_low < dec_edge_log[seen - 1]) begin
          expected = model_cause(0, 1, 0);
          order[to_sb] = {order[to_sb], " enable"};
        end else if (enable_low == dec_edge_log[seen - 1]) begin
          expected = model_cause(1, 1, 0);
          order[to_sb] = {order[to_sb], " both"};
        end else begin
          expected = model_cause(1, 0, 0);
          order[to_sb] = {order[to_sb], " switch"};
        end
        met[to_sb] |= (fall > change && enable_low == dec_edge_log[seen - 1]);
        if (count_after != count_before + 1)
          fail($sformatf("%s: %0d aborts", name, count_after - count_before));
        expect_cause(expected, name);
        wait_until(change + 400.0);
      end
    end
    if (!met[0] || !met[1])
      fail("no fall of ENABLE met the cycle in which the core sees a switch");
    note({"switch to clk_sb with ENABLE falling, first seen:", order[1]});
    note({"switch to clk_sa with ENABLE falling, first seen:", order[0]});
  endtask

  // A bus reset leaves the cause, and a core reset clears it.
  task automatic cause_after_resets();
    logic [31:0] status;
    realtime     start;
    realtime     released;
    read_ok(ADDR_STATUS, status);
    if (status[STATUS_CAUSE +: 2] == model_cause(0, 0, 0))
      fail("STATUS[7:6] shows no abort before the resets");
    bus_reset();
    expect_cause(status[STATUS_CAUSE +: 2], "after a bus reset");
    decimator_stop();
    start = $realtime;
    cal_rst_n = 1'b0;
    wait_until(start + CAL_RESET_MIN_NS);
    cal_rst_n = 1'b1;
    released = $realtime;
    wait_until(released + CORE_ACCESS_NS);
    expect_cause(model_cause(0, 0, 0), "after a core reset");
  endtask

  // select change to the first pulse of the new source (Sumbawa-CAL interface)
  localparam real FIRST_PULSE_TO_SB_MIN_NS = 100.0;
  localparam real FIRST_PULSE_TO_SB_MAX_NS = 133.3;
  localparam real FIRST_PULSE_TO_SA_MIN_NS = 106.7;
  localparam real FIRST_PULSE_TO_SA_MAX_NS = 153.3;

  // a held select change at random phase, then a short pulse back, inside one frame
  task automatic switch_event(bit to_sb);
    real     pulse_ns;
    realtime change;
    realtime delay;
    wait_dec_edges(random.range(frame_cycles() / 4, frame_cycles() / 2));
    #(random.delay_ns(0.0, 20.0));
    cal_clk_sel = to_sb;
    change = $realtime;
    wait_until(change + 400.0);
    if (clock_pause_end < change)
      fail("no switch within 400 ns of a held select change");
    delay = clock_pause_end - change;
    if (to_sb && (delay < FIRST_PULSE_TO_SB_MIN_NS - 0.05 || delay > FIRST_PULSE_TO_SB_MAX_NS + 0.05))
      fail($sformatf("first clk_sb pulse %0.3f ns after the select change", delay));
    if (!to_sb && (delay < FIRST_PULSE_TO_SA_MIN_NS - 0.05 || delay > FIRST_PULSE_TO_SA_MAX_NS + 0.05))
      fail($sformatf("first clk_sa pulse %0.3f ns after the select change", delay));
    wait_dec_edges(random.range(200, 600));
    #(random.delay_ns(0.0, 20.0));
    pulse_ns = random.delay_ns(period_sa_ns, 40.0);
    cal_clk_sel = !to_sb;
    #(pulse_ns);
    cal_clk_sel = to_sb;
    note($sformatf("select to %0d with a %0.3f ns pulse back", to_sb, pulse_ns));
  endtask

  task automatic run_switch();
    int aborted;
    bit on_sb;

    bring_up(0);
    configure();
    restart_and_enable();
    on_sb = 0;
    aborted = 0;

    queue_frame(0, frame_samples, 0, 1);
    wait (frames_sent == 1);
    for (int scene = 1; scene < 4; scene++) begin
      int switches_before;
      // the scene goes once with a switch inside, and is then resent
      queue_frame(scene, frame_samples, 0, 0);
      wait (frame_armed);
      switches_before = clock_switches;
      switch_event(!on_sb);
      on_sb = !on_sb;
      aborted++;
      queue_frame(scene, frame_samples, 0, 1);
      wait (frames_sent == 2 * scene);
      if (clock_switches == switches_before)
        fail("no switch seen on dec_clk");
      wait (frames_sent == 2 * scene + 1);
    end
    wait_words(4, 3 * frame_cycles() + 6000, "switch");
    check_counters(4, aborted, 0, 4 * WORDS_PER_FRAME);
    read_expect(ADDR_STATUS, 32'(on_sb) << STATUS_CLK_SB, 32'(1) << STATUS_CLK_SB);
  endtask

  task automatic run_restart();
    int sweep;

    bring_up(0);
    configure();
    restart_and_enable();

    // a restart lands in each cycle of an update (24 / LANES cycles); the frame after it starts fresh
    sweep = 24 / lanes;
    for (int step = 0; step <= sweep; step++)
      queue_frame(0, frame_samples, 0, 1);
    queue_frame(1, frame_samples, 0, 1);
    queue_frame(2, frame_samples, 0, 1);
    for (int step = 0; step < sweep; step++) begin
      wait_words(step, 3 * frame_cycles() + 6000, "restart");
      wait_word_index(100, 2 * frame_cycles() + 6000, "restart");
      wait_dec_edges(step);
      write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE | 1 << CTRL_RESTART));
      restart_at_frame_end = 1;
      wait (expect_index == 0);
    end

    // silent receiver frame, then its gain returns: frames 1 and 2 follow the model
    wait_words(sweep + 3, 4 * frame_cycles() + 6000, "restart");
    check_counters(sweep + 3, 0, 0, (sweep + 3) * WORDS_PER_FRAME);
  endtask

  // Entering and leaving scan mode are static changes, so the pulse checks rest across them.
  task automatic run_scan();
    longint edges;

    bring_up(0);
    read_expect(ADDR_ID, ID_VALUE);

    // enter scan mode with scan_clk stopped low
    scan_clk_run = 0;
    #(period_scan_ns);
    @(negedge rc_clk);
    clock_checks = 0;
    scan_mode = 1'b1;
    #(2.0 * period_sb_ns);
    clock_checks = 1;
    edges = clock_rising_edges;
    #(30.0 * period_sa_ns);
    cal_clk_sel = 1'b1;
    #(30.0 * period_sa_ns);
    if (clock_rising_edges != edges)
      fail("dec_clk moved in scan mode with scan_clk stopped");

    // scan_clk alone drives the core clock
    scan_check = 1;
    scan_clk_run = 1;
    #(40.0 * period_scan_ns);
    cal_clk_sel = 1'b0;
    #(20.0 * period_scan_ns);
    if (clock_rising_edges - edges < 50)
      fail("dec_clk did not follow scan_clk");
    if (clock_source != SOURCE_SCAN)
      fail("dec_clk not at the scan_clk period in scan mode");
    scan_clk_run = 0;
    #(period_scan_ns);
    scan_check = 0;
    edges = clock_rising_edges;
    #(20.0 * period_sa_ns);
    if (clock_rising_edges != edges)
      fail("dec_clk moved after scan_clk stopped");

    // back to functional mode on clk_sa, through a core reset
    @(negedge rc_clk);
    clock_checks = 0;
    scan_mode = 1'b0;
    cal_rst_n = 1'b0;
    #(CAL_RESET_MIN_NS);
    cal_rst_n = 1'b1;
    clock_checks = 1;
    wait_source(SOURCE_SA, 2000, "leaving scan mode");
    #(CORE_ACCESS_NS);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_FRAME_COUNT, 32'd0);
    read_expect(ADDR_STATUS, 32'd0, 32'h0000_00FF);
  endtask

  //--------------------------------------------------------------------------
  // Reset sweeps: each reset at its minimum length in every cycle of a crossing
  //--------------------------------------------------------------------------

  // Figures of the interface specification (Sumbawa-CAL interface, Resets and Register port)
  localparam real MUX_RETURN_NS       = 126.7;
  localparam int  REFUSAL_EDGES       = 3;
  localparam int  STATUS_WAITS_MIN    = 6;
  localparam int  STATE_WAITS_MIN     = 9;
  localparam int  RESTART_WAITS_MIN   = 7;

  // Reset starts 6.5 ns apart fall at least once into every cal_clk cycle and three times into
  // every hclk cycle. The quarter nanosecond keeps every release off an hclk edge.
  localparam real SWEEP_STEP_NS       = 6.5;
  localparam real SWEEP_SKEW_NS       = 0.25;
  localparam real TIME_TOLERANCE_NS   = 0.1;

  realtime hclk_rise = 0;
  realtime dec_rise = -100.0;
  realtime sa_run_start = 0;

  always @(posedge hclk) hclk_rise = $realtime;

  // first rise of the present run of clk_sa periods on dec_clk
  always @(posedge dec_clk) begin
    realtime interval;
    interval = $realtime - dec_rise;
    if (interval < period_sa_ns - 0.05 || interval > period_sa_ns + 0.05)
      sa_run_start = $realtime;
    dec_rise = $realtime;
  end

  function automatic realtime next_hclk_edge();
    realtime sampled;
    sampled = hclk_rise + period_h_ns;
    if (sampled <= $realtime)
      sampled += period_h_ns;
    return sampled;
  endfunction

  // delay to the next moment at which the fabric may assert hresetn and release it one period later
  function automatic real bus_reset_delay();
    real phase;
    phase = $realtime - hclk_rise;
    if (phase < 0.5)
      return 0.5 - phase;
    if (phase > 10.0)
      return period_h_ns - phase + 0.5;
    return 0.0;
  endfunction

  function automatic logic [159:0] cleared_record(logic [15:0] p0);
    logic [159:0] record;
    record = '0;
    record[111:96] = p0;
    record[127:112] = p0;
    return record;
  endfunction

  // Reads presented at once, within the hclk cycle that follows 'since' (the end of a bus reset)
  int          after_count = 0;
  logic [15:0] after_address [3];
  logic [31:0] after_data [3];
  bit          after_error [3];
  realtime     after_edge [3];

  task automatic present_reads(realtime since);
    realtime sampled;
    wait (!ahb_busy && ahb_completed == ahb_requested);
    sampled = next_hclk_edge();
    if (sampled - since > period_h_ns)
      fail("bench: reads after a bus reset missed its first cycle");
    sequence_count = after_count;
    sequence_burst = 0;
    for (int index = 0; index < after_count; index++) begin
      sequence_addr[index] = after_address[index];
      sequence_write[index] = 1'b0;
      sequence_size[index] = HSIZE_WORD;
    end
    ahb_run_sequence(1);
    for (int index = 0; index < after_count; index++) begin
      after_data[index] = sequence_rdata[index];
      after_error[index] = sequence_error[index] || sequence_aborted;
      after_edge[index] = sampled;
      sampled += (sequence_waits[index] + 1) * period_h_ns;
    end
  endtask

  // ID, CHIRP_LEN and STATUS read after a bus reset inside a core reset that began at 'start'
  task automatic check_reads_in_core_reset(realtime start, logic [31:0] chirp_before);
    realtime refusing;
    refusing = start + REFUSAL_EDGES * period_h_ns;
    if (after_error[0] || after_data[0] !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after a bus reset: error %0d, data %h", after_error[0],
                     after_data[0]));
    if (after_error[1] || (after_data[1] !== RESET_CHIRP_LEN &&
                           (after_edge[1] >= refusing || after_data[1] !== chirp_before)))
      fail($sformatf("CHIRP_LEN read %0.1f ns into a core reset: error %0d, data %h",
                     after_edge[1] - start, after_error[1], after_data[1]));
    if (!after_error[2] && after_edge[2] >= refusing)
      fail($sformatf("STATUS read %0.1f ns into a core reset ended with OKAY", after_edge[2] - start));
  endtask

  // Results of the transfer that a reset meets
  logic [31:0] step_data;
  bit          step_error;
  bit          step_abandoned;
  realtime     step_address_edge;
  realtime     step_end_edge;
  realtime     step_start;
  realtime     step_bus_start;
  realtime     step_cal_release;
  logic [31:0] step_chirp;

  // One transfer, and resets at their minimum lengths from 'offset_ns' after the edge that takes
  // its address phase. After a bus reset the reads of after_address follow in its first cycle.
  // The task returns when the core reset ends, or after those reads.
  task automatic reset_in_transfer(bit write, logic [15:0] address, logic [31:0] wdata, real offset_ns,
                                   bit core_reset, bit bus_reset);
    bit ended;
    ended = 0;
    step_abandoned = 0;
    step_cal_release = 0;
    fork
      begin
        ahb_single(write, address, wdata, step_data, step_error);
        step_abandoned = sequence_aborted;
        step_end_edge = step_address_edge + (sequence_waits[0] + 1) * period_h_ns;
        ended = 1;
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        step_address_edge = $realtime;
        #(offset_ns);
        step_start = $realtime;
        if (core_reset)
          cal_rst_n = 1'b0;
        fork
          begin
            if (bus_reset) begin
              realtime released;
              #(bus_reset_delay());
              step_bus_start = $realtime;
              hresetn = 1'b0;
              #(HRESET_MIN_NS);
              hresetn = 1'b1;
              released = $realtime;
              wait (ended);
              present_reads(released);
            end
          end
          begin
            if (core_reset) begin
              wait_until(step_start + CAL_RESET_MIN_NS);
              cal_rst_n = 1'b1;
              step_cal_release = $realtime;
            end
          end
        join
      end
    join
  endtask

  // A core access or restart that a core reset meets is decided within three hclk cycles of the
  // reset and ends two cycles later. It ends with OKAY only if its answer can have reached hclk by
  // then, which at the fewest wait states is two cycles before its data phase ends.
  task automatic check_core_reset_transfer(string what, int waits_min, logic [31:0] expected, bit check_data,
                                           ref int answered, ref int refused);
    realtime latest;
    if (step_end_edge <= step_start) begin
      if (step_error || (check_data && step_data !== expected))
        fail($sformatf("%s finished before the core reset: error %0d, data %h", what, step_error, step_data));
      return;
    end
    latest = step_start + (REFUSAL_EDGES + 2) * period_h_ns + TIME_TOLERANCE_NS;
    if (step_end_edge > latest)
      fail($sformatf("%s ended %0.1f ns after a core reset started", what, step_end_edge - step_start));
    if (!step_error && step_start < step_address_edge + (waits_min - 1 - REFUSAL_EDGES) * period_h_ns)
      fail($sformatf("%s ended with OKAY although a core reset started %0.1f ns after its address phase",
                     what, step_start - step_address_edge));
    if (!step_error && check_data && step_data !== expected)
      fail($sformatf("%s across a core reset returned %h, expected %h", what, step_data, expected));
    if (step_error)
      refused++;
    else
      answered++;
  endtask

  // Transfers back to back from the first hclk cycle after a core reset ends. Writes and core
  // reads are refused while the core is in reset, which lasts at least one clk_sa period after the
  // release, are taken 90 ns after it, and are not refused again once one has been taken.
  task automatic check_core_release(realtime released, logic [31:0] chirp_base);
    realtime     sampled;
    bit          taken;
    logic [31:0] chirp;
    if (ahb_busy || ahb_completed != ahb_requested)
      fail("bench: bus master busy at the end of a core reset");
    sampled = next_hclk_edge();
    sequence_count = 8;
    sequence_burst = 0;
    for (int group = 0; group < 2; group++) begin
      sequence_addr[4 * group] = ADDR_CHIRP_LEN;
      sequence_write[4 * group] = 1'b1;
      sequence_wdata[4 * group] = chirp_base + 32'(group);
      sequence_addr[4 * group + 1] = ADDR_CHIRP_LEN;
      sequence_write[4 * group + 1] = 1'b0;
      sequence_addr[4 * group + 2] = ADDR_FRAME_COUNT;
      sequence_write[4 * group + 2] = 1'b0;
      sequence_addr[4 * group + 3] = ADDR_CTRL;
      sequence_write[4 * group + 3] = 1'b1;
      sequence_wdata[4 * group + 3] = 32'd0;
    end
    for (int index = 0; index < 8; index++)
      sequence_size[index] = HSIZE_WORD;
    ahb_run_sequence(1);

    taken = 0;
    chirp = RESET_CHIRP_LEN;
    for (int index = 0; index < 8; index++) begin
      bit needs_core;
      needs_core = (index % 4 != 1);
      if (needs_core && !sequence_error[index]) begin
        if (sampled < released + period_sa_ns)
          fail($sformatf("transfer at %h taken %0.1f ns after a core reset ended, with the core still in reset",
                         sequence_addr[index], sampled - released));
        taken = 1;
      end
      if (needs_core && sequence_error[index] && (taken || sampled >= released + CORE_ACCESS_NS))
        fail($sformatf("transfer at %h refused %0.1f ns after a core reset ended", sequence_addr[index],
                       sampled - released));
      if (index % 4 == 0 && !sequence_error[index])
        chirp = sequence_wdata[index];
      if (index % 4 == 1 && (sequence_error[index] || sequence_rdata[index] !== chirp))
        fail($sformatf("CHIRP_LEN read %0.1f ns after a core reset: error %0d, data %h, expected %h",
                       sampled - released, sequence_error[index], sequence_rdata[index], chirp));
      if (index % 4 == 2 && !sequence_error[index] && sequence_rdata[index] !== 32'd0)
        fail($sformatf("FRAME_COUNT reads %h after a core reset", sequence_rdata[index]));
      sampled += (sequence_waits[index] + 1) * period_h_ns;
    end
    if (!taken)
      fail("no transfer taken after a core reset");
    step_chirp = chirp;
  endtask

  // cal_clk runs from clk_sa at the end of a core reset, and has since 126.7 ns into it
  task automatic check_clock_after_reset(realtime start, realtime released);
    wait_until(released + period_sa_ns + TIME_TOLERANCE_NS);
    if ($realtime - dec_rise > period_sa_ns + 0.05 || dec_rise <= sa_run_start)
      fail("dec_clk not running from clk_sa at the end of a core reset");
    else if (sa_run_start > start + MUX_RETURN_NS + 0.05)
      fail($sformatf("dec_clk back on clk_sa only %0.3f ns after a core reset started",
                     sa_run_start - start));
  endtask

  task automatic core_release_checks(realtime start, realtime released, logic [31:0] chirp_base);
    fork
      check_core_release(released, chirp_base);
      check_clock_after_reset(start, released);
    join
  endtask

  // cal_rst_n alone, and with hresetn, in each cycle of a state read or a counter read
  task automatic core_reset_read_sweep();
    int          pair;
    logic [31:0] word;
    logic [31:0] frames;
    int          answered;
    int          refused;
    int          steps;

    cal_clk_sel = 1'b0;
    wait_source(SOURCE_SA, 2000, "read sweep");
    wait_dec_edges(32);
    do
      pair = random.range(0, PAIRS - 1);
    while (expected_records[pair * RECORD_STATES + 2][31:0] == 32'd0);
    word = expected_records[pair * RECORD_STATES + 2][31:0];
    read_ok(ADDR_FRAME_COUNT, frames);
    read_ok(ADDR_CHIRP_LEN, step_chirp);
    answered = 0;
    refused = 0;
    steps = int'(16.0 * period_h_ns / SWEEP_STEP_NS);

    for (int step = 0; step < steps; step++) begin
      bit together;
      bit state_read;
      logic [31:0] chirp_before;
      together = (step % 3 == 2);
      state_read = (step % 2 == 0);
      chirp_before = step_chirp;
      after_count = 3;
      after_address[0] = ADDR_ID;
      after_address[1] = ADDR_CHIRP_LEN;
      after_address[2] = ADDR_STATUS;
      reset_in_transfer(0, state_read ? state_address(pair, 0) : ADDR_FRAME_COUNT, '0,
                        step * SWEEP_STEP_NS + SWEEP_SKEW_NS, 1, together);
      if (!step_abandoned) begin
        if (state_read)
          check_core_reset_transfer("state read", STATE_WAITS_MIN, word, 1, answered, refused);
        else
          check_core_reset_transfer("FRAME_COUNT read", STATUS_WAITS_MIN, frames, 1, answered, refused);
      end
      if (together)
        check_reads_in_core_reset(step_start, chirp_before);
      frames = 0;
      core_release_checks(step_start, step_cal_release, 32'(100 + 2 * step));
    end
    if (answered == 0 || refused == 0)
      fail($sformatf("read sweep: %0d reads answered and %0d refused, so it missed part of the handshake",
                     answered, refused));
    note($sformatf("read sweep: %0d core resets, %0d reads answered and %0d refused", steps, answered,
                   refused));
  endtask

  // cal_rst_n alone in each cycle of a restart. The restart is cancelled: no clear follows the
  // reset, and a record is either as before or written with this step's P0.
  task automatic core_reset_restart_sweep();
    logic [159:0] kept [2];
    int           pairs [2] = '{0, PAIRS - 1};
    int           answered;
    int           refused;
    int           steps;

    foreach (pairs[index])
      read_record(pairs[index], 0, kept[index]);
    answered = 0;
    refused = 0;
    steps = int'(15.0 * period_h_ns / SWEEP_STEP_NS);

    for (int step = 0; step < steps; step++) begin
      logic [15:0] p0;
      logic [31:0] status;
      p0 = 16'h0200 + 16'(step);
      write_ok(ADDR_RLS_P0, 32'(p0));
      reset_in_transfer(1, ADDR_CTRL, 32'(1 << CTRL_ENABLE | 1 << CTRL_RESTART),
                        step * SWEEP_STEP_NS + SWEEP_SKEW_NS, 1, 0);
      check_core_reset_transfer("restart", RESTART_WAITS_MIN, '0, 0, answered, refused);
      core_release_checks(step_start, step_cal_release, 32'(300 + 2 * step));

      // longer than a whole clear
      wait_dec_edges(PAIRS + 40);
      read_ok(ADDR_STATUS, status);
      if (status[4:0] != 5'd0)
        fail($sformatf("STATUS %h after a core reset cancelled a restart", status));
      foreach (pairs[index]) begin
        logic [159:0] record;
        read_record(pairs[index], 0, record);
        if (record !== kept[index] && record !== cleared_record(p0))
          fail($sformatf("restart sweep step %0d: pair %0d is %h, neither as before nor cleared",
                         step, pairs[index], record));
        if (record !== kept[index] && step_start < step_address_edge + period_h_ns)
          fail($sformatf("pair %0d cleared by a restart whose core reset began %0.1f ns after its address phase",
                         pairs[index], step_start - step_address_edge));
        kept[index] = record;
      end
    end
    if (answered == 0 || refused == 0)
      fail($sformatf("restart sweep: %0d restarts answered and %0d refused", answered, refused));
    note($sformatf("restart sweep: %0d core resets, %0d restarts answered and %0d refused", steps,
                   answered, refused));
  endtask

  // hresetn alone in each cycle of a core read. The read in flight is abandoned, and the reads
  // in the first cycles after the bus reset get their own answers.
  task automatic bus_reset_read_sweep();
    int          pair_a;
    int          pair_b;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] frames;
    logic [31:0] published;
    real         phases [4] = '{1.0, 4.0, 7.0, 10.0};
    int          abandoned;

    do begin
      pair_a = random.range(0, PAIRS - 1);
      pair_b = random.range(0, PAIRS - 1);
      word_a = expected_records[pair_a * RECORD_STATES + 2 * record_frames][31:0];
      word_b = expected_records[pair_b * RECORD_STATES + 2 * record_frames][31:0];
    end while (word_a == word_b);
    read_ok(ADDR_FRAME_COUNT, frames);
    read_ok(ADDR_PUBLISH_COUNT, published);
    if (frames == published || frames == word_b || published == word_b)
      fail("bus reset sweep: the values read cannot tell the reads apart");
    abandoned = 0;

    for (int cycle = 0; cycle < 17; cycle++) begin
      foreach (phases[index]) begin
        bit          state_first;
        logic [31:0] expected [2];
        state_first = (index % 2 == 0);
        after_count = 2;
        after_address[0] = state_first ? ADDR_FRAME_COUNT : state_address(pair_b, 0);
        after_address[1] = state_first ? state_address(pair_b, 0) : ADDR_FRAME_COUNT;
        expected[0] = state_first ? frames : word_b;
        expected[1] = state_first ? word_b : frames;
        reset_in_transfer(0, state_first ? state_address(pair_a, 0) : ADDR_PUBLISH_COUNT, '0,
                          cycle * period_h_ns + phases[index], 0, 1);
        if (step_abandoned)
          abandoned++;
        else if (step_error || step_data !== (state_first ? word_a : published))
          fail($sformatf("read finished before a bus reset: error %0d, data %h", step_error, step_data));
        for (int read = 0; read < 2; read++)
          if (after_error[read] || after_data[read] !== expected[read])
            fail($sformatf("read of %h after a bus reset %0.1f ns into a read: error %0d, data %h, expected %h",
                           after_address[read], step_bus_start - step_address_edge, after_error[read],
                           after_data[read], expected[read]));
      end
    end
    if (abandoned == 0 || abandoned == 17 * 4)
      fail($sformatf("bus reset read sweep: %0d of %0d reads abandoned", abandoned, 17 * 4));

    // A state read that waits for a restart clear is still answered in the core after the bus
    // reset, while the next reads wait for that answer and drop it.
    for (int pick = 0; pick < 3; pick++) begin
      write_ok(ADDR_CTRL, 32'(1 << CTRL_RESTART));
      after_count = 2;
      after_address[0] = ADDR_FRAME_COUNT;
      after_address[1] = ADDR_PUBLISH_COUNT;
      reset_in_transfer(0, state_address(pair_a, 0), '0, 150.0 + 400.0 * pick + phases[pick], 0, 1);
      if (!step_abandoned)
        fail("bus reset sweep: a state read behind a restart clear was not abandoned");
      if (after_error[0] || after_data[0] !== frames || after_error[1] || after_data[1] !== published)
        fail($sformatf("reads after a bus reset met a state read behind a clear: FRAME_COUNT %h, PUBLISH_COUNT %h",
                       after_data[0], after_data[1]));
      wait_restart_done("bus reset sweep");
    end
    note($sformatf("bus reset read sweep: %0d bus resets, %0d reads abandoned", 17 * 4 + 3, abandoned));
  endtask

  // hresetn alone in each cycle of a restart. A restart that reached the core runs in full, one
  // that ended with OKAY has reached it, and ENABLE keeps its value unless the write was answered.
  task automatic bus_reset_restart_sweep();
    logic [159:0] kept [2];
    int           pairs [2] = '{0, PAIRS - 1};
    real          phases [3] = '{1.0, 5.5, 10.0};
    int           taken_count;
    int           steps;

    clear_enable();
    foreach (pairs[index])
      read_record(pairs[index], 0, kept[index]);
    taken_count = 0;
    steps = 0;

    for (int cycle = 0; cycle < 15; cycle++) begin
      foreach (phases[index]) begin
        logic [15:0] p0;
        bit          answered;
        bit          taken [2];
        p0 = 16'h0300 + 16'(steps);
        steps++;
        write_ok(ADDR_RLS_P0, 32'(p0));
        after_count = 2;
        after_address[0] = ADDR_STATUS;
        after_address[1] = ADDR_CTRL;
        reset_in_transfer(1, ADDR_CTRL, 32'(1 << CTRL_ENABLE | 1 << CTRL_RESTART),
                          cycle * period_h_ns + phases[index], 0, 1);
        answered = !step_abandoned && !step_error;
        if (!step_abandoned && step_error)
          fail("restart write refused before a bus reset");
        if (after_error[0] || after_error[1])
          fail("STATUS or CTRL read in the first cycles after a bus reset ended with ERROR");
        wait_idle("bus reset restart sweep");

        foreach (pairs[pick]) begin
          logic [159:0] record;
          read_record(pairs[pick], 0, record);
          taken[pick] = (record === cleared_record(p0));
          if (!taken[pick] && record !== kept[pick])
            fail($sformatf("bus reset sweep: pair %0d is %h, neither as before nor cleared", pairs[pick],
                           record));
          kept[pick] = record;
        end
        if (taken[0] != taken[1])
          fail("a restart that met a bus reset cleared only part of the records");
        if (answered && !taken[0])
          fail("a restart answered with OKAY before a bus reset did not take effect");
        if (taken[0] && step_bus_start < step_address_edge + period_h_ns)
          fail($sformatf("a restart took effect although a bus reset began %0.1f ns after its address phase",
                         step_bus_start - step_address_edge));
        if (!taken[0] && (after_data[0][STATUS_PENDING] || after_data[0][STATUS_CLEARING]))
          fail("STATUS showed a restart that never took effect");
        if (after_data[1][CTRL_ENABLE] !== answered && !(taken[0] && after_data[1][CTRL_ENABLE]))
          fail($sformatf("CTRL reads %h after a bus reset met a restart write (answered %0d, taken %0d)",
                         after_data[1], answered, taken[0]));
        if (taken[0])
          taken_count++;
        clear_enable();
      end
    end
    if (taken_count == 0 || taken_count == steps)
      fail($sformatf("bus reset restart sweep: %0d of %0d restarts took effect", taken_count, steps));
    note($sformatf("bus reset restart sweep: %0d bus resets, %0d restarts took effect", steps, taken_count));
  endtask

  // Power-up from any state: hresetn for one hclk period and cal_rst_n for 240 ns, both counted
  // from the first hclk edge, the last of the three clocks to start.
  task automatic power_up_at_minimum();
    realtime running;
    realtime released;
    cal_clk_sel = 1'b0;
    cal_rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge hclk);
    running = $realtime;
    @(posedge hclk);
    #(0.5);
    hresetn = 1'b1;
    after_count = 1;
    after_address[0] = ADDR_ID;
    present_reads($realtime);
    if (after_error[0] || after_data[0] !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after power-up: error %0d, data %h", after_error[0],
                     after_data[0]));
    wait_until(running + CAL_RESET_MIN_NS);
    cal_rst_n = 1'b1;
    released = $realtime;
    monitors_on = 1;
    core_release_checks(running, released, 32'd40);
    read_expect(ADDR_STATUS, 32'd0, 32'h0000_00FF);
    check_counters(0, 0, 0, 0);
  endtask

  // Core resets alone and with hresetn, in each phase of a clock switch. cal_clk keeps running
  // through them and is back on clk_sa within 226.7 ns, and after the release the mux follows
  // the select again like any switch.
  task automatic mux_reset_sweep(bit to_sb);
    int steps;
    steps = int'((FIRST_PULSE_TO_SA_MAX_NS + 20.0) / (period_sa_ns / 2.0));

    for (int step = 0; step < steps; step++) begin
      bit          together;
      realtime     change;
      realtime     start;
      realtime     released;
      logic [31:0] chirp_before;
      together = (step % 3 == 2);
      chirp_before = step_chirp;

      // settled on the old source
      cal_clk_sel = !to_sb;
      wait_source(to_sb ? SOURCE_SA : SOURCE_SB, 2000, "reset sweep of the clock mux");
      #(300.0 + random.delay_ns(0.0, 20.0));
      cal_clk_sel = to_sb;
      change = $realtime;

      #(step * period_sa_ns / 2.0 + random.delay_ns(0.0, 1.0));
      start = $realtime;
      cal_rst_n = 1'b0;
      fork
        begin
          if (together) begin
            realtime bus_released;
            #(bus_reset_delay());
            hresetn = 1'b0;
            #(HRESET_MIN_NS);
            hresetn = 1'b1;
            bus_released = $realtime;
            after_count = 3;
            after_address[0] = ADDR_ID;
            after_address[1] = ADDR_CHIRP_LEN;
            after_address[2] = ADDR_STATUS;
            present_reads(bus_released);
          end else begin
            wait_until(start + REFUSAL_EDGES * period_h_ns + 1.0);
            after_count = 3;
            after_address[0] = ADDR_ID;
            after_address[1] = ADDR_CHIRP_LEN;
            after_address[2] = ADDR_STATUS;
            @(posedge hclk);
            #(1.0);
            present_reads($realtime);
          end
          check_reads_in_core_reset(start, chirp_before);
        end
        begin
          wait_until(start + CAL_RESET_MIN_NS);
          cal_rst_n = 1'b1;
          released = $realtime;
        end
      join
      core_release_checks(start, released, 32'(500 + 2 * step));

      if (to_sb) begin
        wait_until(released + 2.0 * period_sa_ns + FIRST_PULSE_TO_SB_MAX_NS + 1.0);
        if (clock_pause_end < released ||
            clock_pause_end > released + 2.0 * period_sa_ns + FIRST_PULSE_TO_SB_MAX_NS + 0.05)
          fail($sformatf("no switch to clk_sb within %0.1f ns of a core reset's end with the select at 1",
                         2.0 * period_sa_ns + FIRST_PULSE_TO_SB_MAX_NS));
        wait_source(SOURCE_SB, 200, "switch after a core reset");
      end else begin
        wait_until(released + 300.0);
        if (clock_pause_end >= released || clock_source != SOURCE_SA)
          fail("dec_clk left clk_sa after a core reset with the select at 0");
      end
    end
    note($sformatf("clock mux sweep to %s: %0d core resets", to_sb ? "clk_sb" : "clk_sa", steps));
  endtask

  //--------------------------------------------------------------------------
  // Restart handshake and clock select after a core reset
  //--------------------------------------------------------------------------

  longint hclk_count = 0;

  always @(posedge hclk) hclk_count++;

  // Two hclk periods are three clk_sa periods, so the parity of an hclk edge gives its phase
  // against the core clock. This steps to just after an edge of the given parity.
  task automatic align_hclk(int parity);
    ahb_wait_idle();
    do begin
      @(posedge hclk);
      #(1.0);
    end while (hclk_count % 2 != parity);
  endtask

  // On an idle core a restart write must end one or two cycles after a STATUS read would, since
  // the core acknowledges the restart only once it shows busy. The read and the write of a pair
  // start at the same phase of hclk against the core clock, each on an idle bus, and the pairs
  // alternate the phase.
  task automatic check_restart_handshake(int pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      int status_waits;
      int restart_waits;
      wait_hclk_edges(8);
      align_hclk(pair % 2);
      read_expect(ADDR_STATUS, 32'd0, 32'h0000_001F);
      status_waits = sequence_waits[0];
      wait_hclk_edges(8);
      align_hclk(pair % 2);
      ahb_post(1, ADDR_CTRL, 32'(1 << CTRL_RESTART), CHECK_OKAY);
      restart_waits = sequence_waits[0];
      if (restart_waits < status_waits + 1 || restart_waits > status_waits + 2)
        fail($sformatf("restart write took %0d wait states, a STATUS read %0d at the same phase",
                       restart_waits, status_waits));
      wait_restart_done("restart handshake");
    end
  endtask

  // latest first clk_sb pulse after a release with the select high (Sumbawa-CAL integration
  // notes, Bring-up)
  localparam real SELECTED_AT_RELEASE_MAX_NS = 160.0;

  // A core reset of the minimum length with the select low, then the select raised in one of the
  // first clk_sb cycles after the release. cal_clk runs from clk_sa at the release and moves to
  // clk_sb like any switch, and no later than it would had the select been high at the release.
  task automatic check_select_after_reset(int steps);
    for (int step = 0; step < steps; step++) begin
      realtime start;
      realtime released;
      realtime change;
      realtime latest;
      cal_clk_sel = 1'b0;
      wait_source(SOURCE_SA, 4000, "select after a core reset");
      wait_dec_edges(8);
      #(random.delay_ns(0.0, 20.0));
      start = $realtime;
      cal_rst_n = 1'b0;
      wait_until(start + CAL_RESET_MIN_NS);
      cal_rst_n = 1'b1;
      released = $realtime;
      repeat (step) @(posedge clk_sb);
      #(random.delay_ns(0.0, period_sb_ns));
      cal_clk_sel = 1'b1;
      change = $realtime;
      if (clock_source != SOURCE_SA || clock_pause_end > start)
        fail("cal_clk left clk_sa during a core reset with the select low");
      wait_until(change + 400.0);
      latest = change + FIRST_PULSE_TO_SB_MAX_NS;
      if (latest < released + SELECTED_AT_RELEASE_MAX_NS)
        latest = released + SELECTED_AT_RELEASE_MAX_NS;
      if (clock_source != SOURCE_SB || clock_pause_end < change + FIRST_PULSE_TO_SB_MIN_NS - 0.05 ||
          clock_pause_end > latest + 0.05)
        fail($sformatf("select raised %0.3f ns after a core reset: first clk_sb pulse %0.3f ns later",
                       change - released, clock_pause_end - change));
    end
  endtask

  // Each run is a process of its own, which keeps every compiled routine small.
  bit run_started = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload(0, 5);
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "func_b") begin
      run_workload(1, 4);
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ahb") begin
      run_ahb();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_cal") begin
      run_reset_cal();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_h") begin
      run_reset_h();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_both") begin
      run_reset_both();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "frames") begin
      run_frames();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "switch") begin
      run_switch();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "restart") begin
      run_restart();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "scan") begin
      run_scan();
      run_finished = 1;
    end
  end

  //--------------------------------------------------------------------------
  // Configuration writes behind a fall of ENABLE
  //--------------------------------------------------------------------------

  // Cycle bounds of the Sumbawa-CAL interface (Register port, CTRL), counted from the cycle
  // directly behind the CTRL write that clears ENABLE
  localparam int FALL_ERROR_LAST_A  = 4;
  localparam int FALL_ERROR_LAST_B  = 5;
  localparam int FALL_OKAY_FIRST_A  = 8;
  localparam int FALL_OKAY_FIRST_B  = 10;
  localparam int FALL_SOF_FIRST     = -2;
  localparam int FALL_SOF_LAST      = 4;
  localparam int FALL_SOF_NONE      = FALL_SOF_LAST + 1;
  localparam int FALL_CYCLES        = 10;
  localparam int FALL_DOUBLE_CYCLES = 12;

  logic [31:0] fall_config [6];
  int          fall_aborts;
  int          fall_okay_seen [2];
  int          fall_error_seen [2];

  function automatic logic [31:0] config_stored(logic [15:0] address, logic [31:0] data);
    logic [10:0] length;
    case (address)
      ADDR_CHIRP_LEN: begin
        length = data[10:0];
        if (length < 11'd16)
          length = 11'd16;
        if (length > 11'd1024)
          length = 11'd1024;
        return {21'd0, length};
      end
      ADDR_RLS_CFG: return {19'd0, data[12:8], 4'd0, (data[3:0] < 4'd2) ? 4'd2 : data[3:0]};
      ADDR_RLS_P0, ADDR_R_MIN: return (data[15:0] == 16'd0) ? 32'd1 : {16'd0, data[15:0]};
      default: return {16'd0, data[15:0]};
    endcase
  endfunction

  // a value that the register does not hold yet
  function automatic logic [31:0] fall_new_value(int word);
    logic [31:0] value;
    logic [15:0] address;
    address = ADDR_CHIRP_LEN + 16'(4 * word);
    do
      value = random.next();
    while (config_stored(address, value) == fall_config[word]);
    return value;
  endfunction

  // The dec_sof that the sample port takes at cal_clk edge `position` after the fall (edge 0 is
  // the last one before it), pushed to the decimator one edge ahead.
  task automatic fall_sof(realtime fall, int position);
    real period;
    period = (clock_source == SOURCE_SB) ? period_sb_ns : period_sa_ns;
    wait_until(fall + real'(position - 2) * period);
    @(posedge dec_clk);
    queue_frame(-1, RECEIVERS, 0, 0);
  endtask

  // One case: ENABLE set and seen by the core, then cleared by a CTRL write (three, with ENABLE
  // 0, 1 and 0, when `twice` is set), with a dec_sof at sample edge `sof_edge` and a write of
  // configuration word `word` in the `cycle`-th hclk cycle behind the last CTRL write.
  task automatic fall_case(int sof_edge, int word, int cycle, bit twice, bit on_sb);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] aborts;
    realtime     fall;
    int          controls;
    int          index;
    bit          refused;
    string       name;

    address = ADDR_CHIRP_LEN + 16'(4 * word);
    value = fall_new_value(word);
    name = $sformatf("%s, dec_sof at edge %0d, word %h written in cycle %0d%s",
                     on_sb ? "clk_sb" : "clk_sa", sof_edge, address, cycle,
                     twice ? " after ENABLE 0, 1, 0" : "");
    write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
    wait_hclk_edges(4);

    // The first CTRL write goes out three cycles from here, so that the earliest dec_sof can be
    // placed before it. ENABLE falls at the end of the last CTRL write's wait state.
    ahb_wait_idle();
    @(posedge hclk);
    controls = twice ? 3 : 1;
    fall = $realtime + period_h_ns * real'(5 + 2 * (controls - 1));
    sequence_count = controls + cycle;
    sequence_burst = 0;
    for (index = 0; index < sequence_count; index++) begin
      sequence_addr[index] = ADDR_ID;
      sequence_write[index] = 1'b0;
      sequence_size[index] = HSIZE_WORD;
      sequence_check[index] = CHECK_VALUE;
      sequence_expected[index] = ID_VALUE;
      sequence_mask[index] = '1;
    end
    for (index = 0; index < controls; index++) begin
      sequence_addr[index] = ADDR_CTRL;
      sequence_write[index] = 1'b1;
      sequence_wdata[index] = 32'(index % 2) << CTRL_ENABLE;
      sequence_check[index] = CHECK_OKAY;
    end
    index = sequence_count - 1;
    sequence_addr[index] = address;
    sequence_write[index] = 1'b1;
    sequence_wdata[index] = value;
    sequence_check[index] = CHECK_NONE;
    fork
      begin
        wait_hclk_edges(3);
        #(ahb_drive_ns);
        ahb_run_sequence(1);
      end
      if (sof_edge != FALL_SOF_NONE)
        fall_sof(fall, sof_edge);
    join
    refused = sequence_error[index];

    if (!refused && cycle <= (on_sb ? FALL_ERROR_LAST_B : FALL_ERROR_LAST_A))
      fail($sformatf("%s: taken, ERROR expected", name));
    if (refused && !twice && cycle >= (on_sb ? FALL_OKAY_FIRST_B : FALL_OKAY_FIRST_A))
      fail($sformatf("%s: refused, OKAY expected", name));
    if (refused)
      fall_error_seen[on_sb]++;
    else
      fall_okay_seen[on_sb]++;

    // the register follows the response, and a frame started before the fall is aborted
    wait_hclk_edges(FALL_OKAY_FIRST_A);
    if (!refused)
      fall_config[word] = config_stored(address, value);
    read_expect(address, fall_config[word]);
    read_ok(ADDR_ABORT_COUNT, aborts);
    if (sof_edge <= 1)
      fall_aborts++;
    if (sof_edge == 2 && int'(aborts) == fall_aborts + 1)
      fall_aborts++;
    if (int'(aborts) != fall_aborts)
      fail($sformatf("%s: ABORT_COUNT %0d, expected %0d", name, aborts, fall_aborts));
  endtask

  task automatic fall_sweep(bit on_sb);
    logic [31:0] status;

    for (int word = 0; word < 6; word++)
      read_ok(ADDR_CHIRP_LEN + 16'(4 * word), fall_config[word]);
    read_ok(ADDR_ABORT_COUNT, status);
    fall_aborts = int'(status);

    for (int sof_edge = FALL_SOF_FIRST; sof_edge <= FALL_SOF_NONE; sof_edge++)
      for (int word = 0; word < 6; word++)
        for (int cycle = 1; cycle <= FALL_CYCLES; cycle++)
          fall_case(sof_edge, word, cycle, 0, on_sb);

    // a second fall while the first is still out waits for it
    for (int cycle = 1; cycle <= FALL_DOUBLE_CYCLES; cycle++)
      fall_case(FALL_SOF_NONE, cycle % 6, cycle, 1, on_sb);

    // a restart that clears ENABLE keeps the configuration locked through its clear
    write_ok(ADDR_CTRL, 32'(1 << CTRL_ENABLE));
    wait_hclk_edges(8);
    write_ok(ADDR_CTRL, 32'(1 << CTRL_RESTART));
    access_error(1, ADDR_RLS_P0);
    wait_restart_done("restart behind ENABLE");
    wait_hclk_edges(2 * FALL_OKAY_FIRST_B);
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_STATUS, 32'(on_sb) << STATUS_CLK_SB, 32'h0000_003F);
    read_expect(ADDR_FRAME_COUNT, 32'(on_sb));
    note($sformatf("%s: %0d writes refused, %0d taken, %0d frames aborted",
                   on_sb ? "clk_sb" : "clk_sa", fall_error_seen[on_sb], fall_okay_seen[on_sb],
                   fall_aborts));
  endtask

  // After each sweep the model's configuration is written back and a frame of the model's
  // pool must come out word for word.
  task automatic run_enable_fall();
    bring_up(0);
    configure();
    restart_and_enable();
    fall_sweep(0);
    configure();
    restart_and_enable();
    queue_scenes(0, 1, 0, 0);
    wait_words(1, 2 * frame_cycles() + 6000, "enable_fall, clk_sa");
    write_ok(ADDR_CTRL, 32'd0);
    wait_idle("enable_fall, clk_sa");

    cal_clk_sel = 1'b1;
    wait_source(SOURCE_SB, 4000, "switch to clk_sb");
    wait_dec_edges(16);
    fall_sweep(1);
    configure();
    restart_and_enable();
    queue_scenes(0, 1, 0, 0);
    wait_words(1, 2 * frame_cycles() + 6000, "enable_fall, clk_sb");
    check_counters(2, fall_aborts, 0, 2 * WORDS_PER_FRAME);
  endtask

  initial begin
    wait (run_started);
    if (test_name == "enable_fall") begin
      run_enable_fall();
      run_finished = 1;
    end
  end

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  function automatic bit load_data();
    for (int index = 0; index < 16; index++)
      config_words[index] = 'x;
    expected_gd[0] = 'x;
    expected_records[0] = 'x;
    $readmemh(CONFIG_FILE, config_words);
    $readmemh(SAMPLE_FILE, scene_samples);
    $readmemh(GD_FILE, expected_gd);
    $readmemh(RECORD_FILE, expected_records);
    if ($isunknown(config_words[12]) || $isunknown(expected_gd[0]) || $isunknown(expected_records[0]))
      return 0;
    chirp_len = int'(config_words[0]);
    pool_frames = int'(config_words[6]);
    record_frames = int'(config_words[11]);
    frame_samples = CHIRPS * chirp_len * RECEIVERS;
    expect_limit = pool_frames * WORDS_PER_FRAME;
    if (chirp_len > MAX_CHIRP_LEN || pool_frames > MAX_FRAMES || record_frames > MAX_RECORD_FRAMES)
      return 0;
    if ($isunknown(scene_samples[pool_frames * frame_samples - 1]) ||
        $isunknown(expected_gd[expect_limit - 1]) ||
        $isunknown(expected_records[PAIRS * RECORD_STATES - 1]))
      return 0;
    return 1;
  endfunction

  initial begin
    real period;
    real watchdog_ns;

    $timeformat(-9, 3, " ns", 12);
    cal_rst_n = 1'b0;
    hresetn = 1'b0;
    cal_clk_sel = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      period_sa_ns = period;
    random = new(seed);
    sample_delay_ns = random.delay_ns(0.5, 6.0);
    ready_delay_ns = random.delay_ns(0.5, 5.0);
    ahb_drive_ns = random.delay_ns(1.0, 8.0);
    rc_drive_delay_ps = random.range(800, 5000);

    if (!load_data())
      fail("test data missing or incomplete in tests/cases (run tests/cases/gen_cases.py)");
    note($sformatf("run %s, seed %0d, chirp length %0d, sample delay %0.3f ns", test_name, seed,
                   chirp_len, sample_delay_ns));

    case (test_name)
      "workload":     watchdog_ns = 1200000.0;
      "func_b":       watchdog_ns = 1600000.0;
      "reset_both":   watchdog_ns = 4000000.0;
      "restart":      watchdog_ns = 1600000.0;
      "scan":         watchdog_ns = 100000.0;
      "enable_fall":  watchdog_ns = 3000000.0;
      default:        watchdog_ns = 1600000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
      end
    join_none

    case (test_name)
      "workload", "func_b", "ahb", "backpressure", "reset_cal", "reset_h", "reset_both", "frames",
      "switch", "restart", "scan", "enable_fall": begin
        run_started = 1;
        wait (run_finished);
      end
      default: fail("unknown +test");
    endcase

    wait_dec_edges(16);
    if (pass_checked < 100)
      fail("pass-through checked too rarely");
    #(1.0);
    if (!failed && !finished) begin
      finished = 1;
      note($sformatf("%0d gd words checked, %0d pass-through cycles checked", words_received,
                     pass_checked));
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
