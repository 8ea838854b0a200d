// Resets that fall close to a clock edge, on the final netlist with the layout's delays
`timescale 1ps/1ps

// The netlist keeps the RTL's register names, escaped; +define+RTL_NAMES runs the bench on the RTL.
`ifdef RTL_NAMES
  `define RD_REQ dut.u_ahb.rd_req
  `define CLEARING dut.u_state.clearing
  `define MACRO0 dut.u_state.gen_macro[0].u_sram.u_macro
  `define MACRO1 dut.u_state.gen_macro[1].u_sram.u_macro
  `define MACRO2 dut.u_state.gen_macro[2].u_sram.u_macro
  `define MACRO3 dut.u_state.gen_macro[3].u_sram.u_macro
  `define MACRO4 dut.u_state.gen_macro[4].u_sram.u_macro
`else
  `define RD_REQ dut.\u_ahb.rd_req
  `define CLEARING dut.\u_state.clearing
  `define MACRO0 dut.\u_state.gen_macro[0].u_sram.u_macro
  `define MACRO1 dut.\u_state.gen_macro[1].u_sram.u_macro
  `define MACRO2 dut.\u_state.gen_macro[2].u_sram.u_macro
  `define MACRO3 dut.\u_state.gen_macro[3].u_sram.u_macro
  `define MACRO4 dut.\u_state.gen_macro[4].u_sram.u_macro
`endif

