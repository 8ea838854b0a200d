// Publish: gain and delay of each pair after its tone-2 update, on a 64-bit valid/ready port.
// The 12 entries, one per transmitter, hold the receiver in hand; the delay is the angle of
// (g + s) minus the angle of (g - s), both from one CORDIC, which is the angle of (g+s)(g-s)*.
// Entries leave in transmitter order when the port takes them, and the engine starts the next
// receiver only when all 12 have left (pub_empty). The unit drives a port, so every flop with a
// reset takes it synchronously, from the copy of the core reset that is asserted at an edge.

module publish (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // engine
  input  logic        pub_valid,
  input  logic [7:0]  pub_pair,
  input  logic [23:0] pub_g_i,
  input  logic [23:0] pub_g_q,
  input  logic [23:0] pub_s_i,
  input  logic [23:0] pub_s_q,
  input  logic [3:0]  pub_flags,
  output logic        pub_empty,

  // gain and delay port
  input  logic        gd_ready,
  output logic        gd_valid,
  output logic [63:0] gd_data
);

  localparam int ENTRIES = 12;
  localparam logic [3:0] LAST_ENTRY = 4'(ENTRIES - 1);

  logic signed [23:0] g_i [ENTRIES];
  logic signed [23:0] g_q [ENTRIES];
  logic signed [23:0] s_i [ENTRIES];
  logic signed [23:0] s_q [ENTRIES];
  logic [3:0]         flags [ENTRIES];
  logic [15:0]        delay [ENTRIES];
  logic [ENTRIES-1:0] full;
  logic [3:0]         rx;

  logic [3:0] issue_index;
  logic [3:0] issue_slot;
  logic       issue_lower;
  logic [3:0] result_index;
  logic [3:0] out_index;
  logic [3:0] out_slot;
  logic       issue;
  logic       result;
  logic       load;
  logic       out_rst_n;

  assign pub_empty = ~|full;

  // entries, written by transmitter
  // Each entry's record takes a clock only when it is written.
  logic [ENTRIES-1:0] record_clk;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : record_gate
    logic               record_en;
    logic signed [23:0] g_i_held;
    logic signed [23:0] g_q_held;
    logic signed [23:0] s_i_held;
    logic signed [23:0] s_q_held;
    logic [3:0]         flags_held;

    assign record_en = pub_valid & (pub_pair[7:4] == 4'(entry));

    clock_gate u_gate (
      .clk  (clk),
      .en   (record_en),
      .te   (scan_en),
      .gclk (record_clk[entry])
    );

    always_ff @(posedge record_clk[entry]) begin
      g_i_held <= pub_g_i;
      g_q_held <= pub_g_q;
      s_i_held <= pub_s_i;
      s_q_held <= pub_s_q;
      flags_held <= pub_flags;
    end

    assign g_i[entry] = g_i_held;
    assign g_q[entry] = g_q_held;
    assign s_i[entry] = s_i_held;
    assign s_q[entry] = s_q_held;
    assign flags[entry] = flags_held;
  end

  always_ff @(posedge clk) begin
    if (pub_valid) begin
      rx <= pub_pair[3:0];
    end
  end

  // issue g + s, then g - s, folded into the right half plane
  logic signed [25:0] x_direct;
  logic signed [25:0] y_direct;
  logic signed [25:0] x_negated;
  logic signed [25:0] y_negated;
  logic               fold_valid;
  logic               fold_tag;
  logic signed [25:0] fold_x;
  logic signed [25:0] fold_y;
  logic [18:0]        fold_turn;

  // issue_index stops at ENTRIES once a burst is done, so reads use a slot that stays in range.
  assign issue_slot = (issue_index < 4'(ENTRIES)) ? issue_index : '0;
  assign issue = (issue_index != 4'(ENTRIES)) & full[issue_slot];

  always_comb begin
    if (issue_lower) begin
      x_direct = 26'(g_i[issue_slot]) - 26'(s_i[issue_slot]);
      y_direct = 26'(g_q[issue_slot]) - 26'(s_q[issue_slot]);
      x_negated = 26'(s_i[issue_slot]) - 26'(g_i[issue_slot]);
      y_negated = 26'(s_q[issue_slot]) - 26'(g_q[issue_slot]);
    end else begin
      x_direct = 26'(g_i[issue_slot]) + 26'(s_i[issue_slot]);
      y_direct = 26'(g_q[issue_slot]) + 26'(s_q[issue_slot]);
      x_negated = -26'(g_i[issue_slot]) - 26'(s_i[issue_slot]);
      y_negated = -26'(g_q[issue_slot]) - 26'(s_q[issue_slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    fold_tag <= issue_lower;
    if (x_direct < 0) begin
      fold_x <= x_negated;
      fold_y <= y_negated;
      fold_turn <= 19'h40000;
    end else begin
      fold_x <= x_direct;
      fold_y <= y_direct;
      fold_turn <= '0;
    end
  end

  logic        angle_valid;
  logic        angle_lower;
  logic [18:0] angle;
  logic [18:0] angle_upper;
  logic [15:0] delay_next;

  publish_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fold_valid),
    .in_tag    (fold_tag),
    .in_x      (fold_x),
    .in_y      (fold_y),
    .in_turn   (fold_turn),
    .out_valid (angle_valid),
    .out_tag   (angle_lower),
    .out_turn  (angle)
  );

  // delay = angle(g + s) - angle(g - s), rounded to 16 bits
  assign result = angle_valid & angle_lower;
  assign delay_next = 16'((angle_upper - angle + 19'd4) >> 3);

  always_ff @(posedge clk) begin
    if (angle_valid & ~angle_lower) begin
      angle_upper <= angle;
    end
  end

  logic [ENTRIES-1:0] delay_clk;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : delay_gate
    logic        delay_en;
    logic [15:0] delay_held;

    assign delay_en = result & (result_index == 4'(entry));

    clock_gate u_gate (
      .clk  (clk),
      .en   (delay_en),
      .te   (scan_en),
      .gclk (delay_clk[entry])
    );

    always_ff @(posedge delay_clk[entry]) begin
      delay_held <= delay_next;
    end

    assign delay[entry] = delay_held;
  end

  // output word
  function automatic logic [17:0] round_gain(input logic signed [23:0] value);
    logic signed [18:0] rounded;
    rounded = 19'((25'(value) + 25'sd32) >>> 6);
    if (rounded > 19'sd131071) begin
      return 18'h1FFFF;
    end
    return rounded[17:0];
  endfunction

  // out_index stays below ENTRIES after a reset, but the equivalence check starts from any state,
  // so the reads use a slot that stays in range there too.
  assign out_slot = (out_index < 4'(ENTRIES)) ? out_index : '0;

  // The port clears one edge after the rest of publish, at the third or fourth cal_clk edge of a
  // core reset, so a word on it stays whole and can be taken until then.
  always_ff @(posedge clk) begin
    out_rst_n <= rst_n;
  end

  assign load = (out_index != result_index) & (~gd_valid | gd_ready);

  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      gd_valid <= 1'b0;
      gd_data <= '0;
    end else if (load) begin
      gd_valid <= 1'b1;
      gd_data <= {out_index, rx, round_gain(g_i[out_slot]), round_gain(g_q[out_slot]),
                  delay[out_slot], flags[out_slot]};
    end else if (gd_ready) begin
      gd_valid <= 1'b0;
    end
  end

  // pointers run 0 to 12 and return to 0 with the last word of the receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      issue_index <= '0;
      issue_lower <= 1'b0;
      result_index <= '0;
      out_index <= '0;
    end else begin
      if (pub_valid) begin
        full[pub_pair[7:4]] <= 1'b1;
      end
      if (issue) begin
        issue_lower <= ~issue_lower;
        if (issue_lower) begin
          issue_index <= issue_index + 4'd1;
        end
      end
      if (result) begin
        result_index <= result_index + 4'd1;
      end
      if (load) begin
        full[out_index] <= 1'b0;
        out_index <= out_index + 4'd1;
        if (out_index == LAST_ENTRY) begin
          issue_index <= '0;
          result_index <= '0;
          out_index <= '0;
        end
      end
    end
  end

endmodule
