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
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;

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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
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

  // Shift enable at every shift edge
  // The shift mode's hold exception on the scan flops' D pins is valid only if every rising
  // scan_clk edge of a shift finds scan_en and scan_mode high at the ports and SCE high at every
  // scan flop, so that each flop takes SCD. The bench has no capture cycle, so every edge it gives
  // is a shift edge, and all of them are checked.
  `include "scan_enables.svh"

  logic shifting = 1'b0;
  int   shift_edges;
  int   port_low_edges;
  int   pin_low_edges;
  int   first_port_low = -1;
  int   first_pin_low = -1;

  always @(posedge scan_clk) begin
    if (shifting) begin
      assert (scan_en === 1'b1 && scan_mode === 1'b1) else begin
        if (port_low_edges < 5)
          $error("SCAN FAIL scan_en %b, scan_mode %b at shift edge %0d", scan_en, scan_mode,
                 shift_edges);
        if (port_low_edges == 0)
          first_port_low = shift_edges;
        port_low_edges++;
      end
      assert (scan_enables === '1) else begin
        int low_nets;
        int first_net;
        low_nets = 0;
        first_net = 0;
        for (int net = ENABLE_NETS - 1; net >= 0; net--) begin
          if (scan_enables[net] !== 1'b1) begin
            low_nets++;
            first_net = net;
          end
        end
        if (pin_low_edges < 5)
          $error("SCAN FAIL SCE not high on %0d of %0d nets at shift edge %0d, %s at %b", low_nets,
                 ENABLE_NETS, shift_edges, enable_names[first_net], scan_enables[first_net]);
        if (pin_low_edges == 0)
          first_pin_low = shift_edges;
        pin_low_edges++;
      end
      shift_edges++;
    end
  end

  initial begin
    string path;
    string fault;
    int    longest;
    int    drop_edge;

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

    // Fault for the self-test: scan_en low for one edge in mid-shift
    drop_edge = -1;
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault != "scan_en") begin
        $display("SCAN FAIL unknown fault %s", fault);
        $finish;
      end
      drop_edge = cycles / 2;
    end

    // Shift: scan_in changes mid-cycle, scan_out is taken a quarter period before the rising edge.
    // Before edge j the last flop of a chain of length L holds the bit that entered at edge j - L.
    #100000;
    shifting = 1'b1;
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
      scan_en = edge_index != drop_edge;
      if (edge_index == cycles)
        break;
      #(PERIOD_SCAN / 4);
      scan_clk = 1'b1;
      #(PERIOD_SCAN / 2);
      scan_clk = 1'b0;
      #(PERIOD_SCAN / 4);
    end
    shifting = 1'b0;

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, lengths[chain],
                 checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] < EXTRA_CYCLES)
          failed++;
      end
      $display("shift edges: %0d of %0d checked, scan_en or scan_mode low at %0d, SCE low at %0d",
               shift_edges, cycles, port_low_edges, pin_low_edges);
      if (shift_edges != cycles)
        $display("SCAN FAIL scan enable checked at %0d of %0d shift edges", shift_edges, cycles);
      if (port_low_edges != 0)
        $display("SCAN FAIL scan_en or scan_mode low at %0d of %0d shift edges, first at edge %0d",
                 port_low_edges, cycles, first_port_low);
      if (pin_low_edges != 0)
        $display("SCAN FAIL SCE low at %0d of %0d shift edges, first at edge %0d", pin_low_edges, cycles,
                 first_pin_low);
      if (failed != 0)
        $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      if (failed == 0 && shift_edges == cycles && port_low_edges == 0 && pin_low_edges == 0)
        $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
