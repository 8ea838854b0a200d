// Sumbawa-CAL top level

module sumbawa_cal #(
  parameter int LANES = 3
) (
  input  logic         clk_sa,
  input  logic         clk_sb,
  input  logic         hclk,
  input  logic         rc_clk,
  input  logic         scan_clk,
  input  logic         cal_rst_n,
  input  logic         hresetn,
  input  logic         cal_clk_sel,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic [143:0] rc_in,
  output logic [143:0] rc_out,

  output logic         dec_clk,
  input  logic         dec_valid,
  input  logic         dec_sof,
  input  logic [11:0]  dec_i,
  input  logic [11:0]  dec_q,

  output logic         gd_clk,
  output logic         gd_valid,
  output logic [63:0]  gd_data,
  input  logic         gd_ready,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp
);

  // clocks and resets
  logic         cal_clk;
  logic         clk_req_b;
  logic         hclk_int;
  logic         rc_clk_int;
  logic         core_rst_n;
  logic         core_edge_rst_n;

  // configuration and AHB read port
  logic [10:0]  cfg_chirp_len;
  logic [15:0]  cfg_tone1_step;
  logic [15:0]  cfg_tone2_step;
  logic [3:0]   cfg_forget_shift;
  logic [4:0]   cfg_noise_shift;
  logic [15:0]  cfg_p0;
  logic [15:0]  cfg_r_min;
  logic         cal_enable;
  logic         cal_restart;
  logic         core_busy;
  logic         rd_req;
  logic [13:2]  rd_addr;
  logic         rd_ack;
  logic [31:0]  rd_data;
  logic         stat_req;
  logic         stat_ack;
  logic [31:0]  stat_data;
  logic         snap_req;
  logic         snap_ack;
  logic [31:0]  snap_data;

  // intake
  logic         frame_drop;
  logic         frame_abort;
  logic [1:0]   frame_cause;
  logic         frame_last;
  logic         frame_active;
  logic         clk_sb_selected;
  logic         write_bank;
  logic         bank_free;
  logic         sample_valid;
  logic [11:0]  sample_i;
  logic [11:0]  sample_q;
  logic         instant_start;
  logic         chirp_first;
  logic         sum_write;
  logic [8:0]   sum_addr;
  logic         sum_frame_end;

  // tones and correlation store
  logic [11:0]  tone1_cos;
  logic [11:0]  tone1_sin;
  logic [11:0]  tone2_cos;
  logic [11:0]  tone2_sin;
  logic         store_wr_en;
  logic [8:0]   store_wr_addr;
  logic [95:0]  store_wr_data;
  logic         frame_written;
  logic         store_rd_req;
  logic [8:0]   store_rd_addr;
  logic         store_rd_grant;
  logic         store_rd_valid;
  logic [95:0]  store_rd_data;

  // despreader to RLS
  logic         desp_start;
  logic         desp_bank;
  logic         rx_valid;
  logic [3:0]   rx_index;
  logic [15:0]  rx_noise;
  logic [47:0]  desp_rd_data;
  logic         rd_tone;
  logic [3:0]   rd_tx;
  logic         rx_release;

  // RLS, state store and publish
  logic         rls_busy;
  logic         frame_done;
  logic         hold;
  logic         clear_start;
  logic         clearing;
  logic         st_req;
  logic         st_we;
  logic [7:0]   st_addr;
  logic [159:0] st_wdata;
  logic [143:0] st_rdata;
  logic         pub_valid;
  logic [7:0]   pub_pair;
  logic [23:0]  pub_g_i;
  logic [23:0]  pub_g_q;
  logic [23:0]  pub_s_i;
  logic [23:0]  pub_s_q;
  logic [3:0]   pub_flags;
  logic         pub_empty;

  // ports without a function in RTL
  logic         unused_inputs;

  assign unused_inputs = ^{scan_in, hburst, hprot};

  // Scan chains are stitched after placement, so their outputs are tied low here.
  assign scan_out = '0;

  // cal_clk and the forwarded clocks of its neighbours
  cal_clock_mux u_clock_mux (
    .clk_sa      (clk_sa),
    .clk_sb      (clk_sb),
    .scan_clk    (scan_clk),
    .cal_rst_n   (cal_rst_n),
    .cal_clk_sel (cal_clk_sel),
    .scan_mode   (scan_mode),
    .cal_clk     (cal_clk),
    .clk_req_b   (clk_req_b)
  );

  assign dec_clk = cal_clk;
  assign gd_clk = cal_clk;

  // scan_clk at the roots of hclk and rc_clk
  clock_mux2 u_hclk_mux (
    .clk0 (hclk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (hclk_int)
  );

  clock_mux2 u_rc_clk_mux (
    .clk0 (rc_clk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (rc_clk_int)
  );

  // core reset, and its copy asserted at a cal_clk edge for the units that feed the state store
  // and the gd port
  reset_sync u_core_reset (
    .clk        (cal_clk),
    .arst_n     (cal_rst_n),
    .test_mode  (scan_mode),
    .rst_n      (core_rst_n),
    .edge_rst_n (core_edge_rst_n)
  );

  pass_through u_pass (
    .clk    (rc_clk_int),
    .rc_in  (rc_in),
    .rc_out (rc_out)
  );

  sample_intake u_intake (
    .clk             (cal_clk),
    .rst_n           (core_rst_n),
    .dec_valid       (dec_valid),
    .dec_sof         (dec_sof),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .cfg_chirp_len   (cfg_chirp_len),
    .cal_enable      (cal_enable),
    .clk_req_b       (clk_req_b),
    .write_bank      (write_bank),
    .bank_free       (bank_free),
    .frame_drop      (frame_drop),
    .frame_abort     (frame_abort),
    .frame_cause     (frame_cause),
    .frame_last      (frame_last),
    .frame_active    (frame_active),
    .clk_sb_selected (clk_sb_selected),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .instant_start   (instant_start),
    .chirp_first     (chirp_first),
    .sum_write       (sum_write),
    .sum_addr        (sum_addr),
    .sum_frame_end   (sum_frame_end)
  );

  tone_nco u_nco (
    .clk            (cal_clk),
    .cfg_tone1_step (cfg_tone1_step),
    .cfg_tone2_step (cfg_tone2_step),
    .instant_start  (instant_start),
    .chirp_first    (chirp_first),
    .tone1_cos      (tone1_cos),
    .tone1_sin      (tone1_sin),
    .tone2_cos      (tone2_cos),
    .tone2_sin      (tone2_sin)
  );

  correlator u_corr (
    .clk           (cal_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .chirp_first   (chirp_first),
    .sum_write     (sum_write),
    .sum_addr      (sum_addr),
    .sum_frame_end (sum_frame_end),
    .tone1_cos     (tone1_cos),
    .tone1_sin     (tone1_sin),
    .tone2_cos     (tone2_cos),
    .tone2_sin     (tone2_sin),
    .wr_en         (store_wr_en),
    .wr_addr       (store_wr_addr),
    .wr_data       (store_wr_data),
    .frame_written (frame_written)
  );

  corr_store u_store (
    .clk       (cal_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .wr_en     (store_wr_en),
    .wr_addr   (store_wr_addr),
    .wr_data   (store_wr_data),
    .rd_req    (store_rd_req),
    .rd_addr   (store_rd_addr),
    .rd_grant  (store_rd_grant),
    .rd_valid  (store_rd_valid),
    .rd_data   (store_rd_data)
  );

  despreader u_desp (
    .clk             (cal_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (desp_start),
    .start_bank      (desp_bank),
    .cfg_noise_shift (cfg_noise_shift),
    .cfg_r_min       (cfg_r_min),
    .store_req       (store_rd_req),
    .store_addr      (store_rd_addr),
    .store_grant     (store_rd_grant),
    .store_valid     (store_rd_valid),
    .store_data      (store_rd_data),
    .rx_valid        (rx_valid),
    .rx_index        (rx_index),
    .rx_noise        (rx_noise),
    .rd_data         (desp_rd_data),
    .rd_tone         (rd_tone),
    .rd_tx           (rd_tx),
    .rx_release      (rx_release)
  );

  rls_engine #(
    .LANES (LANES)
  ) u_rls (
    .clk              (cal_clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (core_edge_rst_n),
    .scan_en          (scan_en),
    .cfg_forget_shift (cfg_forget_shift),
    .rx_valid         (rx_valid),
    .rx_index         (rx_index),
    .rx_noise         (rx_noise),
    .rd_data          (desp_rd_data),
    .rd_tone          (rd_tone),
    .rd_tx            (rd_tx),
    .rx_release       (rx_release),
    .hold             (hold),
    .busy             (rls_busy),
    .frame_done       (frame_done),
    .st_req           (st_req),
    .st_we            (st_we),
    .st_addr          (st_addr),
    .st_wdata         (st_wdata),
    .st_rdata         (st_rdata),
    .pub_valid        (pub_valid),
    .pub_pair         (pub_pair),
    .pub_g_i          (pub_g_i),
    .pub_g_q          (pub_g_q),
    .pub_s_i          (pub_s_i),
    .pub_s_q          (pub_s_q),
    .pub_flags        (pub_flags),
    .pub_empty        (pub_empty)
  );

  rls_state u_state (
    .clk         (cal_clk),
    .rst_n       (core_edge_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .cfg_p0      (cfg_p0),
    .st_req      (st_req),
    .st_we       (st_we),
    .st_addr     (st_addr),
    .st_wdata    (st_wdata),
    .st_rdata    (st_rdata),
    .clear_start (clear_start),
    .clearing    (clearing),
    .snap_req    (snap_req),
    .snap_addr   (rd_addr[12:2]),
    .snap_ack    (snap_ack),
    .snap_data   (snap_data)
  );

  publish u_pub (
    .clk       (cal_clk),
    .rst_n     (core_edge_rst_n),
    .scan_en   (scan_en),
    .pub_valid (pub_valid),
    .pub_pair  (pub_pair),
    .pub_g_i   (pub_g_i),
    .pub_g_q   (pub_g_q),
    .pub_s_i   (pub_s_i),
    .pub_s_q   (pub_s_q),
    .pub_flags (pub_flags),
    .pub_empty (pub_empty),
    .gd_valid  (gd_valid),
    .gd_data   (gd_data),
    .gd_ready  (gd_ready)
  );

  frame_ctrl u_frame (
    .clk             (cal_clk),
    .rst_n           (core_rst_n),
    .frame_drop      (frame_drop),
    .frame_abort     (frame_abort),
    .frame_cause     (frame_cause),
    .frame_last      (frame_last),
    .frame_active    (frame_active),
    .clk_sb_selected (clk_sb_selected),
    .write_bank      (write_bank),
    .bank_free       (bank_free),
    .frame_written   (frame_written),
    .desp_start      (desp_start),
    .desp_bank       (desp_bank),
    .rls_busy        (rls_busy),
    .frame_done      (frame_done),
    .hold            (hold),
    .clear_start     (clear_start),
    .clearing        (clearing),
    .cal_restart     (cal_restart),
    .core_busy       (core_busy),
    .stat_req        (stat_req),
    .stat_addr       (rd_addr[5:2]),
    .stat_ack        (stat_ack),
    .stat_data       (stat_data),
    .gd_valid        (gd_valid),
    .gd_ready        (gd_ready)
  );

  // core read port: the state window goes to the state store, the rest to frame control
  assign stat_req = rd_req & ~rd_addr[13];
  assign snap_req = rd_req & rd_addr[13];
  assign rd_ack = stat_ack | snap_ack;
  assign rd_data = snap_ack ? snap_data : stat_data;

  ahb_regs #(
    .LANES (LANES)
  ) u_ahb (
    .hclk             (hclk_int),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .cfg_chirp_len    (cfg_chirp_len),
    .cfg_tone1_step   (cfg_tone1_step),
    .cfg_tone2_step   (cfg_tone2_step),
    .cfg_forget_shift (cfg_forget_shift),
    .cfg_noise_shift  (cfg_noise_shift),
    .cfg_p0           (cfg_p0),
    .cfg_r_min        (cfg_r_min),
    .cal_clk          (cal_clk),
    .core_rst_n       (core_rst_n),
    .core_busy        (core_busy),
    .cal_enable       (cal_enable),
    .cal_restart      (cal_restart),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_ack           (rd_ack),
    .rd_data          (rd_data)
  );

endmodule
