// Four-state reset check of the synthesized netlist: every register starts unknown
`timescale 1ps/1ps

module xcheck_tb;

  localparam longint PERIOD_SA = 13333;
  localparam longint PERIOD_SB = 20000;
  localparam longint PERIOD_H  = 20000;
  localparam longint PERIOD_RC = 10000;

  // First rising edges. The clocks that the resets need all run from the last of these three.
  localparam longint START_SA = 1111;
  localparam longint START_SB = 3217;
  localparam longint START_H  = 7409;
  localparam longint START_RC = 523;

  // Minimum length of cal_rst_n, counted from the moment the clocks run
  localparam longint CAL_RESET_PS = 240000;
  localparam longint SETTLE_PS = 100000;
  localparam longint CHECK_PS = 3000000;
  localparam longint SAMPLE_PS = 1000;

  logic clk_sa = 1'b0;
  logic clk_sb = 1'b0;
  logic hclk = 1'b0;
  logic rc_clk = 1'b0;

  initial begin
    #(START_SA);
    forever begin
      clk_sa = ~clk_sa;
      #(clk_sa ? (PERIOD_SA + 1) / 2 : PERIOD_SA / 2);
    end
  end

  initial begin
    #(START_SB);
    forever begin
      clk_sb = ~clk_sb;
      #(PERIOD_SB / 2);
    end
  end

  initial begin
    #(START_H);
    forever begin
      hclk = ~hclk;
      #(PERIOD_H / 2);
    end
  end

  initial begin
    #(START_RC);
    forever begin
      rc_clk = ~rc_clk;
      #(PERIOD_RC / 2);
    end
  end

  logic         cal_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [9:0]   scan_out;
  logic [143:0] rc_out;
  logic         dec_clk;
  logic         gd_clk;
  logic         gd_valid;
  logic [63:0]  gd_data;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  // Functional mode, idle bus and decimators, receiver ready
  sumbawa_cal dut (
    .clk_sa      (clk_sa),
    .clk_sb      (clk_sb),
    .hclk        (hclk),
    .rc_clk      (rc_clk),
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

  `include "registers.svh"

  localparam int OUTPUTS = 5 + 10;

  function automatic logic [OUTPUTS-1:0] controls();
    return {gd_valid, hreadyout, hresp, dec_clk, gd_clk, scan_out};
  endfunction

  function automatic string control_name(int index);
    if (index < 10)
      return $sformatf("scan_out[%0d]", index);
    case (index)
      10: return "gd_clk";
      11: return "dec_clk";
      12: return "hresp";
      13: return "hreadyout";
      default: return "gd_valid";
    endcase
  endfunction

  initial begin
    bit          seeded;
    logic [31:0] start;
    longint      bus_release;
    int          unknown_samples [OUTPUTS];
    longint      first_unknown [OUTPUTS];
    int          samples;
    int          failed;
    int          registers;
    logic [OUTPUTS-1:0] value;

    seeded = $value$plusargs("mux_start=%h", start);
    if (seeded)
      seed_clock_mux(1'b1, start);

    // hresetn over two hclk edges, released just after the second as the fabric does
    @(posedge hclk);
    @(posedge hclk);
    #1000;
    hresetn = 1'b1;
    bus_release = $time;

    if (seeded) begin
      #100000;
      seed_clock_mux(1'b0, start);
    end

    // cal_rst_n for its minimum length after all three clocks run
    #(START_H + CAL_RESET_PS - $time);
    cal_rst_n = 1'b1;
    $display("XCHECK resets hresetn released at %0d ps, cal_rst_n at %0d ps%s", bus_release, $time,
             seeded ? $sformatf(", clock mux registers held at %0h until 100 ns after hresetn", start) : "");

    #(SETTLE_PS);
    samples = 0;
    for (longint moment = 0; moment < CHECK_PS; moment += SAMPLE_PS) begin
      value = controls();
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(value[index])) begin
          if (unknown_samples[index] == 0)
            first_unknown[index] = $time;
          unknown_samples[index]++;
        end
      end
      samples++;
      #(SAMPLE_PS);
    end

    failed = 0;
    for (int index = OUTPUTS - 1; index >= 0; index--) begin
      if (unknown_samples[index] != 0) begin
        failed++;
        $display("XCHECK %s unknown in %0d of %0d samples, first at %0d ps", control_name(index),
                 unknown_samples[index], samples, first_unknown[index]);
      end
    end
    report_unknown_registers(registers);
    $display("XCHECK %0d registers unknown at %0d ps", registers, $time);
    if (failed != 0)
      $display("XCHECK FAIL %0d control outputs unknown after reset", failed);
    else
      $display("XCHECK PASS no control output unknown from %0d to %0d ps", START_H + CAL_RESET_PS + SETTLE_PS,
               $time);
    $finish;
  end

endmodule
