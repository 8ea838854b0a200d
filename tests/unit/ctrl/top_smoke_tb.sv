// Top-level wiring of the clock mux, resets, AHB read port and pass-through

`timescale 1ns / 1ps

module top_smoke_tb;

  logic         clk_sa = 1'b0;
  logic         clk_sb = 1'b0;
  logic         hclk = 1'b0;
  logic         rc_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         cal_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         cal_clk_sel = 1'b0;
  logic         scan_mode = 1'b0;
  logic [143:0] rc_in = '0;
  wire  [143:0] rc_out;
  wire          dec_clk;
  wire          gd_clk;
  wire          gd_valid;
  wire  [63:0]  gd_data;
  wire  [9:0]   scan_out;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;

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
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out),
    .rc_in       (rc_in),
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


  always #6.6665 clk_sa = ~clk_sa;
  initial begin
    #3.1;
    forever #10.0 clk_sb = ~clk_sb;
  end
  initial begin
    #7.3;
    forever #10.0 hclk = ~hclk;
  end
  initial begin
    #1.7;
    forever #5.0 rc_clk = ~rc_clk;
  end
  initial begin
    #11.0;
    forever #20.0 scan_clk = ~scan_clk;
  end

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    @(posedge hclk);
    #2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    @(posedge hclk);
    #2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    error = 1'b0;
    @(posedge hclk);
    while (!hreadyout) begin
      error = hresp;
      @(posedge hclk);
    end
    rdata = hrdata;
  endtask

  logic [31:0] value;
  logic        failed;

  // pass-through: rc_out two rc_clk cycles behind rc_in
  logic [143:0] rc_history [0:2];
  int           rc_checked = 0;

  always @(posedge rc_clk) begin
    if (!scan_mode && $realtime > 50.0) begin
      if (rc_history[1] !== 144'bx && rc_out !== rc_history[1]) begin
        errors++;
        $display("ERROR %0t: rc_out %h, expected %h", $realtime, rc_out[15:0], rc_history[1][15:0]);
      end
      rc_checked++;
    end
    rc_history[2] <= rc_history[1];
    rc_history[1] <= rc_history[0];
    rc_history[0] <= rc_in;
    #2;
    rc_in = {$urandom, $urandom, $urandom, $urandom, $urandom[15:0]};
  end

  int dec_edges;
  int scan_edges;

  initial begin
    rc_history[0] = 'x;
    rc_history[1] = 'x;
    rc_history[2] = 'x;
    #240.0;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    cal_rst_n = 1'b1;

    transfer(1'b0, 16'h0000, 32'h0, value, failed);
    check(!failed && value == 32'h5CA1_0101, $sformatf("ID %h", value));
    transfer(1'b0, 16'h0004, 32'h0, value, failed);
    check(!failed && value == 32'h0C10_C004, $sformatf("CAPABILITY %h", value));
    transfer(1'b0, 16'h0028, 32'h0, value, failed);
    check(!failed && value == 32'h0, $sformatf("FRAME_COUNT %h, error %0d", value, failed));

    // restart clears every record to P0 in p11 and p22
    transfer(1'b1, 16'h0008, 32'h2, value, failed);
    check(!failed, "RESTART");
    for (int polls = 0; polls < 100; polls++) begin
      transfer(1'b0, 16'h000C, 32'h0, value, failed);
      if (value[2:0] == 3'b000) break;
    end
    check(!failed && value[2:0] == 3'b000, $sformatf("STATUS after restart %h", value));
    transfer(1'b0, 16'h2000 + (37 << 5), 32'h0, value, failed);
    check(!failed && value == 32'h0, $sformatf("pair 37 word 0 %h", value));
    transfer(1'b0, 16'h2000 + (37 << 5) + 12, 32'h0, value, failed);
    check(!failed && value == 32'h4000_4000, $sformatf("pair 37 word 3 %h", value));
    transfer(1'b0, 16'h2000 + (37 << 5) + 16, 32'h0, value, failed);
    check(!failed && value == 32'h0, $sformatf("pair 37 word 4 %h", value));

    // clk_sb and back
    cal_clk_sel = 1'b1;
    #400;
    transfer(1'b0, 16'h000C, 32'h0, value, failed);
    check(!failed && value[5] == 1'b1, $sformatf("STATUS on clk_sb %h", value));
    cal_clk_sel = 1'b0;
    #400;
    transfer(1'b0, 16'h000C, 32'h0, value, failed);
    check(!failed && value[5] == 1'b0, $sformatf("STATUS on clk_sa %h", value));

    // core reset refuses core reads
    cal_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    transfer(1'b0, 16'h000C, 32'h0, value, failed);
    check(failed, "STATUS read in core reset");
    #240;
    cal_rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    transfer(1'b0, 16'h000C, 32'h0, value, failed);
    check(!failed, "STATUS read after core reset");

    // scan mode: dec_clk follows scan_clk only
    scan_mode = 1'b1;
    #200;
    dec_edges = 0;
    scan_edges = 0;
    fork
      forever @(posedge dec_clk) dec_edges++;
      forever @(posedge scan_clk) scan_edges++;
      #1000;
    join_any
    disable fork;
    check(dec_edges == scan_edges && scan_edges >= 24, $sformatf("scan: %0d dec_clk and %0d scan_clk edges", dec_edges, scan_edges));
    check(scan_out === 10'd0, "scan_out");

    $display("%0d pass-through cycles checked", rc_checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
