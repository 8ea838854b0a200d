// One RLS lane: a whole update of one pair on one multiplier, a new update every 16 cycles.
// An update follows a fixed schedule of steps counted from its state read (step 0): the record and
// the pair value arrive in step 3, the reciprocal of the innovation variance is refined by one
// Newton step, and the eleven products come back in steps 10 to 27, each at its own step modulo 16.
// Two updates overlap, so the values used after step 12 move to a second (late) bank at step 12,
// where the new record is built in place and handed to the engine in step 28.

module rls_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         start_tone,
  input  logic [3:0]   start_tx,
  input  logic [15:0]  weight,
  input  logic [3:0]   forget_shift,
  input  logic [143:0] record_in,
  input  logic [47:0]  row,
  output logic         busy,
  output logic         row_step,
  output logic         write_step,
  output logic         tone_early,
  output logic [3:0]   tx_early,
  output logic         tone_late,
  output logic [3:0]   tx_late,
  output logic [159:0] record_out,
  output logic [3:0]   flags
);

  localparam int LAST_STEP = 28;
  localparam logic [16:0] GAIN_MAX = 17'h1FFFF;

  logic [LAST_STEP:0] step;

  // early bank, steps 3 to 12
  logic signed [23:0] g_i_early;
  logic signed [23:0] g_q_early;
  logic signed [23:0] s_i_early;
  logic signed [23:0] s_q_early;
  logic        [15:0] p11_early;
  logic        [15:0] p22_early;
  logic signed [15:0] p12_early;
  logic signed [23:0] row_i_early;
  logic signed [23:0] row_q_early;

  // reciprocal and gains
  logic        [17:0] variance;
  logic        [4:0]  exponent;
  logic        [17:0] mantissa;
  logic        [16:0] seed;
  logic        [16:0] seed_next;
  logic        [16:0] inverse;
  logic        [16:0] gain1;
  logic        [16:0] gain2;

  // late bank, steps 13 to 28
  logic signed [23:0] g_i_late;
  logic signed [23:0] g_q_late;
  logic signed [23:0] s_i_late;
  logic signed [23:0] s_q_late;
  logic        [15:0] p11_late;
  logic        [15:0] p22_late;
  logic signed [15:0] p12_late;
  logic        [16:0] u_late;
  logic        [16:0] w_late;
  logic signed [23:0] e_i_late;
  logic signed [23:0] e_q_late;
  logic signed [18:0] covariance;

  // multiplier
  logic signed [23:0] operand_a;
  logic        [16:0] operand_b;
  logic signed [40:0] product;

  // step chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[LAST_STEP-1:0], start};
    end
  end

  assign busy = |step;
  assign row_step = step[2];
  assign write_step = step[LAST_STEP];

  // Register clocks
  // Each register bank takes a clock only in the steps that load it. Steps 16 apart can be high
  // together, but no two steps of one bank's enable can.
  localparam int EARLY = 0;
  localparam int VARIANCE = 1;
  localparam int NORMAL = 2;
  localparam int SEED = 3;
  localparam int INVERSE = 4;
  localparam int GAIN1 = 5;
  localparam int GAIN2 = 6;
  localparam int COVARIANCE = 7;
  localparam int LATE = 8;
  localparam int G_I = 9;
  localparam int G_Q = 10;
  localparam int S_I = 11;
  localparam int S_Q = 12;
  localparam int P11 = 13;
  localparam int P22 = 14;
  localparam int P12 = 15;
  localparam int BANKS = 16;

  logic [BANKS-1:0] bank_en;
  logic [BANKS-1:0] bank_clk;

  assign bank_en[EARLY] = step[3];
  assign bank_en[VARIANCE] = step[4];
  assign bank_en[NORMAL] = step[5];
  assign bank_en[SEED] = step[6];
  assign bank_en[INVERSE] = step[13];
  assign bank_en[GAIN1] = step[16];
  assign bank_en[GAIN2] = step[17];
  assign bank_en[COVARIANCE] = step[20] | step[21] | step[22];
  assign bank_en[LATE] = step[12];
  assign bank_en[G_I] = step[12] | step[23];
  assign bank_en[G_Q] = step[12] | step[24];
  assign bank_en[S_I] = step[12] | step[25];
  assign bank_en[S_Q] = step[12] | step[27];
  assign bank_en[P11] = step[12] | step[21];
  assign bank_en[P22] = step[12] | step[22];
  assign bank_en[P12] = step[12] | step[23] | step[24];

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_gate
    clock_gate u_gate (
      .clk  (clk),
      .en   (bank_en[bank]),
      .te   (scan_en),
      .gclk (bank_clk[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tone_early <= start_tone;
      tx_early <= start_tx;
    end
  end

  // step 3: record and pair value
  always_ff @(posedge bank_clk[EARLY]) begin
    g_i_early <= record_in[23:0];
    g_q_early <= record_in[47:24];
    s_i_early <= record_in[71:48];
    s_q_early <= record_in[95:72];
    p11_early <= record_in[111:96];
    p22_early <= record_in[127:112];
    p12_early <= record_in[143:128];
    row_i_early <= row[23:0];
    row_q_early <= row[47:24];
  end

  // step 4: innovation variance S = p11 + p22 + 2 d p12 + R
  logic [17:0] variance_sum;

  always_comb begin
    if (tone_early) begin
      variance_sum = 18'(p11_early) + 18'(p22_early) + 18'(weight) + (18'(p12_early) <<< 1);
    end else begin
      variance_sum = 18'(p11_early) + 18'(p22_early) + 18'(weight) - (18'(p12_early) <<< 1);
    end
  end

  always_ff @(posedge bank_clk[VARIANCE]) begin
    variance <= variance_sum;
  end

  // step 5: S = mantissa * 2^(exponent - 17), mantissa in [2^17, 2^18)
  logic [4:0] leading_one;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 1; bit_index < 18; bit_index++) begin
      if (variance[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge bank_clk[NORMAL]) begin
    exponent <= leading_one;
    mantissa <= variance << (5'd17 - leading_one);
  end

  // step 6: seed of 1 / mantissa
  rls_seed_rom u_seed_rom (
    .index (mantissa[16:10]),
    .seed  (seed_next)
  );

  always_ff @(posedge bank_clk[SEED]) begin
    seed <= seed_next;
  end

  // step 10: error of the seed, (2^34 - mantissa * seed) / 16, rounded
  logic signed [23:0] seed_error;

  assign seed_error = 24'((28'd8 - product[27:0]) >> 4);

  // step 13: one Newton step, x1 = x0 + x0 * error
  logic [17:0] refined;
  logic [16:0] inverse_next;

  assign refined = 18'(seed) + 18'($signed(product[40:30])) + 18'(product[29]);
  assign inverse_next = refined[17] ? GAIN_MAX : refined[16:0];

  always_ff @(posedge bank_clk[INVERSE]) begin
    inverse <= inverse_next;
  end

  // steps 16 and 17: gains u / S and w / S in Q0.17
  logic [34:0] gain_shifted;
  logic [33:0] gain_rounded;
  logic [16:0] gain_next;

  assign gain_shifted = {product[33:0], 1'b0} >> exponent;
  assign gain_rounded = gain_shifted[34:1] + 34'(gain_shifted[0]);
  assign gain_next = (gain_rounded > 34'(GAIN_MAX)) ? GAIN_MAX : gain_rounded[16:0];

  always_ff @(posedge bank_clk[GAIN1]) begin
    gain1 <= gain_next;
  end

  always_ff @(posedge bank_clk[GAIN2]) begin
    gain2 <= gain_next;
  end

  // multiplier operands, one issue step at a time
  always_comb begin
    operand_a = '0;
    operand_b = '0;
    case (1'b1)
      step[7]: begin
        operand_a = 24'(mantissa);
        operand_b = seed;
      end
      step[10]: begin
        operand_a = seed_error;
        operand_b = seed;
      end
      step[13]: begin
        operand_a = 24'(u_late);
        operand_b = inverse_next;
      end
      step[14]: begin
        operand_a = 24'(w_late);
        operand_b = inverse;
      end
      step[17]: begin
        operand_a = 24'(u_late);
        operand_b = gain1;
      end
      step[18]: begin
        operand_a = 24'(w_late);
        operand_b = gain2;
      end
      step[19]: begin
        operand_a = 24'(u_late);
        operand_b = gain2;
      end
      step[20]: begin
        operand_a = e_i_late;
        operand_b = gain1;
      end
      step[21]: begin
        operand_a = e_q_late;
        operand_b = gain1;
      end
      step[22]: begin
        operand_a = e_i_late;
        operand_b = gain2;
      end
      step[24]: begin
        operand_a = e_q_late;
        operand_b = gain2;
      end
      default: begin
      end
    endcase
  end

  rls_multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // step 12: innovation, u = p11 + d p12 and w = p22 + d p12 for the late bank
  logic signed [25:0] error_i;
  logic signed [25:0] error_q;
  logic [16:0] u_sum;
  logic [16:0] w_sum;

  always_comb begin
    if (tone_early) begin
      error_i = 26'(row_i_early) - 26'(g_i_early) - 26'(s_i_early);
      error_q = 26'(row_q_early) - 26'(g_q_early) - 26'(s_q_early);
      u_sum = 17'(p11_early) + 17'(p12_early);
      w_sum = 17'(p22_early) + 17'(p12_early);
    end else begin
      error_i = 26'(row_i_early) - 26'(g_i_early) + 26'(s_i_early);
      error_q = 26'(row_q_early) - 26'(g_q_early) + 26'(s_q_early);
      u_sum = 17'(p11_early) - 17'(p12_early);
      w_sum = 17'(p22_early) - 17'(p12_early);
    end
  end

  function automatic logic signed [23:0] saturate24(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'sh7FFFFF;
    end
    if (value < -26'sd8388608) begin
      return -24'sh800000;
    end
    return value[23:0];
  endfunction

  logic signed [23:0] e_i_next;
  logic signed [23:0] e_q_next;
  logic               innovation_clipped;

  assign e_i_next = saturate24(error_i);
  assign e_q_next = saturate24(error_q);
  assign innovation_clipped = (26'(e_i_next) != error_i) | (26'(e_q_next) != error_q);

  // rounded product / 2^17
  logic signed [23:0] correction;

  assign correction = product[40:17] + 24'(product[16]);

  // forgetting P + (P >> k) of the value in the covariance register
  logic signed [19:0] forgotten;
  logic        [15:0] floor_value;
  logic        [15:0] diagonal_next;
  logic               diagonal_floor;
  logic signed [15:0] cross_next;

  assign forgotten = 20'(covariance) + 20'(covariance >>> forget_shift);
  assign floor_value = 16'd1 << forget_shift;

  always_comb begin
    if (forgotten < 0) begin
      diagonal_next = '0;
    end else if (forgotten > 20'sd65535) begin
      diagonal_next = 16'hFFFF;
    end else begin
      diagonal_next = forgotten[15:0];
    end
    diagonal_floor = diagonal_next < floor_value;
    if (diagonal_floor) begin
      diagonal_next = floor_value;
    end
  end

  always_comb begin
    if (forgotten > 20'sd32767) begin
      cross_next = 16'sh7FFF;
    end else if (forgotten < -20'sd32768) begin
      cross_next = -16'sh8000;
    end else begin
      cross_next = forgotten[15:0];
    end
  end

  // p12 bound: |p12| <= min(p11, p22), so u, w and S stay positive
  logic [15:0] bound;
  logic signed [15:0] bounded;
  logic               bound_hit;

  assign bound = (p11_late < p22_late) ? p11_late : p22_late;

  always_comb begin
    bound_hit = 1'b1;
    if (17'(p12_late) > $signed({1'b0, bound})) begin
      bounded = 16'(bound);
    end else if (17'(p12_late) < -$signed({1'b0, bound})) begin
      bounded = 16'(-$signed({1'b0, bound}));
    end else begin
      bounded = p12_late;
      bound_hit = 1'b0;
    end
  end

  // covariance difference p - round(product / 2^17), steps 20 to 22
  always_ff @(posedge bank_clk[COVARIANCE]) begin
    if (step[22]) begin
      if (tone_late) begin
        covariance <= 19'(p12_late) - 19'(correction);
      end else begin
        covariance <= 19'(p12_late) + 19'(correction);
      end
    end else if (step[21]) begin
      covariance <= 19'(p22_late) - 19'(correction);
    end else begin
      covariance <= 19'(p11_late) - 19'(correction);
    end
  end

  // late bank: loaded at step 12, then updated in place
  logic signed [24:0] state_sum;
  logic signed [23:0] state_old;
  logic               state_negate;

  always_comb begin
    state_old = g_i_late;
    state_negate = 1'b0;
    if (step[24]) begin
      state_old = g_q_late;
    end
    if (step[25]) begin
      state_old = s_i_late;
      state_negate = ~tone_late;
    end
    if (step[27]) begin
      state_old = s_q_late;
      state_negate = ~tone_late;
    end
    if (state_negate) begin
      state_sum = 25'(state_old) - 25'(correction);
    end else begin
      state_sum = 25'(state_old) + 25'(correction);
    end
  end

  logic signed [23:0] state_next;
  logic               state_clipped;

  assign state_next = saturate24(26'(state_sum));
  assign state_clipped = 25'(state_next) != state_sum;

  always_ff @(posedge bank_clk[LATE]) begin
    tone_late <= tone_early;
    tx_late <= tx_early;
    u_late <= u_sum;
    w_late <= w_sum;
    e_i_late <= e_i_next;
    e_q_late <= e_q_next;
  end

  always_ff @(posedge bank_clk[G_I]) begin
    g_i_late <= step[23] ? state_next : g_i_early;
  end

  always_ff @(posedge bank_clk[G_Q]) begin
    g_q_late <= step[24] ? state_next : g_q_early;
  end

  always_ff @(posedge bank_clk[S_I]) begin
    s_i_late <= step[25] ? state_next : s_i_early;
  end

  always_ff @(posedge bank_clk[S_Q]) begin
    s_q_late <= step[27] ? state_next : s_q_early;
  end

  always_ff @(posedge bank_clk[P11]) begin
    p11_late <= step[21] ? diagonal_next : p11_early;
  end

  always_ff @(posedge bank_clk[P22]) begin
    p22_late <= step[22] ? diagonal_next : p22_early;
  end

  always_ff @(posedge bank_clk[P12]) begin
    if (step[24]) begin
      p12_late <= bounded;
    end else if (step[23]) begin
      p12_late <= cross_next;
    end else begin
      p12_late <= p12_early;
    end
  end

  always_ff @(posedge clk) begin
    if (step[12]) begin
      flags <= {3'b000, innovation_clipped};
    end
    if (step[21] || step[22]) begin
      flags[2] <= flags[2] | diagonal_floor;
    end
    if (step[23] || step[24] || step[25] || step[27]) begin
      flags[1] <= flags[1] | state_clipped;
    end
    if (step[24]) begin
      flags[3] <= bound_hit;
    end
  end

  // p12_q stays zero: the regressor is real, so P is real
  assign record_out = {16'd0, p12_late, p22_late, p11_late, s_q_late, s_i_late, g_q_late, g_i_late};

endmodule
