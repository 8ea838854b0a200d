// RLS engine: the 24 updates of each receiver, dealt round robin to LANES lanes, and the state port.
// A receiver starts when the despreader holds it, publish is empty and the last receiver's writes
// are out. Lane l starts an update at tick 2l of each 16-cycle round, so reads land on odd ticks,
// writes (29 cycles later) on even ticks, and the pair's value is read in between.
// Tone 1 of all 12 pairs comes first, so a pair's tone-2 read follows its tone-1 write.

module rls_engine #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   cfg_forget_shift,

  // despreader
  input  logic         rx_valid,
  input  logic [3:0]   rx_index,
  input  logic [15:0]  rx_noise,
  input  logic [47:0]  rd_data,
  output logic         rd_tone,
  output logic [3:0]   rd_tx,
  output logic         rx_release,

  // state port
  output logic         st_req,
  output logic         st_we,
  output logic [7:0]   st_addr,
  output logic [159:0] st_wdata,
  input  logic [143:0] st_rdata,

  // publish
  output logic         pub_valid,
  output logic [7:0]   pub_pair,
  output logic [23:0]  pub_g_i,
  output logic [23:0]  pub_g_q,
  output logic [23:0]  pub_s_i,
  output logic [23:0]  pub_s_q,
  output logic [3:0]   pub_flags,
  input  logic         pub_empty,

  // frame control
  input  logic         hold,
  output logic         busy,
  output logic         frame_done
);

  localparam int UPDATES = 24;
  localparam int ROUNDS = (UPDATES + LANES - 1) / LANES;
  localparam int LAST_LANE = (UPDATES - 1) % LANES;
  localparam logic [3:0] RELEASE_TICK = 4'(2 * LAST_LANE + 4);
  localparam logic [2:0] LAST_ROUND = 3'(ROUNDS - 1);

  logic        running;
  logic        pending;
  logic [3:0]  tick;
  logic [2:0]  round;
  logic [3:0]  rx;
  logic [15:0] weight;
  logic        start;
  logic        last_tick;
  logic        drained;

  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_tone;
  logic [3:0]       lane_tx [LANES];
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_row_step;
  logic [LANES-1:0] lane_write_step;
  logic [LANES-1:0] lane_tone_early;
  logic [3:0]       lane_tx_early [LANES];
  logic [LANES-1:0] lane_tone_late;
  logic [3:0]       lane_tx_late [LANES];
  logic [159:0]     lane_record [LANES];
  logic [3:0]       lane_flags [LANES];

  // receiver control
  assign start = ~pending & rx_valid & ~hold & pub_empty;
  assign last_tick = (round == LAST_ROUND) & (tick == RELEASE_TICK);
  assign drained = ~running & ~|lane_busy & ~st_we;
  assign rx_release = running & last_tick;
  assign frame_done = pending & drained & (rx == 4'd15);
  assign busy = pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pending <= 1'b0;
      tick <= '0;
      round <= '0;
      rx <= '0;
      weight <= '0;
    end else if (start) begin
      running <= 1'b1;
      pending <= 1'b1;
      tick <= '0;
      round <= '0;
      rx <= rx_index;
      weight <= (rx_noise == 16'd0) ? 16'd1 : rx_noise;
    end else if (running) begin
      tick <= tick + 4'd1;
      if (tick == 4'd15) begin
        round <= round + 3'd1;
      end
      if (last_tick) begin
        running <= 1'b0;
      end
    end else if (drained) begin
      pending <= 1'b0;
    end
  end

  // dealing: update j = round * LANES + l goes to lane l at tick 2l
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [4:0] update_index;

    assign update_index = 5'(round) * 5'(LANES) + 5'(lane);
    assign lane_start[lane] = running & (tick == 4'(2 * lane)) & (update_index < 5'(UPDATES));
    assign lane_tone[lane] = update_index >= 5'd12;
    assign lane_tx[lane] = lane_tone[lane] ? 4'(update_index - 5'd12) : 4'(update_index);

    rls_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .start        (lane_start[lane]),
      .start_tone   (lane_tone[lane]),
      .start_tx     (lane_tx[lane]),
      .weight       (weight),
      .forget_shift (cfg_forget_shift),
      .record_in    (st_rdata),
      .row          (rd_data),
      .busy         (lane_busy[lane]),
      .row_step     (lane_row_step[lane]),
      .write_step   (lane_write_step[lane]),
      .tone_early   (lane_tone_early[lane]),
      .tx_early     (lane_tx_early[lane]),
      .tone_late    (lane_tone_late[lane]),
      .tx_late      (lane_tx_late[lane]),
      .record_out   (lane_record[lane]),
      .flags        (lane_flags[lane])
    );
  end

  // one lane at a time on each shared path
  logic         issue;
  logic [3:0]   issue_tx;
  logic         write;
  logic         write_tone;
  logic [3:0]   write_tx;
  logic [159:0] write_record;
  logic [3:0]   write_flags;
  logic         row_read;
  logic         row_tone;
  logic [3:0]   row_tx;

  always_comb begin
    issue = 1'b0;
    issue_tx = '0;
    write = 1'b0;
    write_tone = 1'b0;
    write_tx = '0;
    write_record = '0;
    write_flags = '0;
    row_read = 1'b0;
    row_tone = 1'b0;
    row_tx = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_start[lane]) begin
        issue = 1'b1;
        issue_tx = lane_tx[lane];
      end
      if (lane_write_step[lane]) begin
        write = 1'b1;
        write_tone = lane_tone_late[lane];
        write_tx = lane_tx_late[lane];
        write_record = lane_record[lane];
        write_flags = lane_flags[lane];
      end
      if (lane_row_step[lane]) begin
        row_read = 1'b1;
        row_tone = lane_tone_early[lane];
        row_tx = lane_tx_early[lane];
      end
    end
  end

  // State port and publish, from flops. They are cleared by the core reset taken at an edge, so
  // the state store and publish never see them fall between edges.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      st_req <= 1'b0;
      st_we <= 1'b0;
      pub_valid <= 1'b0;
    end else begin
      st_req <= issue | write;
      st_we <= write;
      pub_valid <= write & write_tone;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      st_addr <= {issue_tx, rx};
    end
    if (write) begin
      st_addr <= {write_tx, rx};
    end
    if (row_read) begin
      rd_tone <= row_tone;
      rd_tx <= row_tx;
    end
  end

  // Record to write, clocked only by a write
  logic write_clk;

  clock_gate u_write_gate (
    .clk  (clk),
    .en   (write),
    .te   (scan_en),
    .gclk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    st_wdata <= write_record;
    pub_flags <= write_flags;
  end

  assign pub_pair = st_addr;
  assign pub_g_i = st_wdata[23:0];
  assign pub_g_q = st_wdata[47:24];
  assign pub_s_i = st_wdata[71:48];
  assign pub_s_q = st_wdata[95:72];

endmodule