module reset_race_tb;

  localparam int PAIRS = 192;
  localparam logic [15:0] ADDR_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_RLS_P0 = 16'h0020;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0028;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Sumbawa-CAL interface: bus time-out in func_a, minimum reset lengths, core access after a
  // core reset
  localparam int BUS_TIMEOUT = 160;
  localparam longint CAL_RESET_PS = 240000;
  localparam longint CORE_ACCESS_PS = 90000;

  // func_a at 90 MHz
  localparam longint PERIOD_SA_PS = 11111;
  localparam longint PERIOD_SB_PS = 20000;
  localparam longint PERIOD_H_PS = 20000;

  // +case=bus, config or core; offsets of the reset's fall from the clock edge at the pin that ends
  // the cycle under test (clk_sa, or hclk for config), +from_ps to +to_ps in steps of +step_ps
  string  test_case = "bus";
  longint from_ps = -3000;
  longint to_ps = 4000;
  longint step_ps = 100;
  int     seed = 1;

  // Clocks
  logic   clk_sa = 1'b0;
  logic   clk_sb = 1'b0;
  logic   hclk = 1'b0;
  longint sa_edge;

  initial begin
    #3100;
    forever begin
      clk_sa = 1'b1;
      sa_edge = $time;
      #((PERIOD_SA_PS + 1) / 2);
      clk_sa = 1'b0;
      #(PERIOD_SA_PS / 2);
    end
  end

  initial begin
    #7300;
    forever begin
      clk_sb = 1'b1;
      #(PERIOD_SB_PS / 2);
      clk_sb = 1'b0;
      #(PERIOD_SB_PS / 2);
    end
  end

  initial begin
    #1700;
    forever begin
      hclk = 1'b1;
      #(PERIOD_H_PS / 2);
      hclk = 1'b0;
      #(PERIOD_H_PS / 2);
    end
  end

  // Design
  logic         cal_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = HTRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [143:0] rc_out;
  logic [9:0]   scan_out;
  logic         dec_clk;
  logic         gd_clk;
  logic         gd_valid;
  logic [63:0]  gd_data;

  sumbawa_cal dut (
    .clk_sa      (clk_sa),
    .clk_sb      (clk_sb),
    .hclk        (hclk),
    .rc_clk      (1'b0),
    .scan_clk    (1'b0),
    .cal_rst_n   (cal_rst_n),
    .hresetn     (hresetn),
    .cal_clk_sel (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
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

  // Bus master: drives 1 ns after the hclk edge and samples at the falling edge. A transfer whose
  // bus reset begins is abandoned at the next edge.
  task automatic transfer(logic write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] data,
                          output bit error, output bit abandoned, output int waits);
    logic ready;
    logic response;
    abandoned = 0;
    error = 0;
    waits = 0;
    data = 'x;
    @(posedge hclk);
    #1000;
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #1000;
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = wdata;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      data = hrdata;
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        abandoned = 1;
        break;
      end
      if (ready === 1'b1) begin
        error = (response !== 1'b0);
        break;
      end
      if (ready !== 1'b0) begin
        error = 1;
        break;
      end
      waits++;
      if (waits > BUS_TIMEOUT) begin
        error = 1;
        break;
      end
    end
  endtask

  // Both resets at their minimum lengths or longer, the bus reset released 1 ns after an hclk
  // edge, then the wait until the slave takes core accesses
  task automatic both_resets();
    cal_rst_n = 1'b0;
    hresetn = 1'b0;
    #(CAL_RESET_PS + 20000);
    @(posedge hclk);
    #1000;
    hresetn = 1'b1;
    #20000;
    cal_rst_n = 1'b1;
    #(CORE_ACCESS_PS + 40000);
  endtask

  // Fall at the clk_sa edge that ends the cycle in progress, plus the offset
  task automatic wait_offset(longint offset);
    longint moment;
    moment = sa_edge + PERIOD_SA_PS + offset;
    if (moment < $time)
      $display("ERROR bench: offset %0d ps lies in the past", offset);
    else
      #(moment - $time);
  endtask

  // Bus reset against a read that the slave passes to the core. The read is abandoned, and the
  // next core reads must end within the bus time-out.
  task automatic bus_trial(longint offset, output bit passed, output string detail);
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    int          waits;
    both_resets();
    fork
      transfer(1'b0, ADDR_STATUS, '0, data, error, abandoned, waits);
      begin
        @(posedge `RD_REQ);
        wait_offset(offset);
        hresetn = 1'b0;
        #20000;
        @(posedge hclk);
        #1000;
        hresetn = 1'b1;
      end
    join
    passed = 1;
    detail = abandoned ? "read abandoned" : $sformatf("read ended before the reset, error %0d", error);
    transfer(1'b0, ADDR_STATUS, '0, data, error, abandoned, waits);
    if (error || abandoned) begin
      passed = 0;
      detail = $sformatf("%s; STATUS read after the bus reset: error %0d after %0d wait states", detail, error, waits);
      return;
    end
    transfer(1'b0, ADDR_FRAME_COUNT, '0, data, error, abandoned, waits);
    if (error || abandoned || data !== 32'd0) begin
      passed = 0;
      detail = $sformatf("%s; FRAME_COUNT read after the bus reset: error %0d, data %h", detail, error, data);
      return;
    end
    detail = $sformatf("%s; next reads ended with OKAY", detail);
  endtask

  // Bus reset against the hclk edge that ends a configuration write. CHIRP_LEN must keep its old
  // value or take the whole new one.
  localparam logic [15:0] ADDR_CHIRP_LEN = 16'h0010;
  localparam logic [31:0] CHIRP_OLD = 32'h155;
  localparam logic [31:0] CHIRP_NEW = 32'h2AA;

  task automatic config_trial(longint offset, output bit passed, output string detail);
    logic [31:0] data;
    bit          error;
    bit          abandoned;
    int          waits;
    longint      moment;
    both_resets();
    transfer(1'b1, ADDR_CHIRP_LEN, CHIRP_OLD, data, error, abandoned, waits);
    fork
      transfer(1'b1, ADDR_CHIRP_LEN, CHIRP_NEW, data, error, abandoned, waits);
      begin
        // the transfer presents its address after the next edge, and its data phase ends two
        // edges later
        @(posedge hclk);
        @(posedge hclk);
        moment = $time + PERIOD_H_PS + offset;
        #(moment - $time);
        hresetn = 1'b0;
        #20000;
        @(posedge hclk);
        #1000;
        hresetn = 1'b1;
      end
    join
    transfer(1'b0, ADDR_CHIRP_LEN, '0, data, error, abandoned, waits);
    passed = !error && !abandoned && (data === CHIRP_OLD || data === CHIRP_NEW);
    detail = $sformatf("write %s; CHIRP_LEN reads %h after the bus reset, error %0d",
                       data === CHIRP_NEW ? "taken" : data === CHIRP_OLD ? "not taken" : "torn", data, error);
  endtask

  // Records, read and written through the macros' own arrays
  logic [159:0] kept [PAIRS];

  function automatic logic [159:0] record(int pair);
    return {`MACRO4.mem[pair], `MACRO3.mem[pair], `MACRO2.mem[pair], `MACRO1.mem[pair], `MACRO0.mem[pair]};
  endfunction

  task automatic fill_records();
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [159:0] value;
      for (int word = 0; word < 5; word++)
        value[32 * word +: 32] = $urandom();
      `MACRO0.mem[pair] = value[31:0];
      `MACRO1.mem[pair] = value[63:32];
      `MACRO2.mem[pair] = value[95:64];
      `MACRO3.mem[pair] = value[127:96];
      `MACRO4.mem[pair] = value[159:128];
      kept[pair] = value;
    end
  endtask

  // The five macros take one port, so at every edge they must agree on select, write and address.
  bit     watching;
  int     splits;
  string  split_seen;

  always @(posedge clk_sa) begin
    #(PERIOD_SA_PS / 2);
    if (watching) begin
      logic [4:0] selects;
      logic [4:0] writes;
      selects = {`MACRO4.csb0_reg, `MACRO3.csb0_reg, `MACRO2.csb0_reg, `MACRO1.csb0_reg, `MACRO0.csb0_reg};
      writes = {`MACRO4.web0_reg, `MACRO3.web0_reg, `MACRO2.web0_reg, `MACRO1.web0_reg, `MACRO0.web0_reg};
      if ((selects != 5'b00000 && selects != 5'b11111) ||
          (selects == 5'b00000 && ((writes != 5'b00000 && writes != 5'b11111) ||
                                   `MACRO1.addr0_reg != `MACRO0.addr0_reg || `MACRO2.addr0_reg != `MACRO0.addr0_reg ||
                                   `MACRO3.addr0_reg != `MACRO0.addr0_reg || `MACRO4.addr0_reg != `MACRO0.addr0_reg))) begin
        splits++;
        if (split_seen == "")
          split_seen = $sformatf("at %0d ps selects %b writes %b addresses %0d %0d %0d %0d %0d", $time, selects, writes,
                                 `MACRO0.addr0_reg, `MACRO1.addr0_reg, `MACRO2.addr0_reg, `MACRO3.addr0_reg,
                                 `MACRO4.addr0_reg);
      end
    end
  end

  // Core reset against the state writes of a restart clear. Each record must keep its value or
  // hold the whole restart record.
  task automatic core_trial(int trial, longint offset, output bit passed, output string detail);
    logic [31:0]  data;
    logic [15:0]  p0;
    logic [159:0] cleared;
    bit           error;
    bit           abandoned;
    int           waits;
    int           torn;
    int           taken;
    int           first_torn;

    both_resets();
    fill_records();
    p0 = 16'h1000 + 16'(trial);
    cleared = {32'd0, p0, p0, 96'd0};
    transfer(1'b1, ADDR_RLS_P0, 32'(p0), data, error, abandoned, waits);
    transfer(1'b1, ADDR_CTRL, 32'h2, data, error, abandoned, waits);
    if (error || abandoned) begin
      passed = 0;
      detail = "RESTART write ended with ERROR";
      return;
    end
    if (`CLEARING !== 1'b1)
      @(posedge `CLEARING);
    repeat (8 + trial % 64) @(posedge clk_sa);
    splits = 0;
    split_seen = "";
    watching = 1;
    wait_offset(offset);
    cal_rst_n = 1'b0;
    #CAL_RESET_PS;
    cal_rst_n = 1'b1;
    #(CORE_ACCESS_PS + 40000);
    watching = 0;

    torn = 0;
    taken = 0;
    first_torn = -1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [159:0] value;
      value = record(pair);
      if (value === cleared)
        taken++;
      else if (value !== kept[pair]) begin
        torn++;
        if (first_torn < 0)
          first_torn = pair;
      end
    end
    passed = (torn == 0 && splits == 0);
    detail = $sformatf("%0d records cleared before the reset, %0d torn, %0d edges with the macros split", taken, torn,
                       splits);
    if (first_torn >= 0)
      detail = $sformatf("%s; pair %0d is %h, was %h", detail, first_torn, record(first_torn), kept[first_torn]);
    if (split_seen != "")
      detail = $sformatf("%s; first split %s", detail, split_seen);
  endtask

  initial begin
    int trials;
    int failed;
    bit passed;
    string detail;

    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("from_ps=%d", from_ps));
    void'($value$plusargs("to_ps=%d", to_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_case != "bus" && test_case != "config" && test_case != "core") begin
      $display("ERROR bench: +case=%s, expected bus, config or core", test_case);
      $finish;
    end
    $display("case: %s, clk_sa %0d ps, hclk %0d ps, offsets %0d to %0d ps in steps of %0d ps", test_case,
             PERIOD_SA_PS, PERIOD_H_PS, from_ps, to_ps, step_ps);

    trials = 0;
    failed = 0;
    fork
      begin
        #(longint'((to_ps - from_ps) / step_ps + 1) * 4000000);
        $display("ERROR bench: the trials did not end");
        $display("RESET RACE FAIL: %s, stopped in trial %0d", test_case, trials);
        $finish;
      end
    join_none
    for (longint offset = from_ps; offset <= to_ps; offset += step_ps) begin
      if (test_case == "bus")
        bus_trial(offset, passed, detail);
      else if (test_case == "config")
        config_trial(offset, passed, detail);
      else
        core_trial(trials, offset, passed, detail);
      $display("trial %0d offset %0d ps: %s, %s", trials, offset, passed ? "PASS" : "FAIL", detail);
      trials++;
      failed += !passed;
    end
    if (failed == 0 && trials > 0)
      $display("RESET RACE PASS: %s, %0d trials", test_case, trials);
    else
      $display("RESET RACE FAIL: %s, %0d of %0d trials", test_case, failed, trials);
    $finish;
  end

endmodule
