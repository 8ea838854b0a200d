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
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic cal_rst_n = 1'b0;

  // The functional clocks keep running at unrelated phases. Scan mode closes their way to every
  // scan flop, so the capture must not depend on them.
  initial begin
    #2111;
    forever begin
      clk_sa = ~clk_sa;
      #(clk_sa ? (PERIOD_SA + 1) / 2 : PERIOD_SA / 2);
    end
  end

  initial begin
    #7303;
    forever #(PERIOD_SB / 2) clk_sb = ~clk_sb;
  end

  initial begin
    #3170;
    forever #(PERIOD_H / 2) hclk = ~hclk;
  end

  initial begin
    #1234;
    forever #(PERIOD_RC / 2) rc_clk = ~rc_clk;
  end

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
    .rc_in       (TESTER_RC_IN),
    .rc_out      (rc_out),
    .dec_clk     (dec_clk),
    .dec_valid   (TESTER_DEC_VALID),
    .dec_sof     (TESTER_DEC_SOF),
    .dec_i       (TESTER_DEC_I),
    .dec_q       (TESTER_DEC_Q),
    .gd_clk      (gd_clk),
    .gd_valid    (gd_valid),
    .gd_data     (gd_data),
    .gd_ready    (TESTER_GD_READY),
    .hsel        (TESTER_HSEL),
    .haddr       (TESTER_HADDR),
    .htrans      (TESTER_HTRANS),
    .hwrite      (TESTER_HWRITE),
    .hsize       (TESTER_HSIZE),
    .hburst      (TESTER_HBURST),
    .hprot       (TESTER_HPROT),
    .hwdata      (TESTER_HWDATA),
    .hready      (TESTER_HREADY),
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
  // whether the run took the layout's delays
  longint last_rise;
  longint output_delay_min = -1;
  longint output_delay_max = -1;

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
    end
  end

  // Inputs change at the falling edge of scan_clk, within the half period that the scan ports
  // are budgeted, and scan_out is taken a quarter period before the rising edge.
  task automatic rising_and_falling_edge();
    scan_clk = 1'b1;
    #(PERIOD_SCAN / 2);
    scan_clk = 1'b0;
  endtask

  int errors [CHAINS];
  int compared [CHAINS];
  int masked [CHAINS];
  int unknown_load;

  initial begin
    string path;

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

    // Reset of the clock mux flops, which are on no chain, with the functional clocks running
    #200000;
    cal_rst_n = TESTER_CAL_RST_N;
    #200000;

    // Load: the bit for position k of a chain of length L enters at edge longest - 1 - k.
    $display("window: load from %0d ps", $time);
    running = 1'b1;
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = longest - 1 - edge_index;
        scan_in[chain] = position < lengths[chain] ? load_bits[chain * MAX_LENGTH + position] : 1'b0;
      end
      #(PERIOD_SCAN / 2);
      rising_and_falling_edge();
    end

    // Capture: one edge with scan_en low, dropped at the falling edge before it and raised at the
    // falling edge after it
    scan_in = '0;
    scan_en = 1'b0;
    #(PERIOD_SCAN / 2);
    capturing = 1'b1;
    rising_and_falling_edge();
    capturing = 1'b0;
    scan_en = 1'b1;

    // Unload: before edge j the last flop of a chain of length L holds the bit captured at
    // position L - 1 - j.
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      #(PERIOD_SCAN / 4);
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
      if (edge_index == longest - 1)
        break;
      #(PERIOD_SCAN / 4);
      rising_and_falling_edge();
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
      if (failed != 0)
        $display("CAPTURE FAIL %0d of %0d chains", failed, CHAINS);
      if (failed == 0 && enable_faults == 0 && capture_edges == 1 && shift_edges == 2 * longest - 1)
        $display("CAPTURE PASS %0d chains, %0d bits compared, %0d masked", CHAINS, total_compared,
                 total_masked);
    end
    $finish;
  end

endmodule
