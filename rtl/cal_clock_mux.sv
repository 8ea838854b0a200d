// Glitch-free clock mux for cal_clk.
// Each source has a clock gate whose enable is a flop in that source's domain, and each enable
// rises only after the other one has been seen low through a two-flop synchronizer. The select
// first goes into a request register that takes a new value only once the last switch has settled
// on both sides, so a short select pulse cannot turn both gates on. A reset turns the clk_sb gate
// off at once and, four clk_sa cycles later, lets the clk_sa gate on as soon as clk_sb is seen off,
// so cal_clk keeps running through a reset and ends on clk_sa from any start state.

module cal_clock_mux (
  input  logic clk_sa,
  input  logic clk_sb,
  input  logic scan_clk,
  input  logic cal_rst_n,
  input  logic cal_clk_sel,
  input  logic scan_mode,
  output logic cal_clk,
  output logic clk_req_b
);

  logic rst_b_n;
  logic reset_a_early;
  logic run_a;
  logic sel_a;
  logic req;
  logic settled;
  logic en_a;
  logic en_b;
  logic en_b_seen_a;
  logic req_seen_b;
  logic en_a_seen_b;
  logic gclk_a;
  logic gclk_b;
  logic gclk_scan;
  logic gclk_source_n;
  logic gclk_scan_n;

  // request side, clk_sa
  // The clk_sa side enters reset four clk_sa edges after cal_rst_n falls, by which time any rise
  // of en_b before the clk_sb side entered reset has been seen through u_sync_en_b.
  sync_2ff u_sync_reset_a1 (
    .clk   (clk_sa),
    .rst_n (1'b1),
    .d     (cal_rst_n),
    .q     (reset_a_early)
  );

  sync_2ff u_sync_reset_a2 (
    .clk   (clk_sa),
    .rst_n (1'b1),
    .d     (reset_a_early),
    .q     (run_a)
  );

  sync_2ff u_sync_sel (
    .clk   (clk_sa),
    .rst_n (1'b1),
    .d     (cal_clk_sel),
    .q     (sel_a)
  );

  assign settled = req ? (en_b_seen_a & ~en_a) : (en_a & ~en_b_seen_a);

  always_ff @(posedge clk_sa) begin
    if (!run_a) begin
      req <= 1'b0;
    end else if (settled) begin
      req <= sel_a;
    end
  end

  // clk_sa enable
  sync_2ff u_sync_en_b (
    .clk   (clk_sa),
    .rst_n (1'b1),
    .d     (en_b),
    .q     (en_b_seen_a)
  );

  // In reset the request is ignored: en_a follows the clk_sb side's enable alone.
  always_ff @(posedge clk_sa) begin
    if (!run_a) begin
      en_a <= ~en_b_seen_a;
    end else begin
      en_a <= ~req & ~en_b_seen_a;
    end
  end

  // clk_sb enable
  reset_sync u_reset_b (
    .clk        (clk_sb),
    .arst_n     (cal_rst_n),
    .test_mode  (scan_mode),
    .rst_n      (rst_b_n),
    .edge_rst_n ()
  );

  sync_2ff u_sync_req (
    .clk   (clk_sb),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen_b)
  );

  sync_2ff u_sync_en_a (
    .clk   (clk_sb),
    .rst_n (1'b1),
    .d     (en_a),
    .q     (en_a_seen_b)
  );

  // A reset turns the clk_sb gate off at the next clk_sb edge, which ends a whole pulse.
  always_ff @(posedge clk_sb) begin
    if (!rst_b_n) begin
      en_b <= 1'b0;
    end else begin
      en_b <= req_seen_b & ~en_a_seen_b;
    end
  end

  // Source gates are forced off in scan mode and their test enables are tied low, so clk_sa and
  // clk_sb never reach cal_clk during shift.
  clock_gate u_gate_a (
    .clk  (clk_sa),
    .en   (en_a & ~scan_mode),
    .te   (1'b0),
    .gclk (gclk_a)
  );

  clock_gate u_gate_b (
    .clk  (clk_sb),
    .en   (en_b & ~scan_mode),
    .te   (1'b0),
    .gclk (gclk_b)
  );

  clock_gate u_gate_scan (
    .clk  (scan_clk),
    .en   (scan_mode),
    .te   (1'b0),
    .gclk (gclk_scan)
  );

  // clk_sa and clk_sb meet in a NOR, whose output joins the inverted scan clock in a NAND. An or3
  // gave the falling edge 0.6 ns more delay than the rising one, which shortened the half cycle
  // after the SRAMs' falling edge, and a NAND3 of the three inverted clocks was 35 ps slower from
  // clk_sb than from clk_sa.
  sky130_fd_sc_hd__nor2_4 u_clock_nor (
    .A (gclk_a),
    .B (gclk_b),
    .Y (gclk_source_n)
  );

  sky130_fd_sc_hd__clkinv_4 u_clock_inv_scan (
    .A (gclk_scan),
    .Y (gclk_scan_n)
  );

  sky130_fd_sc_hd__nand2_4 u_clock_or (
    .A (gclk_source_n),
    .B (gclk_scan_n),
    .Y (cal_clk)
  );

  assign clk_req_b = req;

endmodule
