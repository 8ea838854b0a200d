// Scan shift through every chain of the placed netlist
`timescale 1ps/1ps

module scan_tb;

  localparam int CHAINS = 10;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_CYCLES = 256;

  // Periods in ps. The functional clocks run at unrelated phases and must not disturb the shift.
  localparam longint PERIOD_SCAN = 40000;
  localparam longint PERIOD_SA   = 13333;
  localparam longint PERIOD_SB   = 20000;
  localparam longint PERIOD_H    = 20000;
  localparam longint PERIOD_RC   = 10000;

  logic [31:0] chain_words [0:CHAINS];
  int          lengths [CHAINS];
  int          cycles;

  logic clk_sa = 1'b0;
  logic clk_sb = 1'b0;
  logic hclk = 1'b0;
  logic rc_clk = 1'b0;
  logic scan_clk = 1'b0;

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

  // Shift mode, with both resets held inactive by the tester
  sumbawa_cal dut (
    .clk_sa      (clk_sa),
    .clk_sb      (clk_sb),
    .hclk        (hclk),
    .rc_clk      (rc_clk),
    .scan_clk    (scan_clk),
    .cal_rst_n   (1'b1),
    .hresetn     (1'b1),
    .cal_clk_sel (1'b0),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rc_in       (144'd0),
    .rc_out      (rc_out),
    .dec_clk     (dec_clk),
    .dec_valid   (1'b0),
    .dec_sof     (1'b0),
    .dec_i       (12'd0),
    .dec_q       (12'd0),
    .gd_clk      (gd_clk),
    .gd_valid    (gd_valid),
    .gd_data     (gd_data),
    .gd_ready    (1'b1),
    .hsel        (1'b0),
    .haddr       (16'd0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hburst      (3'b000),
    .hprot       (4'b0011),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp)
  );

  // One pseudo-random bit stream per chain, bit k entering at rising edge k
  logic pattern [CHAINS][MAX_CYCLES];

  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    string path;
    int    longest;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=FILE given");
      $finish;
    end
    $readmemh(path, chain_words);
    if (chain_words[0] != CHAINS) begin
      $display("SCAN FAIL %0d chains in %s, the bench drives %0d", chain_words[0], path, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = int'(chain_words[chain + 1]);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    cycles = longest + EXTRA_CYCLES;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chain lengths out of range (longest %0d)", longest);
      $finish;
    end
    make_patterns();

    // Shift: scan_in changes mid-cycle, scan_out is taken a quarter period before the rising edge.
    // Before edge j the last flop of a chain of length L holds the bit that entered at edge j - L.
    #100000;
    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_index - lengths[chain];
        if (edge_index > 0 && source >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][source]) begin
            if (errors[chain] < 5)
              $display("MISMATCH chain %0d before edge %0d: scan_out %b, bit %0d was %b", chain,
                       edge_index, scan_out[chain], source, pattern[chain][source]);
            errors[chain]++;
          end
        end
        if (edge_index < cycles)
          scan_in[chain] = pattern[chain][edge_index];
      end
      if (edge_index == cycles)
        break;
      #(PERIOD_SCAN / 4);
      scan_clk = 1'b1;
      #(PERIOD_SCAN / 2);
      scan_clk = 1'b0;
      #(PERIOD_SCAN / 4);
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, lengths[chain],
                 checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] < EXTRA_CYCLES)
          failed++;
      end
      if (failed != 0)
        $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      else
        $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
