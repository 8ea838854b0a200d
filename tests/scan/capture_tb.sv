// Scan load, one capture edge and unload of every chain, against an expected unload
`timescale 1ps/1ps

module capture_tb;

  localparam int CHAINS = 10;
  localparam int MAX_LENGTH = 4096;

  // Periods in ps
  localparam longint PERIOD_SCAN = 40000;
  localparam longint PERIOD_SA   = 13333;
  localparam longint PERIOD_SB   = 20000;
  localparam longint PERIOD_H    = 20000;
  localparam longint PERIOD_RC   = 10000;

  // Entry in ps: the last functional clock starts at CLOCKS_RUNNING, cal_rst_n is held low for its
  // minimum length from there, and scan_mode rises SCAN_MODE_WAIT after the release.
  localparam longint CLOCKS_RUNNING = 7303;
  localparam longint RESET_LENGTH   = 240000;
  localparam longint SCAN_MODE_WAIT = 160000;

  `include "tester_inputs.svh"
  `include "scan_enables.svh"

  logic [31:0] chain_words [0:CHAINS];
  int          lengths [CHAINS];
  int          longest;

  logic load_bits [CHAINS * MAX_LENGTH];
  logic expected_bits [CHAINS * MAX_LENGTH];

  logic clk_sa = 1'b0;
  logic clk_sb = 1'b0;
  logic hclk = 1'b0;
  logic rc_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic cal_rst_n = 1'b0;

  // Run settings
  longint change_time;
  string  sources;

  // Functional clocks
  // clk_sa and clk_sb stop at a falling edge once they have had one whole low phase with scan_mode
  // high, when the run stops them. A source stopped high would keep its gate open and cal_clk high.
  // hclk and rc_clk stop low before scan_mode rises, so that their clock_mux2 cells switch between
  // two low inputs.
  logic   stop_sources = 1'b0;
  logic   stop_bus_clocks = 1'b0;
  int     sa_scan_lows;
  int     sb_scan_lows;
  longint sa_stopped = -1;
  longint sb_stopped = -1;
  longint hclk_stopped = -1;
  longint rc_clk_stopped = -1;

  initial begin : source_a
    logic low_in_scan;
    #2111;
    forever begin
      clk_sa = 1'b1;
      #((PERIOD_SA + 1) / 2);
      clk_sa = 1'b0;
      if (stop_sources && sa_scan_lows > 0)
        break;
      low_in_scan = scan_mode;
      #(PERIOD_SA / 2);
      if (low_in_scan && scan_mode)
        sa_scan_lows++;
    end
    sa_stopped = longint'($time);
  end

  initial begin : source_b
    logic low_in_scan;
    #2500;
    forever begin
      clk_sb = 1'b1;
      #(PERIOD_SB / 2);
      clk_sb = 1'b0;
      if (stop_sources && sb_scan_lows > 0)
        break;
      low_in_scan = scan_mode;
      #(PERIOD_SB / 2);
      if (low_in_scan && scan_mode)
        sb_scan_lows++;
    end
    sb_stopped = longint'($time);
  end

  initial begin
    #CLOCKS_RUNNING;
    forever begin
      hclk = 1'b1;
      #(PERIOD_H / 2);
      hclk = 1'b0;
      if (stop_bus_clocks)
        break;
      #(PERIOD_H / 2);
    end
    hclk_stopped = longint'($time);
  end

  initial begin
    #1234;
    forever begin
      rc_clk = 1'b1;
      #(PERIOD_RC / 2);
      rc_clk = 1'b0;
      if (stop_bus_clocks)
        break;
      #(PERIOD_RC / 2);
    end
    rc_clk_stopped = longint'($time);
  end

  // Functional inputs
  // They hold the complement of the pattern until the last load edge and again after the capture
  // edge, so that every one of them changes in the input window on both sides of the capture.
  logic inverted = 1'b1;

  wire [143:0] rc_in     = TESTER_RC_IN ^ {144{inverted}};
  wire         dec_valid = TESTER_DEC_VALID ^ inverted;
  wire         dec_sof   = TESTER_DEC_SOF ^ inverted;
  wire [11:0]  dec_i     = TESTER_DEC_I ^ {12{inverted}};
  wire [11:0]  dec_q     = TESTER_DEC_Q ^ {12{inverted}};
  wire         gd_ready  = TESTER_GD_READY ^ inverted;
  wire         hsel      = TESTER_HSEL ^ inverted;
  wire [15:0]  haddr     = TESTER_HADDR ^ {16{inverted}};
  wire [1:0]   htrans    = TESTER_HTRANS ^ {2{inverted}};
  wire         hwrite    = TESTER_HWRITE ^ inverted;
  wire [2:0]   hsize     = TESTER_HSIZE ^ {3{inverted}};
  wire [2:0]   hburst    = TESTER_HBURST ^ {3{inverted}};
  wire [3:0]   hprot     = TESTER_HPROT ^ {4{inverted}};
  wire [31:0]  hwdata    = TESTER_HWDATA ^ {32{inverted}};
  wire         hready    = TESTER_HREADY ^ inverted;

  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;
  logic [143:0] rc_out;
  logic         dec_clk;
  logic         gd_clk;
  logic         gd_valid;
  logic [63:0]  gd_data;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  sumbawa_cal dut (
    .clk_sa      (clk_sa),
    .clk_sb      (clk_sb),
    .hclk        (hclk),
    .rc_clk      (rc_clk),
    .scan_clk    (scan_clk),
    .cal_rst_n   (cal_rst_n),
    .hresetn     (TESTER_HRESETN),
    .cal_clk_sel (TESTER_CAL_CLK_SEL),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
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
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp)
  );

  // Enables seen at each scan_clk edge
  // Every edge but the capture must find scan_en high at the port and SCE high at every scan
  // flop, and the capture edge must find both low.
  logic capturing = 1'b0;
  logic running = 1'b0;
  int   shift_edges;
  int   capture_edges;
  int   enable_faults;

  function automatic int nets_not_at(logic level);
    int count;
    count = 0;
    for (int net = 0; net < ENABLE_NETS; net++)
      if (scan_enables[net] !== level)
        count++;
    return count;
  endfunction

  always @(posedge scan_clk) begin
    if (running) begin
      if (capturing) begin
        capture_edges++;
        if (scan_en !== 1'b0 || scan_enables !== '0) begin
          if (enable_faults < 5)
            $display("CAPTURE FAIL scan_en %b and %0d of %0d SCE nets not low at the capture edge", scan_en,
                     nets_not_at(1'b0), ENABLE_NETS);
          enable_faults++;
        end
      end else begin
        shift_edges++;
        if (scan_en !== 1'b1 || scan_mode !== 1'b1 || scan_enables !== '1) begin
          if (enable_faults < 5)
            $display("CAPTURE FAIL scan_en %b, scan_mode %b and %0d of %0d SCE nets not high at shift edge %0d",
                     scan_en, scan_mode, nets_not_at(1'b1), ENABLE_NETS, shift_edges);
          enable_faults++;
        end
      end
    end
  end

  // Delay from each rising scan_clk edge to the changes of scan_out that follow it, which shows
  // whether the run took the layout's delays. A change in the second half of the period falls
  // inside the strobe window.
  longint last_rise;
  longint output_delay_min = -1;
  longint output_delay_max = -1;
  int     late_outputs;

  always @(posedge scan_clk)
    last_rise = longint'($time);

  always @(scan_out) begin
    longint delay;
    delay = longint'($time) - last_rise;
    if (running && delay > 0) begin
      if (output_delay_min < 0 || delay < output_delay_min)
        output_delay_min = delay;
      if (delay > output_delay_max)
        output_delay_max = delay;
      if (delay >= PERIOD_SCAN / 2)
        late_outputs++;
    end
  end

  // One scan_clk period up to its falling edge, with a rising edge first when pulse is 1. The
  // tester's next values are applied change_time after the rising edge.
  logic [9:0] next_scan_in;
  logic       next_scan_en;
  logic       next_inverted;

  task automatic scan_cycle(input bit pulse);
    if (pulse)
      scan_clk = 1'b1;
    #(change_time);
    scan_in = next_scan_in;
    scan_en = next_scan_en;
    inverted = next_inverted;
    #(PERIOD_SCAN / 2 - change_time);
    scan_clk = 1'b0;
  endtask

  int errors [CHAINS];
  int compared [CHAINS];
  int masked [CHAINS];
  int unknown_load;

  // Unload strobe before edge j: the last flop of a chain of length L holds the bit captured at
  // position L - 1 - j.
  task automatic strobe(input int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      logic expected;
      position = lengths[chain] - 1 - edge_index;
      if (position < 0)
        continue;
      expected = expected_bits[chain * MAX_LENGTH + position];
      if (expected === 1'bx) begin
        masked[chain]++;
      end else begin
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5)
            $display("MISMATCH chain %0d position %0d: unload %b, expected %b", chain, position,
                     scan_out[chain], expected);
          errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    string  path;
    longint released;
    longint scan_mode_rise;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("CAPTURE FAIL no +chains=FILE given");
      $finish;
    end
    $readmemh(path, chain_words);
    if (chain_words[0] != CHAINS) begin
      $display("CAPTURE FAIL %0d chains in %s, the bench drives %0d", chain_words[0], path, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = int'(chain_words[chain + 1]);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("CAPTURE FAIL chain lengths out of range (longest %0d)", longest);
      $finish;
    end
    if (!$value$plusargs("load=%s", path)) begin
      $display("CAPTURE FAIL no +load=FILE given");
      $finish;
    end
    $readmemb(path, load_bits);
    if (!$value$plusargs("expected=%s", path)) begin
      $display("CAPTURE FAIL no +expected=FILE given");
      $finish;
    end
    $readmemb(path, expected_bits);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < lengths[chain]; position++)
        if ($isunknown(load_bits[chain * MAX_LENGTH + position]))
          unknown_load++;
    if (unknown_load != 0) begin
      $display("CAPTURE FAIL %0d load bits unknown in the load file", unknown_load);
      $finish;
    end
    if (!$value$plusargs("change_ps=%d", change_time) || change_time < 0 || change_time > PERIOD_SCAN / 2) begin
      $display("CAPTURE FAIL no +change_ps=N given from 0 to %0d", PERIOD_SCAN / 2);
      $finish;
    end
    if (!$value$plusargs("sources=%s", sources) || !(sources == "stopped" || sources == "running")) begin
      $display("CAPTURE FAIL no +sources=stopped or +sources=running given");
      $finish;
    end

    // Functional reset with every clock running and cal_clk_sel at 0, which leaves the clock mux
    // on clk_sa with its request low
    #(CLOCKS_RUNNING + RESET_LENGTH);
    cal_rst_n = TESTER_CAL_RST_N;
    released = longint'($time);
    $display("entry: cal_rst_n low from 0 ps, released at %0d ps, %0d ps after clk_sa, clk_sb, hclk and rc_clk all ran; cal_clk_sel %b, hresetn %b, scan_mode and scan_en 0",
             released, released - CLOCKS_RUNNING, TESTER_CAL_CLK_SEL, TESTER_HRESETN);

    // Scan mode
    #(SCAN_MODE_WAIT / 2);
    stop_bus_clocks = 1'b1;
    wait (hclk_stopped >= 0 && rc_clk_stopped >= 0);
    #(released + SCAN_MODE_WAIT - longint'($time));
    scan_mode = 1'b1;
    scan_mode_rise = longint'($time);
    $display("entry: hclk and rc_clk stopped low at %0d and %0d ps; scan_mode raised at %0d ps, %0d ps after the release",
             hclk_stopped, rc_clk_stopped, scan_mode_rise, scan_mode_rise - released);
    if (sources == "stopped") begin
      stop_sources = 1'b1;
      wait (sa_stopped >= 0 && sb_stopped >= 0);
    end else begin
      wait (sa_scan_lows > 0 && sb_scan_lows > 0);
    end
    #(PERIOD_SCAN / 2);
    scan_en = 1'b1;
    if (sources == "stopped")
      $display("clocks: clk_sa and clk_sb stopped low at %0d and %0d ps, after %0d and %0d low phases with scan_mode high; scan_en raised at %0d ps",
               sa_stopped, sb_stopped, sa_scan_lows, sb_scan_lows, $time);
    else
      $display("clocks: clk_sa and clk_sb running through load, capture and unload, %0d and %0d low phases with scan_mode high before scan_en rose at %0d ps",
               sa_scan_lows, sb_scan_lows, $time);
    $display("timing: scan_in, scan_en and the functional inputs change %0d ps after the rising scan_clk edge at the pin; scan_out strobed at the falling edge, %0d ps before the next rising edge, and must not change between the two",
             change_time, PERIOD_SCAN / 2);
    #(PERIOD_SCAN / 2);

    // Load: the bit for position k of a chain of length L enters at edge longest - 1 - k. The
    // first period has no edge and sets scan_in for edge 0.
    $display("window: load from %0d ps", $time);
    last_rise = longint'($time);
    running = 1'b1;
    next_scan_en = 1'b1;
    next_inverted = 1'b1;
    for (int edge_index = -1; edge_index < longest - 1; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = longest - 2 - edge_index;
        next_scan_in[chain] = position < lengths[chain] ? load_bits[chain * MAX_LENGTH + position] : 1'b0;
      end
      scan_cycle(edge_index >= 0);
      #(PERIOD_SCAN / 2);
    end

    // The last load edge, after which scan_en falls and the inputs take the pattern's values
    next_scan_in = '0;
    next_scan_en = 1'b0;
    next_inverted = 1'b0;
    scan_cycle(1'b1);
    #(PERIOD_SCAN / 2);

    // Capture, after which scan_en rises and the inputs return to their complements
    next_scan_en = 1'b1;
    next_inverted = 1'b1;
    capturing = 1'b1;
    scan_cycle(1'b1);
    capturing = 1'b0;

    // Unload, strobed at each falling edge
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      strobe(edge_index);
      #(PERIOD_SCAN / 2);
      if (edge_index == longest - 1)
        break;
      scan_cycle(1'b1);
    end
    running = 1'b0;
    $display("window: unload to %0d ps", $time);
    if (output_delay_max < 0)
      $display("scan_out follows the rising scan_clk edge at once");
    else
      $display("scan_out follows the rising scan_clk edge by %0d to %0d ps", output_delay_min, output_delay_max);

    begin
      int failed;
      int total_compared;
      int total_masked;
      failed = 0;
      total_compared = 0;
      total_masked = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %0d bits compared, %0d masked, %0d wrong", chain, lengths[chain],
                 compared[chain], masked[chain], errors[chain]);
        if (errors[chain] != 0 || compared[chain] + masked[chain] != lengths[chain] || compared[chain] == 0)
          failed++;
        total_compared += compared[chain];
        total_masked += masked[chain];
      end
      $display("edges: %0d load, %0d capture, %0d unload, enable faults %0d", longest, capture_edges,
               shift_edges - longest, enable_faults);
      if (capture_edges != 1 || shift_edges != 2 * longest - 1)
        $display("CAPTURE FAIL %0d capture edges and %0d shift edges, %0d and %0d wanted", capture_edges,
                 shift_edges, 1, 2 * longest - 1);
      if (enable_faults != 0)
        $display("CAPTURE FAIL scan enable wrong at %0d edges", enable_faults);
      if (late_outputs != 0)
        $display("CAPTURE FAIL scan_out changed %0d times inside the strobe window", late_outputs);
      if (failed != 0)
        $display("CAPTURE FAIL %0d of %0d chains", failed, CHAINS);
      if (failed == 0 && enable_faults == 0 && late_outputs == 0 && capture_edges == 1
          && shift_edges == 2 * longest - 1)
        $display("CAPTURE PASS %0d chains, %0d bits compared, %0d masked", CHAINS, total_compared,
                 total_masked);
    end
    $finish;
  end

endmodule
