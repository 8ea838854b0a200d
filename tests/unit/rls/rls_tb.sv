// RLS engine, state store and publish against the reference model, with snapshot read-back

`timescale 1ns / 1ps

module rls_tb #(
  parameter int LANES = 4
);

  localparam int MAX_RECEIVERS = 256;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_WORDS = 4096;
  localparam int PAIRS = 192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.667 clk = ~clk;

  // test data
  logic [1175:0] receivers [MAX_RECEIVERS];
  logic [167:0]  writes [MAX_WRITES];
  logic [63:0]   words [MAX_WORDS];
  logic [31:0]   config_words [9];
  string         folder;
  string         mode;
  int            seed;
  int            receiver_count;
  int            write_count;
  int            word_count;

  // configuration and control
  logic [3:0]   cfg_forget_shift = 4'd6;
  logic [15:0]  cfg_p0 = 16'h4000;
  logic         clear_start = 1'b0;
  logic         hold = 1'b0;
  logic         gd_ready = 1'b1;

  // despreader stand-in
  logic         rx_valid = 1'b0;
  logic [3:0]   rx_index = '0;
  logic [15:0]  rx_noise = '0;
  logic [47:0]  rd_data;
  logic         rd_tone;
  logic [3:0]   rd_tx;
  logic         rx_release;
  int           presented = 0;

  always_comb begin
    rd_data = receivers[presented][48 * (23 - (12 * rd_tone + rd_tx)) +: 48];
  end

  // units
  logic         st_req;
  logic         st_we;
  logic [7:0]   st_addr;
  logic [159:0] st_wdata;
  logic [143:0] st_rdata;
  logic         clearing;
  logic         snap_req = 1'b0;
  logic [12:2]  snap_addr = '0;
  logic         snap_ack;
  logic [31:0]  snap_data;
  logic         pub_valid;
  logic [7:0]   pub_pair;
  logic [23:0]  pub_g_i;
  logic [23:0]  pub_g_q;
  logic [23:0]  pub_s_i;
  logic [23:0]  pub_s_q;
  logic [3:0]   pub_flags;
  logic         pub_empty;
  logic         busy;
  logic         frame_done;
  logic         gd_valid;
  logic [63:0]  gd_data;

  rls_engine #(.LANES(LANES)) u_rls (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_forget_shift (cfg_forget_shift),
    .rx_valid         (rx_valid),
    .rx_index         (rx_index),
    .rx_noise         (rx_noise),
    .rd_data          (rd_data),
    .rd_tone          (rd_tone),
    .rd_tx            (rd_tx),
    .rx_release       (rx_release),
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
    .pub_empty        (pub_empty),
    .hold             (hold),
    .busy             (busy),
    .frame_done       (frame_done)
  );

  rls_state u_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .st_req      (st_req),
    .st_we       (st_we),
    .st_addr     (st_addr),
    .st_wdata    (st_wdata),
    .st_rdata    (st_rdata),
    .clear_start (clear_start),
    .clearing    (clearing),
    .cfg_p0      (cfg_p0),
    .snap_req    (snap_req),
    .snap_addr   (snap_addr),
    .snap_ack    (snap_ack),
    .snap_data   (snap_data)
  );

  publish u_pub (
    .clk       (clk),
    .rst_n     (rst_n),
    .pub_valid (pub_valid),
    .pub_pair  (pub_pair),
    .pub_g_i   (pub_g_i),
    .pub_g_q   (pub_g_q),
    .pub_s_i   (pub_s_i),
    .pub_s_q   (pub_s_q),
    .pub_flags (pub_flags),
    .pub_empty (pub_empty),
    .gd_ready  (gd_ready),
    .gd_valid  (gd_valid),
    .gd_data   (gd_data)
  );

  // checks
  int   errors = 0;
  int   writes_seen = 0;
  int   words_seen = 0;
  int   reads_seen = 0;
  int   frame_dones = 0;
  longint cycle = 0;
  logic [159:0] shadow [PAIRS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // state writes in model order, and no read of a pair while its update is in flight
  logic [PAIRS-1:0] in_flight = '0;

  always @(posedge clk) begin
    if (rst_n && st_req && !st_we) begin
      reads_seen++;
      if (clearing) begin
        fail("engine read while clearing");
      end
      if (in_flight[st_addr]) begin
        fail($sformatf("read of pair %0d before its previous write", st_addr));
      end
      in_flight[st_addr] <= 1'b1;
    end
    if (rst_n && st_req && st_we) begin
      if (writes_seen >= write_count) begin
        fail("more writes than expected");
      end else if ({st_addr, st_wdata} !== writes[writes_seen]) begin
        fail($sformatf("write %0d: pair %0d record %h, expected pair %0d record %h", writes_seen,
                       st_addr, st_wdata, writes[writes_seen][167:160], writes[writes_seen][159:0]));
      end
      writes_seen++;
      shadow[st_addr] <= st_wdata;
      in_flight[st_addr] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && gd_valid && gd_ready) begin
      if (words_seen >= word_count) begin
        fail("more gd words than expected");
      end else if (gd_data !== words[words_seen]) begin
        fail($sformatf("gd word %0d: %h, expected %h", words_seen, gd_data, words[words_seen]));
      end
      words_seen++;
    end
    if (rst_n && frame_done) begin
      frame_dones++;
    end
  end

  // gd_data holds while gd_valid waits
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    held_valid <= gd_valid & ~gd_ready;
    held_data <= gd_data;
    if (held_valid && (!gd_valid || gd_data !== held_data)) begin
      fail("gd word changed or dropped before it was taken");
    end
  end

  // despreader: present each receiver, move on at rx_release after a gap
  int gap_limit = 0;

  task automatic restart(input int segment);
    cfg_p0 = config_words[3 + 3 * segment + 1][15:0];
    cfg_forget_shift = config_words[3 + 3 * segment + 2][3:0];
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    while (clearing) begin
      @(negedge clk);
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      shadow[pair] = {32'd0, cfg_p0 == 0 ? 16'd1 : cfg_p0, cfg_p0 == 0 ? 16'd1 : cfg_p0, 96'd0};
    end
  endtask

  // frame timing: first rx_valid of receiver 0 to the last write of receiver 15
  longint frame_begin = 0;
  longint frame_cycles = 0;
  longint frame_worst = 0;
  longint last_write_cycle = 0;
  int     frame_writes = 0;

  always @(posedge clk) begin
    if (rx_valid && rx_index == 4'd0 && frame_writes == 0 && frame_begin == 0) begin
      frame_begin <= cycle;
    end
    if (st_req && st_we) begin
      last_write_cycle = cycle;
      frame_writes = frame_writes + 1;
      if (frame_writes == 384) begin
        frame_cycles = cycle - frame_begin;
        if (frame_cycles > frame_worst) begin
          frame_worst = frame_cycles;
        end
        frame_writes = 0;
        frame_begin <= 0;
      end
    end
  end

  initial begin : despreader
    int segment;
    segment = 0;
    wait (rst_n);
    repeat (3) @(posedge clk);
    restart(0);
    for (int index = 0; index < receiver_count; index++) begin
      if (segment == 0 && index == config_words[6]) begin
        wait (!busy && pub_empty && words_seen == (index / 16) * 192);
        segment = 1;
        restart(1);
      end
      // a frame is despread only after the last one's frame_done, as frame control does, and its
      // receiver 0 is prepared 60 cycles later
      if (index % 16 == 0 && frame_dones < index / 16) begin
        while (frame_dones < index / 16) begin
          @(negedge clk);
        end
        repeat (60) @(negedge clk);
      end

      // inputs change at the falling edge, clear of the engine's sampling edge
      repeat ($urandom_range(gap_limit, 0)) @(negedge clk);
      presented = index;
      rx_index = receivers[index][1171 -: 4];
      rx_noise = receivers[index][1167 -: 16];
      rx_valid = 1'b1;
      @(negedge clk);
      while (!rx_release) begin
        @(negedge clk);
      end
      @(negedge clk);
      rx_valid = 1'b0;
    end
  end

  // gd_ready and hold patterns
  initial begin : ready_pattern
    wait (rst_n);
    if (mode == "stress") begin
      forever begin
        @(negedge clk);
        if ($urandom_range(99, 0) < 2) begin
          gd_ready = 1'b0;
          repeat ($urandom_range(150, 20)) @(negedge clk);
        end
        gd_ready = $urandom_range(3, 0) != 0;
        hold = $urandom_range(9, 0) == 0;
      end
    end
  end

  // snapshots: word 0, then words 1 to 4, while updates run; each record read must be one that
  // the pair held between the request of word 0 and the answer of word 4
  int snapshots = 0;
  int torn_windows = 0;

  initial begin : snapshot_agent
    logic [159:0] candidates [8];
    int           candidate_count;
    logic [159:0] assembled;
    int           pair;
    int           writes_before;
    wait (rst_n);
    repeat (400) @(posedge clk);
    forever begin
      repeat ($urandom_range(40, 1)) @(negedge clk);
      pair = $urandom_range(PAIRS - 1, 0);
      candidates[0] = shadow[pair];
      candidate_count = 1;
      writes_before = writes_seen;
      for (int word = 0; word < 5; word++) begin
        snap_req = 1'b1;
        snap_addr = {8'(pair), 3'(word)};
        @(negedge clk);
        snap_req = 1'b0;
        while (!snap_ack) begin
          @(negedge clk);
          if (candidates[candidate_count - 1] !== shadow[pair] && candidate_count < 8) begin
            candidates[candidate_count] = shadow[pair];
            candidate_count++;
          end
        end
        assembled[32 * word +: 32] = snap_data;
        repeat ($urandom_range(12, 0)) @(negedge clk);
        if (candidates[candidate_count - 1] !== shadow[pair] && candidate_count < 8) begin
          candidates[candidate_count] = shadow[pair];
          candidate_count++;
        end
      end
      begin
        logic matched;
        matched = 1'b0;
        for (int index = 0; index < candidate_count; index++) begin
          matched |= assembled === candidates[index];
        end
        if (!matched) begin
          fail($sformatf("snapshot of pair %0d: %h is no record the pair held", pair, assembled));
        end
        if (assembled !== shadow[pair]) begin
          torn_windows++;
        end
      end
      snapshots++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/rls/vectors";
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "measure";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/receivers.hex"}, receivers);
    $readmemh({folder, "/writes.hex"}, writes);
    $readmemh({folder, "/words.hex"}, words);
    receiver_count = config_words[0];
    write_count = config_words[1];
    word_count = config_words[2];
    if (mode == "stress") begin
      gap_limit = 30;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin : finish
    longint limit;
    limit = 400000;
    wait (rst_n);
    while (words_seen < word_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (words_seen != word_count || writes_seen != write_count) begin
      fail($sformatf("%0d of %0d words and %0d of %0d writes after %0d cycles", words_seen,
                     word_count, writes_seen, write_count, cycle));
    end
    if (frame_dones != receiver_count / 16) begin
      fail($sformatf("%0d frame_done pulses for %0d frames", frame_dones, receiver_count / 16));
    end
    if (snapshots < 10) begin
      fail("too few snapshots");
    end
    $display("LANES %0d mode %s: %0d writes, %0d words, %0d snapshots (%0d with a write inside)",
             LANES, mode, writes_seen, words_seen, snapshots, torn_windows);
    $display("FIGURE update_cycles_unit %0d", frame_worst);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
