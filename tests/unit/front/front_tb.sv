// Front-end unit bench: intake, NCO, correlator, store, despreader and frame control, with stand-ins
// for the RLS engine and the state clear, against the reference model's results.
`timescale 1ns / 1ps

module front_tb;

  localparam int ENTRIES_PER_FRAME = 401;
  localparam int MAX_WORDS = 400000;
  localparam int MAX_ENTRIES = 20 * ENTRIES_PER_FRAME;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Vectors
  logic [31:0] config_words [10];
  logic [31:0] stream [MAX_WORDS];
  logic [47:0] expected [MAX_ENTRIES];
  string       directory;
  int          word_count;
  int          frame_count;
  int          errors = 0;
  longint      cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs of the units
  logic        dec_valid = 1'b0;
  logic        dec_sof = 1'b0;
  logic [11:0] dec_i = 12'd0;
  logic [11:0] dec_q = 12'd0;
  logic        cal_enable = 1'b0;
  logic        clk_req_b = 1'b0;
  logic        cal_restart = 1'b0;
  logic [10:0] cfg_chirp_len;
  logic [15:0] cfg_tone1_step;
  logic [15:0] cfg_tone2_step;
  logic [4:0]  cfg_noise_shift;
  logic [15:0] cfg_r_min;
  logic        rd_tone = 1'b0;
  logic [3:0]  rd_tx = 4'd0;
  logic        rx_release = 1'b0;
  logic        rls_busy = 1'b0;
  logic        frame_done = 1'b0;
  logic        clearing = 1'b0;
  logic        stat_req = 1'b0;
  logic [5:2]  stat_addr = 4'd0;
  logic        gd_valid = 1'b0;
  logic        gd_ready = 1'b0;

  // Unit outputs and links
  logic        frame_drop;
  logic        frame_abort;
  logic        frame_last;
  logic        frame_active;
  logic        clk_sb_selected;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        instant_start;
  logic        chirp_first;
  logic        sum_write;
  logic [8:0]  sum_addr;
  logic        sum_frame_end;
  logic signed [11:0] tone1_cos;
  logic signed [11:0] tone1_sin;
  logic signed [11:0] tone2_cos;
  logic signed [11:0] tone2_sin;
  logic        wr_en;
  logic [8:0]  wr_addr;
  logic [95:0] wr_data;
  logic        frame_written;
  logic        store_req;
  logic [8:0]  store_addr;
  logic        store_grant;
  logic        store_valid;
  logic [95:0] store_data;
  logic        rx_valid;
  logic [3:0]  rx_index;
  logic [15:0] rx_noise;
  logic [47:0] rd_data;
  logic        write_bank;
  logic        bank_free;
  logic        desp_start;
  logic        desp_bank;
  logic        hold;
  logic        clear_start;
  logic        core_busy;
  logic        stat_ack;
  logic [31:0] stat_data;

  sample_intake u_intake (
      .clk(clk), .rst_n(rst_n), .dec_valid(dec_valid), .dec_sof(dec_sof), .dec_i(dec_i), .dec_q(dec_q),
      .cfg_chirp_len(cfg_chirp_len), .cal_enable(cal_enable), .clk_req_b(clk_req_b),
      .write_bank(write_bank), .bank_free(bank_free), .frame_drop(frame_drop),
      .frame_abort(frame_abort), .frame_last(frame_last), .frame_active(frame_active),
      .clk_sb_selected(clk_sb_selected), .sample_valid(sample_valid), .sample_i(sample_i),
      .sample_q(sample_q), .instant_start(instant_start), .chirp_first(chirp_first),
      .sum_write(sum_write), .sum_addr(sum_addr), .sum_frame_end(sum_frame_end));

  tone_nco u_nco (
      .clk(clk), .cfg_tone1_step(cfg_tone1_step), .cfg_tone2_step(cfg_tone2_step),
      .instant_start(instant_start), .chirp_first(chirp_first), .tone1_cos(tone1_cos),
      .tone1_sin(tone1_sin), .tone2_cos(tone2_cos), .tone2_sin(tone2_sin));

  correlator u_corr (
      .clk(clk), .rst_n(rst_n), .sample_valid(sample_valid), .sample_i(sample_i), .sample_q(sample_q),
      .chirp_first(chirp_first), .sum_write(sum_write), .sum_addr(sum_addr),
      .sum_frame_end(sum_frame_end), .tone1_cos(tone1_cos), .tone1_sin(tone1_sin),
      .tone2_cos(tone2_cos), .tone2_sin(tone2_sin), .wr_en(wr_en), .wr_addr(wr_addr),
      .wr_data(wr_data), .frame_written(frame_written));

  corr_store u_store (
      .clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
      .rd_req(store_req), .rd_addr(store_addr), .rd_grant(store_grant), .rd_valid(store_valid),
      .rd_data(store_data));

  despreader u_desp (
      .clk(clk), .rst_n(rst_n), .start(desp_start), .start_bank(desp_bank),
      .cfg_noise_shift(cfg_noise_shift), .cfg_r_min(cfg_r_min), .store_req(store_req),
      .store_addr(store_addr), .store_grant(store_grant), .store_valid(store_valid),
      .store_data(store_data), .rx_valid(rx_valid), .rx_index(rx_index), .rx_noise(rx_noise),
      .rd_data(rd_data), .rd_tone(rd_tone), .rd_tx(rd_tx), .rx_release(rx_release));

  frame_ctrl u_frame (
      .clk(clk), .rst_n(rst_n), .frame_drop(frame_drop), .frame_abort(frame_abort),
      .frame_last(frame_last), .frame_active(frame_active), .clk_sb_selected(clk_sb_selected),
      .write_bank(write_bank), .bank_free(bank_free), .frame_written(frame_written),
      .desp_start(desp_start), .desp_bank(desp_bank), .rls_busy(rls_busy), .frame_done(frame_done),
      .hold(hold), .clear_start(clear_start), .clearing(clearing), .cal_restart(cal_restart),
      .core_busy(core_busy), .stat_req(stat_req), .stat_addr(stat_addr), .stat_ack(stat_ack),
      .stat_data(stat_data), .gd_valid(gd_valid), .gd_ready(gd_ready));

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Sample driver
  bit stream_done = 1'b0;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/config.hex"}, config_words);
    cfg_chirp_len = config_words[0][10:0];
    cfg_tone1_step = config_words[1][15:0];
    cfg_tone2_step = config_words[2][15:0];
    cfg_noise_shift = config_words[3][4:0];
    cfg_r_min = config_words[4][15:0];
    word_count = config_words[5];
    frame_count = config_words[6];
    $readmemh({directory, "/stream.hex"}, stream, 0, word_count - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, frame_count * ENTRIES_PER_FRAME - 1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int index = 0; index < word_count; index++) begin
      {cal_restart, clk_req_b, cal_enable, dec_sof, dec_valid, dec_q, dec_i} = stream[index][28:0];
      @(negedge clk);
    end
    dec_valid = 1'b0;
    dec_sof = 1'b0;
    cal_restart = 1'b0;
    stream_done = 1'b1;
  end

  // RLS stand-in: reads every pair of a receiver, one per cycle, then releases it
  bit frames_served = 1'b0;
  longint last_sample_cycle [$];
  longint done_cycle;
  longint update_time;
  longint update_time_max = 0;

  always @(posedge clk) begin
    if (frame_last) begin
      last_sample_cycle.push_back(cycle);
    end
  end

  initial begin
    int delay;
    int base;
    @(posedge rst_n);
    for (int frame = 0; frame < frame_count; frame++) begin
      delay = int'(expected[frame * ENTRIES_PER_FRAME]);
      for (int rx = 0; rx < 16; rx++) begin
        base = frame * ENTRIES_PER_FRAME + 1 + rx * 25;
        do @(negedge clk); while (!rx_valid);
        rls_busy = 1'b1;
        if (rx_index != 4'(rx)) begin
          fail($sformatf("frame %0d: receiver %0d presented as %0d", frame, rx, rx_index));
        end
        if (rx_noise != expected[base + 24][15:0]) begin
          fail($sformatf("frame %0d rx %0d: R %0d, expected %0d", frame, rx, rx_noise, expected[base + 24]));
        end
        for (int pair = 0; pair < 24; pair++) begin
          rd_tx = 4'(pair / 2);
          rd_tone = pair[0];
          #1;
          if (rd_data !== expected[base + pair]) begin
            fail($sformatf("frame %0d rx %0d tx %0d tone %0d: %h, expected %h", frame, rx, pair / 2,
                           pair % 2 + 1, rd_data, expected[base + pair]));
          end
          @(negedge clk);
        end
        repeat (delay + $urandom_range(0, 20)) @(negedge clk);
        rx_release = 1'b1;
        @(negedge clk);
        rx_release = 1'b0;
      end
      repeat (30) @(negedge clk);
      frame_done = 1'b1;
      done_cycle = cycle;
      @(negedge clk);
      frame_done = 1'b0;
      rls_busy = 1'b0;
      update_time = done_cycle - last_sample_cycle.pop_front();
      if (update_time > update_time_max) begin
        update_time_max = update_time;
      end
      stat_read(4'hD, update_time, "UPDATE_CYCLES");
    end
    frames_served = 1'b1;
  end

  // State clear stand-in and restart rules
  // A frame is being updated from its despread start to its frame_done.
  int clear_left = 0;
  bit in_update = 1'b0;
  bit restart_outstanding = 1'b0;
  bit restart_seen = 1'b0;

  // A despread start may still follow in the cycle after the restart is written
  always @(posedge clk) begin
    restart_seen <= cal_restart;
    if (restart_seen) begin
      restart_outstanding <= 1'b1;
    end else if (clear_start) begin
      restart_outstanding <= 1'b0;
    end
    if (desp_start) begin
      in_update <= 1'b1;
    end else if (frame_done) begin
      in_update <= 1'b0;
    end
    if (clear_start) begin
      if (rls_busy || rx_valid || in_update) begin
        fail("clear started while a frame was being updated");
      end
      clear_left <= 192;
      clearing <= 1'b1;
    end else if (clear_left > 1) begin
      clear_left <= clear_left - 1;
    end else begin
      clear_left <= 0;
      clearing <= 1'b0;
    end
    if (desp_start && (hold || restart_outstanding)) begin
      fail("despreading started with a restart pending or during a clear");
    end
  end

  // Published words for PUBLISH_COUNT
  int delivered = 0;
  bit publishing = 1'b1;

  always @(posedge clk) begin
    if (rst_n && gd_valid && gd_ready) begin
      delivered++;
    end
  end

  always @(negedge clk) begin
    gd_valid = publishing && ($urandom_range(0, 3) != 0);
    gd_ready = ($urandom_range(0, 1) != 0);
  end

  // Status reads
  task automatic stat_read(input logic [5:2] address, input longint value, input string name);
    stat_addr = address;
    stat_req = 1'b1;
    @(negedge clk);
    stat_req = 1'b0;
    if (!stat_ack) begin
      fail($sformatf("%s: no acknowledge", name));
    end else if (longint'(stat_data) != value) begin
      fail($sformatf("%s = %0d, expected %0d", name, stat_data, value));
    end
  endtask

  int clears = 0;

  always @(posedge clk) begin
    if (clear_start) begin
      clears++;
    end
  end

  initial begin
    longint limit;
    limit = 4 * MAX_WORDS;
    @(posedge rst_n);
    while (!(stream_done && frames_served) && cycle < limit) begin
      @(negedge clk);
    end
    if (!(stream_done && frames_served)) begin
      fail("time-out waiting for the frames");
    end
    publishing = 1'b0;
    repeat (10) @(negedge clk);
    stat_read(4'hA, longint'(config_words[7]), "FRAME_COUNT");
    stat_read(4'hB, longint'(config_words[8]), "ABORT_COUNT");
    stat_read(4'hC, longint'(config_words[9]), "OVERRUN_COUNT");
    stat_read(4'h3, {59'd0, clk_req_b, 5'd0}, "STATUS");
    stat_read(4'hF, delivered, "PUBLISH_COUNT");
    stat_read(4'hE, update_time_max, "UPDATE_CYCLES_MAX");
    $display("frames %0d, clears %0d, cycles %0d", frame_count, clears, cycle);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

endmodule
