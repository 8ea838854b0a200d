// Correlator. Every sample is multiplied by the conjugate of both tone phasors, and the rounded
// products are added into running sums per receiver, tone and I/Q. The sums of the 16 receivers sit
// in 16 slots written in turn, one per sample, so the slot about to be written holds the sum of the
// receiver whose next sample has arrived. On the last instant of a chirp each new sum is also
// written to the store.
module correlator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               sample_valid,
    input  logic [11:0]        sample_i,
    input  logic [11:0]        sample_q,
    input  logic               chirp_first,
    input  logic               sum_write,
    input  logic [8:0]         sum_addr,
    input  logic               sum_frame_end,
    input  logic signed [11:0] tone1_cos,
    input  logic signed [11:0] tone1_sin,
    input  logic signed [11:0] tone2_cos,
    input  logic signed [11:0] tone2_sin,
    output logic               wr_en,
    output logic [8:0]         wr_addr,
    output logic [95:0]        wr_data,
    output logic               frame_written
);

  // Operand stage
  logic               operand_valid;
  logic               operand_first;
  logic               operand_write;
  logic               operand_end;
  logic [8:0]         operand_addr;
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_write <= 1'b0;
      operand_end <= 1'b0;
    end else begin
      operand_valid <= sample_valid;
      operand_write <= sum_write;
      operand_end <= sum_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= chirp_first;
    operand_addr <= sum_addr;
    operand_i <= sample_i;
    operand_q <= sample_q;
  end

  // Product stage
  // No phasor part reaches -2048, so every product fits 23 bits.
  logic               product_valid;
  logic               product_first;
  logic               product_write;
  logic               product_end;
  logic [8:0]         product_addr;
  logic signed [22:0] tone1_ic;
  logic signed [22:0] tone1_qs;
  logic signed [22:0] tone1_qc;
  logic signed [22:0] tone1_is;
  logic signed [22:0] tone2_ic;
  logic signed [22:0] tone2_qs;
  logic signed [22:0] tone2_qc;
  logic signed [22:0] tone2_is;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_write <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_write <= operand_write;
      product_end <= operand_end;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_addr <= operand_addr;
    tone1_ic <= operand_i * tone1_cos;
    tone1_qs <= operand_q * tone1_sin;
    tone1_qc <= operand_q * tone1_cos;
    tone1_is <= operand_i * tone1_sin;
    tone2_ic <= operand_i * tone2_cos;
    tone2_qs <= operand_q * tone2_sin;
    tone2_qc <= operand_q * tone2_cos;
    tone2_is <= operand_i * tone2_sin;
  end

  // Rounded stage
  // (v + 2^10) >> 11 of a sum below 2^23 in magnitude leaves 13 bits.
  function automatic logic signed [12:0] rounded(input logic signed [22:0] left,
                                                 input logic signed [22:0] right,
                                                 input logic subtract);
    logic signed [23:0] total;
    if (subtract) begin
      total = 24'(left) - 24'(right);
    end else begin
      total = 24'(left) + 24'(right);
    end
    rounded = 13'((total + 24'sd1024) >>> 11);
  endfunction

  logic               round_valid;
  logic               round_first;
  logic               round_write;
  logic               round_end;
  logic [8:0]         round_addr;
  logic signed [12:0] tone1_re;
  logic signed [12:0] tone1_im;
  logic signed [12:0] tone2_re;
  logic signed [12:0] tone2_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_write <= 1'b0;
      round_end <= 1'b0;
    end else begin
      round_valid <= product_valid;
      round_write <= product_write;
      round_end <= product_end;
    end
  end

  always_ff @(posedge clk) begin
    round_first <= product_first;
    round_addr <= product_addr;
    tone1_re <= rounded(tone1_ic, tone1_qs, 1'b0);
    tone1_im <= rounded(tone1_qc, tone1_is, 1'b1);
    tone2_re <= rounded(tone2_ic, tone2_qs, 1'b0);
    tone2_im <= rounded(tone2_qc, tone2_is, 1'b1);
  end

  // Accumulator stage
  // Each slot takes a clock only when its receiver's sample arrives, one sample in 16.
  logic [95:0] sums [16];
  logic [3:0]  slot;
  logic [95:0] head;
  logic [95:0] restart;
  logic [95:0] updated;
  logic [95:0] newest;
  logic [15:0] slot_clk;
  logic        newest_clk;

  assign head = sums[slot];
  assign restart = round_first ? 96'd0 : head;
  assign updated[23:0] = restart[23:0] + 24'(tone1_re);
  assign updated[47:24] = restart[47:24] + 24'(tone1_im);
  assign updated[71:48] = restart[71:48] + 24'(tone2_re);
  assign updated[95:72] = restart[95:72] + 24'(tone2_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'd0;
    end else if (round_valid) begin
      slot <= slot + 4'd1;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : slot_gate
    logic        slot_en;
    logic [95:0] sum;

    assign slot_en = round_valid & (slot == 4'(entry));

    clock_gate u_gate (
      .clk  (clk),
      .en   (slot_en),
      .te   (scan_en),
      .gclk (slot_clk[entry])
    );

    always_ff @(posedge slot_clk[entry]) begin
      sum <= updated;
    end

    assign sums[entry] = sum;
  end

  // The newest sum goes to the store.
  clock_gate u_newest_gate (
    .clk  (clk),
    .en   (round_valid),
    .te   (scan_en),
    .gclk (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest <= updated;
  end

  // Store write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      frame_written <= 1'b0;
    end else begin
      wr_en <= round_write;
      frame_written <= round_end;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= round_addr;
  end

  assign wr_data = newest;

endmodule
