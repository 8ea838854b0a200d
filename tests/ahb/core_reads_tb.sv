// AHB reads of the core registers and the state window on the whole design, at one cal_clk rate
`timescale 1ps/1ps

module core_reads_tb;

  // Data written by tests/cases/gen_cases.py from the reference model
  localparam string CONFIG_FILE = "tests/cases/loopback_config.hex";
  localparam string SAMPLE_FILE = "tests/cases/loopback_samples.hex";
  localparam string GD_FILE = "tests/cases/loopback_gd.hex";
  localparam string RECORD_FILE = "tests/cases/loopback_records.hex";

  localparam int PAIRS = 192;
  localparam int RECORD_STATES = 9;
  localparam int FRAMES = 2;
  localparam int MAX_CHIRP_LEN = 32;
  localparam int POOL_FRAMES = 6;
  localparam int MAX_SAMPLES = POOL_FRAMES * 256 * MAX_CHIRP_LEN;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CAPABILITY = 16'h0004;
  localparam logic [15:0] ADDR_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_CHIRP_LEN = 16'h0010;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_ABORT_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_OVERRUN_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_UPDATE_CYCLES = 16'h0034;
  localparam logic [15:0] ADDR_UPDATE_CYCLES_MAX = 16'h0038;
  localparam logic [15:0] ADDR_PUBLISH_COUNT = 16'h003C;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Idle hclk cycles ahead of a core access that is held to the figure of an idle bus. The
  // acknowledge of the access before has fallen by then at every rate.
  localparam int IDLE_GAP = 3;


  // Clocks in ps: +period_sa_ps, +select_b for func_b, and the phase of each clock
  longint period_sa_ps = 11111;
  longint period_sb_ps = 20000;
  longint period_h_ps = 20000;
  longint phase_sa_ps = 3100;
  longint phase_sb_ps = 7300;
  longint phase_h_ps = 1700;
  bit     select_b;
  longint period_cal_ps;
  string  rate;

  // Wait states of a core access with an idle bus and core (Sumbawa-CAL interface, Register
  // port). +core_waits and +snapshot_waits replace them (the self-test gives wrong ones).
  int core_waits_min;
  int core_waits_max;
  int snapshot_waits_min;
  int snapshot_waits_max;
  int bus_timeout;
  int behind_extra;
  int engine_extra;
  int lanes;

  logic [31:0]  config_words [0:15];
  logic [23:0]  samples [0:MAX_SAMPLES - 1];
  logic [63:0]  expected_gd [0:POOL_FRAMES * PAIRS - 1];
  logic [159:0] expected_records [0:PAIRS * RECORD_STATES - 1];
  int           chirp_len;
  int           frame_samples;
  bit           loaded;

  initial begin
    int figure;
    void'($value$plusargs("period_sa_ps=%d", period_sa_ps));
    void'($value$plusargs("phase_sa_ps=%d", phase_sa_ps));
    void'($value$plusargs("phase_sb_ps=%d", phase_sb_ps));
    void'($value$plusargs("phase_h_ps=%d", phase_h_ps));
    select_b = $test$plusargs("select_b");
    period_cal_ps = select_b ? period_sb_ps : period_sa_ps;
    bus_timeout = select_b ? 230 : 160;
    behind_extra = select_b ? 3 : 2;
    if (select_b) begin
      rate = "func_b at 50 MHz";
      core_waits_min = 8;
      core_waits_max = 8;
      snapshot_waits_min = 12;
      snapshot_waits_max = 13;
    end else if (period_sa_ps == 11111) begin
      rate = "func_a at 90 MHz";
      core_waits_min = 6;
      core_waits_max = 6;
      snapshot_waits_min = 8;
      snapshot_waits_max = 8;
    end else if (period_sa_ps == 13333) begin
      rate = "func_a at 75 MHz";
      core_waits_min = 6;
      core_waits_max = 7;
      snapshot_waits_min = 9;
      snapshot_waits_max = 9;
    end else begin
      $display("ERROR setup: the interface gives no wait states for clk_sa at %0d ps", period_sa_ps);
      $finish;
    end
    if ($value$plusargs("core_waits=%d", figure)) begin
      core_waits_min = figure;
      core_waits_max = figure;
    end
    if ($value$plusargs("snapshot_waits=%d", figure)) begin
      snapshot_waits_min = figure;
      snapshot_waits_max = figure;
    end

    $readmemh(CONFIG_FILE, config_words);
    $readmemh(SAMPLE_FILE, samples);
    $readmemh(GD_FILE, expected_gd);
    $readmemh(RECORD_FILE, expected_records);
    chirp_len = int'(config_words[0]);
    frame_samples = 256 * chirp_len;
    if (chirp_len < 16 || chirp_len > MAX_CHIRP_LEN || $isunknown(expected_records[PAIRS * RECORD_STATES - 1])) begin
      $display("ERROR setup: case files not as expected (chirp_len %0d)", chirp_len);
      $finish;
    end
    $display("clocks: %s, clk_sa %0d ps from %0d ps, clk_sb %0d ps from %0d ps, hclk %0d ps from %0d ps", rate,
             period_sa_ps, phase_sa_ps, period_sb_ps, phase_sb_ps, period_h_ps, phase_h_ps);
    loaded = 1;
  end

  // Clocks
  logic clk_sa = 1'b0;
  logic clk_sb = 1'b0;
  logic hclk = 1'b0;

  initial begin
    wait (loaded);
    #(phase_sa_ps);
    forever begin
      clk_sa = 1'b1;
      #((period_sa_ps + 1) / 2);
      clk_sa = 1'b0;
      #(period_sa_ps / 2);
    end
  end

  initial begin
    wait (loaded);
    #(phase_sb_ps);
    forever begin
      clk_sb = 1'b1;
      #(period_sb_ps / 2);
      clk_sb = 1'b0;
      #(period_sb_ps - period_sb_ps / 2);
    end
  end

  initial begin
    wait (loaded);
    #(phase_h_ps);
    forever begin
      hclk = 1'b1;
      #(period_h_ps / 2);
      hclk = 1'b0;
      #(period_h_ps - period_h_ps / 2);
    end
  end

  // Design
  logic         cal_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         cal_clk_sel = 1'b0;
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
  logic [1:0]   htrans = HTRANS_IDLE;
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
    .rc_clk      (1'b0),
    .scan_clk    (1'b0),
    .cal_rst_n   (cal_rst_n),
    .hresetn     (hresetn),
    .cal_clk_sel (cal_clk_sel),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out),
    .rc_in       (144'd0),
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

  // Checks
  int errors;
  int checks;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR %0d ps: %s", $time, what);
    end
  endfunction

  // Decimator on dec_clk, one frame of the pool at a time, samples 1 ns after the edge
  bit streaming;
  int stream_frame;
  int position;

  always @(posedge dec_clk) begin
    #1000;
    if (streaming) begin
      logic [23:0] sample;
      sample = samples[stream_frame * frame_samples + position];
      dec_valid = 1'b1;
      dec_sof = (position == 0);
      dec_i = sample[23:12];
      dec_q = sample[11:0];
      position++;
      if (position == frame_samples) begin
        streaming = 0;
        position = 0;
      end
    end else begin
      dec_valid = 1'b0;
      dec_sof = 1'b0;
    end
  end

  // Gain and delay receiver, always ready, against the model's words
  int words;

  always @(negedge gd_clk) begin
    if (gd_valid === 1'b1) begin
      check(words < FRAMES * PAIRS && gd_data === expected_gd[words],
            $sformatf("gd word %0d is %h, the model gives %h", words, gd_data, expected_gd[words]));
      words++;
    end
  end

  // Bus master: drives 1 ns after the hclk edge and samples at the falling edge. Every task
  // starts and ends at an hclk edge.
  task automatic drive_address(logic write, logic [15:0] address);
    #1000;
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    haddr = address;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // data phase up to the edge that ends it; waits counts its cycles with HREADYOUT low
  task automatic data_phase(output logic [31:0] data, output logic error, output int waits);
    logic ready;
    waits = 0;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      error = hresp;
      data = hrdata;
      @(posedge hclk);
      if (ready !== 1'b0) begin
        check(ready === 1'b1 && error !== 1'bx, "hreadyout or hresp unknown");
        break;
      end
      waits++;
      if (waits > bus_timeout) begin
        check(0, $sformatf("transfer at %h still waiting after %0d cycles", haddr, waits));
        break;
      end
    end
  endtask

  task automatic transfer(int idle, logic write, logic [15:0] address, logic [31:0] wdata,
                          output logic [31:0] data, output logic error, output int waits);
    repeat (idle) @(posedge hclk);
    drive_address(write, address);
    @(negedge hclk);
    check(hreadyout === 1'b1, $sformatf("address phase of %h on a bus that is not ready", address));
    @(posedge hclk);
    #1000;
    drive_idle();
    hwdata = wdata;
    data_phase(data, error, waits);
  endtask

  // The slave's own registers answer at a fixed count.
  task automatic own_transfer(logic write, logic [15:0] address, logic [31:0] wdata, int want_waits,
                              output logic [31:0] data);
    logic error;
    int   waits;
    transfer(IDLE_GAP, write, address, wdata, data, error, waits);
    check(!error && waits == want_waits,
          $sformatf("%s of %h: %0d wait states and error %0d, the interface gives %0d and OKAY",
                    write ? "write" : "read", address, waits, error, want_waits));
  endtask

  // Core accesses, held to the figures; extra widens the upper bound where the interface allows
  // more than an idle bus and core.
  int core_reads;
  int core_seen_min = 999;
  int core_seen_max;
  int snapshot_reads;
  int snapshot_seen_min = 999;
  int snapshot_seen_max;
  int behind_reads;
  int behind_seen_max;

  task automatic check_core_waits(logic [15:0] address, bit snapshot, int waits, int extra, logic error,
                                  string what);
    int low;
    int high;
    low = snapshot ? snapshot_waits_min : core_waits_min;
    high = (snapshot ? snapshot_waits_max : core_waits_max) + extra;
    check(!error, $sformatf("%s: read of %h ended with ERROR", what, address));
    check(waits >= low && waits <= high,
          $sformatf("%s: read of %h took %0d wait states, the interface gives %0d to %0d", what, address,
                    waits, low, high));
    if (extra == 0 && snapshot) begin
      snapshot_reads++;
      snapshot_seen_min = waits < snapshot_seen_min ? waits : snapshot_seen_min;
      snapshot_seen_max = waits > snapshot_seen_max ? waits : snapshot_seen_max;
    end else if (extra == 0) begin
      core_reads++;
      core_seen_min = waits < core_seen_min ? waits : core_seen_min;
      core_seen_max = waits > core_seen_max ? waits : core_seen_max;
    end
  endtask

  task automatic core_read(int idle, logic [15:0] address, bit snapshot, int extra, string what,
                           output logic [31:0] data, output int waits);
    logic error;
    transfer(idle, 1'b0, address, 32'd0, data, error, waits);
    check_core_waits(address, snapshot, waits, extra, error, what);
  endtask

  task automatic core_expect(logic [15:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    int          waits;
    core_read(IDLE_GAP + $urandom_range(0, 3), address, 1'b0, 0, what, data, waits);
    check(data === want, $sformatf("%s: read %h, expected %h", what, data, want));
  endtask

  function automatic logic [15:0] state_address(int pair, int word);
    return 16'h2000 + 16'(pair * 32 + word * 4);
  endfunction

  // Word 0 takes the snapshot and words 1 to 4 come from it.
  task automatic read_record(int pair, int extra, string what, output logic [159:0] record,
                             output int word0_waits);
    logic [31:0] data;
    int          waits;
    for (int word = 0; word < 5; word++) begin
      core_read(IDLE_GAP + $urandom_range(0, 3), state_address(pair, word), word == 0, word == 0 ? extra : 0,
                what, data, waits);
      record[32 * word +: 32] = data;
      if (word == 0) begin
        word0_waits = waits;
      end
    end
  endtask

  // index of the model's record states first to last that the record equals, or -1
  function automatic int record_state(int pair, logic [159:0] record, int first, int last);
    for (int state = first; state <= last; state++) begin
      if (record === expected_records[pair * RECORD_STATES + state]) begin
        return state;
      end
    end
    return -1;
  endfunction

  task automatic check_all_records(int state, string what);
    logic [159:0] record;
    int           waits;
    for (int pair = 0; pair < PAIRS; pair++) begin
      read_record(pair, 0, what, record, waits);
      check(record === expected_records[pair * RECORD_STATES + state],
            $sformatf("%s: pair %0d reads %h, the model gives %h", what, pair, record,
                      expected_records[pair * RECORD_STATES + state]));
    end
  endtask

  // Two reads back to back: the second address phase is on the bus during the first data phase.
  task automatic read_behind(logic [15:0] first, bit first_snapshot, logic [15:0] second, bit second_snapshot,
                             string what, output logic [31:0] first_data, output logic [31:0] second_data);
    logic error;
    int   waits;
    repeat (IDLE_GAP + $urandom_range(0, 3)) @(posedge hclk);
    drive_address(1'b0, first);
    @(negedge hclk);
    check(hreadyout === 1'b1, "address phase on a bus that is not ready");
    @(posedge hclk);
    drive_address(1'b0, second);
    data_phase(first_data, error, waits);
    check_core_waits(first, first_snapshot, waits, 0, error, what);
    #1000;
    drive_idle();
    data_phase(second_data, error, waits);
    check_core_waits(second, second_snapshot, waits, behind_extra, error, {what, ", second"});
    behind_reads++;
    behind_seen_max = waits > behind_seen_max ? waits : behind_seen_max;
  endtask

  // A read after 0 to IDLE_GAP - 1 idle cycles may also wait for the last acknowledge to fall.
  task automatic read_after_gap(int gap, logic [15:0] first, bit first_snapshot, logic [15:0] second,
                                bit second_snapshot, string what);
    logic [31:0] data;
    int          waits;
    core_read(IDLE_GAP, first, first_snapshot, 0, what, data, waits);
    core_read(gap, second, second_snapshot, behind_extra, $sformatf("%s, after %0d idle cycles", what, gap),
              data, waits);
  endtask

  // Processing of one frame, with state reads at random pairs until its words are published
  int processing_reads;
  int processing_seen_max;
  int processing_mid;
  int processing_between;

  task automatic process_frame(int frame);
    logic [31:0]  status;
    logic [31:0]  published;
    logic [31:0]  data;
    logic [159:0] record;
    int           waits;
    int           pair;
    int           state;
    int           polls;
    bit           busy_seen;

    stream_frame = frame;
    position = 0;
    streaming = 1;
    while (streaming) begin
      core_read(IDLE_GAP, ADDR_STATUS, 1'b0, 0, "STATUS in capture", status, waits);
      busy_seen |= status[0];
    end
    check(busy_seen, $sformatf("frame %0d: STATUS never showed busy while the frame was captured", frame));

    // The engine takes the state port for fewer than 2 x LANES cycles in a row.
    polls = 0;
    do begin
      pair = $urandom_range(0, PAIRS - 1);
      read_record(pair, engine_extra, $sformatf("state read while frame %0d is processed", frame), record, waits);
      state = record_state(pair, record, 2 * frame, 2 * frame + 2);
      check(state >= 0, $sformatf("frame %0d: pair %0d read while processed is %h, in none of the model's records",
                                  frame, pair, record));
      processing_reads++;
      processing_between += (state == 2 * frame + 1);
      processing_seen_max = waits > processing_seen_max ? waits : processing_seen_max;
      core_read(IDLE_GAP, ADDR_STATUS, 1'b0, 0, "STATUS while processed", status, waits);
      processing_mid += status[3] | status[4];
      core_read(IDLE_GAP, ADDR_PUBLISH_COUNT, 1'b0, 0, "PUBLISH_COUNT while processed", published, waits);
      polls++;
    end while (published < 32'(PAIRS * (frame + 1)) && polls < 400);
    check(published == 32'(PAIRS * (frame + 1)),
          $sformatf("frame %0d: PUBLISH_COUNT %0d after %0d polls", frame, published, polls));

    core_expect(ADDR_STATUS, {26'd0, select_b, 5'd0}, $sformatf("STATUS after frame %0d", frame));
    core_expect(ADDR_FRAME_COUNT, 32'(frame + 1), "FRAME_COUNT");
    core_expect(ADDR_ABORT_COUNT, 32'd0, "ABORT_COUNT");
    core_expect(ADDR_OVERRUN_COUNT, 32'd0, "OVERRUN_COUNT");
    core_read(IDLE_GAP, ADDR_UPDATE_CYCLES, 1'b0, 0, "UPDATE_CYCLES", data, waits);
    check(data > 0 && data <= 32'(600 + 8400 / lanes),
          $sformatf("frame %0d: UPDATE_CYCLES %0d, the interface gives at most %0d", frame, data,
                    600 + 8400 / lanes));
    core_read(IDLE_GAP, ADDR_UPDATE_CYCLES_MAX, 1'b0, 0, "UPDATE_CYCLES_MAX", published, waits);
    check(published >= data && published <= 32'(600 + 8400 / lanes),
          $sformatf("frame %0d: UPDATE_CYCLES_MAX %0d beside UPDATE_CYCLES %0d", frame, published, data));
    $display("frame %0d: UPDATE_CYCLES %0d", frame, data);
  endtask

  // Run
  initial begin
    logic [31:0]  data;
    logic [31:0]  second;
    logic [159:0] record;
    logic         error;
    int           waits;
    longint       rise_ps;

    wait (loaded);
    cal_clk_sel = select_b;

    // both resets with every clock running, then the switch to clk_sb in func_b
    #300000;
    @(posedge hclk);
    #1000;
    hresetn = 1'b1;
    #20000;
    cal_rst_n = 1'b1;
    #2000000;
    @(posedge dec_clk);
    rise_ps = $time;
    @(posedge dec_clk);
    check($time - rise_ps > period_cal_ps - 2 && $time - rise_ps < period_cal_ps + 2,
          $sformatf("setup: dec_clk period %0d ps, expected %0d", $time - rise_ps, period_cal_ps));
    @(posedge hclk);

    // slave's own registers
    own_transfer(1'b0, ADDR_ID, 32'd0, 0, data);
    check(data[31:8] === 24'h5CA1_01, $sformatf("ID reads %h", data));
    own_transfer(1'b0, ADDR_CAPABILITY, 32'd0, 0, data);
    lanes = int'(data[3:0]);
    check(data[31:4] === 28'h0C10_C00 && lanes >= 3 && lanes <= 6, $sformatf("CAPABILITY reads %h", data));
    engine_extra = int'((longint'(2 * lanes - 1) * period_cal_ps + period_h_ps - 1) / period_h_ps);

    // core registers of an idle core after its reset
    core_expect(ADDR_STATUS, {26'd0, select_b, 5'd0}, "STATUS after reset");
    core_expect(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after reset");
    core_expect(ADDR_ABORT_COUNT, 32'd0, "ABORT_COUNT after reset");
    core_expect(ADDR_OVERRUN_COUNT, 32'd0, "OVERRUN_COUNT after reset");
    core_expect(ADDR_UPDATE_CYCLES, 32'd0, "UPDATE_CYCLES after reset");
    core_expect(ADDR_UPDATE_CYCLES_MAX, 32'd0, "UPDATE_CYCLES_MAX after reset");
    core_expect(ADDR_PUBLISH_COUNT, 32'd0, "PUBLISH_COUNT after reset");

    // word 2 before any word 0 since the reset takes a snapshot; the records are unknown yet
    core_read(IDLE_GAP, state_address(5, 2), 1'b1, 0, "STATE word 2 before any word 0", data, waits);

    // configuration, then the restart
    for (int index = 0; index < 6; index++) begin
      own_transfer(1'b1, ADDR_CHIRP_LEN + 16'(4 * index), config_words[index], 0, data);
    end
    transfer(IDLE_GAP, 1'b1, ADDR_CTRL, 32'h2, data, error, waits);
    check(!error, "RESTART write ended with ERROR");
    core_expect(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after the restart");
    core_read(IDLE_GAP, ADDR_STATUS, 1'b0, 0, "STATUS during the clear", data, waits);
    check(data[0] && (data[1] || data[2]), $sformatf("STATUS during the clear reads %h", data));

    // A snapshot asked for during the clear waits for its end and returns the restart values.
    core_read(IDLE_GAP, state_address(PAIRS - 1, 0), 1'b1, bus_timeout, "STATE word 0 during the clear", data,
              waits);
    check(waits > snapshot_waits_max, $sformatf("STATE read during the clear took only %0d wait states", waits));
    $display("state read during the clear: %0d wait states", waits);
    core_read(IDLE_GAP, ADDR_STATUS, 1'b0, 0, "STATUS after the clear", second, waits);
    check(second[2:0] == 3'b000, $sformatf("STATUS after the state read behind the clear reads %h", second));
    for (int word = 1; word < 5; word++) begin
      logic [31:0] rest;
      core_read(IDLE_GAP, state_address(PAIRS - 1, word), 1'b0, 0, "STATE words behind the clear", rest, waits);
      record[32 * word +: 32] = rest;
    end
    record[31:0] = data;
    check(record === expected_records[(PAIRS - 1) * RECORD_STATES],
          $sformatf("pair %0d read behind the clear is %h", PAIRS - 1, record));

    // restart values: g = s = 0, p11 = p22 = RLS_P0, p12 = 0 in the interface and in the model
    check(expected_records[0] === {32'd0, config_words[4][15:0], config_words[4][15:0], 96'd0},
          "the model's restart record differs from the interface's");
    check_all_records(0, "record after the restart");

    // reads back to back and after short gaps, on an idle core
    for (int round = 0; round < 6; round++) begin
      read_behind(ADDR_STATUS, 1'b0, ADDR_FRAME_COUNT, 1'b0, "STATUS then FRAME_COUNT back to back", data, second);
      check(second === 32'd0, $sformatf("FRAME_COUNT behind STATUS reads %h", second));
      read_behind(state_address(round, 0), 1'b1, state_address(round, 1), 1'b0, "STATE words 0 and 1 back to back",
                  data, second);
      check({second, data} === expected_records[round * RECORD_STATES][63:0],
            $sformatf("pair %0d words 0 and 1 back to back read %h %h", round, data, second));
      read_behind(ADDR_PUBLISH_COUNT, 1'b0, state_address(round + 7, 0), 1'b1,
                  "PUBLISH_COUNT then STATE word 0 back to back", data, second);
      core_read(IDLE_GAP, state_address(round + 40, 3), 1'b1, 0, "STATE word 3 of another pair", data, waits);
      check(data === expected_records[(round + 40) * RECORD_STATES][127:96],
            $sformatf("pair %0d word 3 read alone is %h", round + 40, data));
      for (int gap = 0; gap < IDLE_GAP; gap++) begin
        read_after_gap(gap, ADDR_STATUS, 1'b0, ADDR_ABORT_COUNT, 1'b0, "STATUS then ABORT_COUNT");
        read_after_gap(gap, ADDR_OVERRUN_COUNT, 1'b0, state_address(round + 20, 0), 1'b1,
                       "OVERRUN_COUNT then STATE word 0");
      end
    end

    // frames of the pool, with reads during capture and processing
    transfer(IDLE_GAP, 1'b1, ADDR_CTRL, 32'h1, data, error, waits);
    check(!error && waits == 1, $sformatf("ENABLE write: %0d wait states and error %0d, the interface gives 1", waits,
                                          error));
    process_frame(0);
    check_all_records(2, "record after frame 0");
    process_frame(1);
    for (int pair = 0; pair < PAIRS; pair += 5) begin
      read_record(pair, 0, "record after frame 1", record, waits);
      check(record === expected_records[pair * RECORD_STATES + 4],
            $sformatf("record after frame 1: pair %0d reads %h, the model gives %h", pair, record,
                      expected_records[pair * RECORD_STATES + 4]));
    end
    core_expect(ADDR_PUBLISH_COUNT, 32'(FRAMES * PAIRS), "PUBLISH_COUNT at the end");
    check(words == FRAMES * PAIRS, $sformatf("%0d gd words, expected %0d", words, FRAMES * PAIRS));
    check(processing_mid > 0, "no state read met a frame in processing");

    $display("core reads, %s, cal_clk period %0d ps: %0d to %0d wait states expected for STATUS, counters and held words, seen %0d to %0d in %0d reads",
             rate, period_cal_ps, core_waits_min, core_waits_max, core_seen_min, core_seen_max, core_reads);
    $display("snapshot reads, %s: %0d to %0d wait states expected with the state port free, seen %0d to %0d in %0d reads",
             rate, snapshot_waits_min, snapshot_waits_max, snapshot_seen_min, snapshot_seen_max, snapshot_reads);
    $display("reads back to back: %0d, second read at most %0d wait states; during processing: %0d records, word 0 at most %0d wait states (figure + %0d allowed), %0d with a bank full, %0d between a pair's two updates",
             behind_reads, behind_seen_max, processing_reads, processing_seen_max, engine_extra, processing_mid,
             processing_between);
    $display("gd words %0d, LANES %0d", words, lanes);
    if (errors == 0 && checks > 0 && core_reads > 0 && snapshot_reads > 0) begin
      $display("PASS %0d checks", checks);
    end else begin
      $display("FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("ERROR watchdog at %0d ps", $time);
    $finish;
  end

endmodule
