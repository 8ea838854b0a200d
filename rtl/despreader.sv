// Despreader. For each receiver of a finished bank it reads the 16 chirp words twice and adds them
// up with the signs of the Hadamard code, rows 0 to 7 on the first pass and rows 8 to 15 on the
// second. Rows 0 to 11 collect in a prepare buffer, which moves to the held buffer that the RLS
// engine reads as soon as that one is free. Rows 12 to 15 are squared into the noise sum N, which
// gives the receiver's weight R.
module despreader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        start_bank,
    input  logic [4:0]  cfg_noise_shift,
    input  logic [15:0] cfg_r_min,
    output logic        store_req,
    output logic [8:0]  store_addr,
    input  logic        store_grant,
    input  logic        store_valid,
    input  logic [95:0] store_data,
    output logic        rx_valid,
    output logic [3:0]  rx_index,
    output logic [15:0] rx_noise,
    output logic [47:0] rd_data,
    input  logic        rd_tone,
    input  logic [3:0]  rd_tx,
    input  logic        rx_release
);

  // Receiver sequence
  logic       frame_pending;
  logic       bank;
  logic [3:0] receiver;
  logic       preparing;
  logic       begin_receiver;
  logic       receiver_done;
  logic       prep_full;

  assign begin_receiver = frame_pending & ~preparing & ~prep_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      receiver <= 4'd0;
      preparing <= 1'b0;
    end else if (start) begin
      frame_pending <= 1'b1;
      receiver <= 4'd0;
    end else if (receiver_done) begin
      frame_pending <= receiver != 4'd15;
      receiver <= receiver + 4'd1;
      preparing <= 1'b0;
    end else if (begin_receiver) begin
      preparing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank <= start_bank;
    end
  end

  // Reads, chirps 0 to 15 twice
  logic [5:0] read_count;

  assign store_req = preparing & ~read_count[5];
  assign store_addr = {bank, read_count[3:0], receiver};

  always_ff @(posedge clk) begin
    if (begin_receiver) begin
      read_count <= 6'd0;
    end else if (store_grant) begin
      read_count <= read_count + 6'd1;
    end
  end

  // Accumulation
  // Word n of the reply is chirp n[3:0] on pass n[4]. Row 8 * pass + j takes the chirp with the sign
  // (-1)^popcount(row & chirp). Each sum starts from 8, so bits [27:4] are the row divided by 16
  // with rounding.
  logic [4:0]         word_count;
  logic               first_word;
  logic [7:0]         subtract;
  logic               pass_done;
  logic               second_pass;
  logic signed [27:0] sums [4][8];

  assign first_word = word_count[3:0] == 4'd0;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      subtract[row] = ^(3'(row) & word_count[2:0]) ^ (word_count[4] & word_count[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_receiver) begin
      word_count <= 5'd0;
    end else if (store_valid) begin
      word_count <= word_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= store_valid & (word_count[3:0] == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    second_pass <= word_count[4];
  end

  logic sums_clk;

  clock_gate u_sums_gate (
    .clk  (clk),
    .en   (store_valid),
    .te   (scan_en),
    .gclk (sums_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lane_sums
    logic signed [27:0] chirp_value;

    assign chirp_value = 28'(signed'(store_data[24 * lane +: 24]));

    for (genvar row = 0; row < 8; row++) begin : row_sum
      logic signed [27:0] base;

      assign base = first_word ? 28'sd8 : sums[lane][row];

      always_ff @(posedge sums_clk) begin
        sums[lane][row] <= subtract[row] ? base - chirp_value : base + chirp_value;
      end
    end
  end

  // Prepare buffer
  logic [95:0] first_rows [8];
  logic [95:0] second_rows [4];
  logic [95:0] prep_rows [12];
  logic [3:0]  prep_index;
  logic [15:0] prep_weight;

  // Rows 0 to 7 load at the end of the first pass, rows 8 to 11 at the end of the second.
  logic first_rows_en;
  logic first_rows_clk;
  logic second_rows_en;
  logic second_rows_clk;

  assign first_rows_en = pass_done & ~second_pass;
  assign second_rows_en = pass_done & second_pass;

  clock_gate u_first_rows_gate (
    .clk  (clk),
    .en   (first_rows_en),
    .te   (scan_en),
    .gclk (first_rows_clk)
  );

  clock_gate u_second_rows_gate (
    .clk  (clk),
    .en   (second_rows_en),
    .te   (scan_en),
    .gclk (second_rows_clk)
  );

  always_ff @(posedge first_rows_clk) begin
    for (int row = 0; row < 8; row++) begin
      first_rows[row] <= {sums[3][row][27:4], sums[2][row][27:4], sums[1][row][27:4], sums[0][row][27:4]};
    end
  end

  always_ff @(posedge second_rows_clk) begin
    for (int row = 0; row < 4; row++) begin
      second_rows[row] <= {sums[3][row][27:4], sums[2][row][27:4], sums[1][row][27:4], sums[0][row][27:4]};
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      prep_rows[row] = first_rows[row];
    end
    for (int row = 0; row < 4; row++) begin
      prep_rows[8 + row] = second_rows[row];
    end
  end

  // Noise rows
  // Sums 4 to 7 of the second pass hold rows 12 to 15 and stay put while their 16 parts are squared
  // one a cycle. Every despread value is below 2^22 in magnitude (the accumulator bound), so the
  // squarer takes 22 bits and N stays below 2^47.
  logic               noise_active;
  logic [3:0]         noise_count;
  logic signed [23:0] noise_value;
  logic [21:0]        magnitude;
  logic               last_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_active <= 1'b0;
    end else if (pass_done && second_pass) begin
      noise_active <= 1'b1;
    end else if (last_part) begin
      noise_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!noise_active) begin
      noise_count <= 4'd0;
    end else begin
      noise_count <= noise_count + 4'd1;
    end
  end

  assign noise_value = sums[noise_count[1:0]][3'd4 + 3'(noise_count[3:2])][27:4];
  assign magnitude = noise_value[23] ? 22'(-noise_value) : 22'(noise_value);
  assign last_part = noise_active & (noise_count == 4'd15);

  // Squarer, split at bit 11 so that each multiplier is at most 11 x 11
  logic [2:0]  square_valid;
  logic [4:0]  square_last;
  logic [21:0] square_in;
  logic [21:0] square_high;
  logic [21:0] square_cross;
  logic [21:0] square_low;
  logic [43:0] square;
  logic [46:0] noise_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 3'd0;
      square_last <= 5'd0;
    end else begin
      square_valid <= {square_valid[1:0], noise_active};
      square_last <= {square_last[3:0], last_part};
    end
  end

  always_ff @(posedge clk) begin
    square_in <= magnitude;
    square_high <= square_in[21:11] * square_in[21:11];
    square_cross <= square_in[21:11] * square_in[10:0];
    square_low <= square_in[10:0] * square_in[10:0];
    square <= {square_high, 22'd0} + 44'({square_cross, 12'd0}) + 44'(square_low);
  end

  always_ff @(posedge clk) begin
    if (begin_receiver) begin
      noise_sum <= 47'd0;
    end else if (square_valid[2]) begin
      noise_sum <= noise_sum + 47'(square);
    end
  end

  // Noise weight
  logic [46:0] shifted;
  logic [15:0] weight_raw;
  logic [15:0] least;

  assign shifted = noise_sum >> cfg_noise_shift;
  assign least = cfg_r_min | {15'd0, ~|cfg_r_min};
  assign receiver_done = square_last[4];

  always_ff @(posedge clk) begin
    if (square_last[3]) begin
      weight_raw <= (|shifted[46:16]) ? 16'hFFFF : shifted[15:0];
    end
    if (receiver_done) begin
      prep_index <= receiver;
      prep_weight <= (weight_raw < least) ? least : weight_raw;
    end
  end

  // Held buffer
  // The prepared receiver moves in when the buffer is empty or in the cycle it is released.
  logic        held_full;
  logic        move;
  logic [95:0] held_rows [12];
  logic [3:0]  held_index;
  logic [15:0] held_weight;
  logic [95:0] selected;

  assign move = prep_full & (~held_full | rx_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_full <= 1'b0;
      held_full <= 1'b0;
    end else begin
      prep_full <= receiver_done | (prep_full & ~move);
      held_full <= move | (held_full & ~rx_release);
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk  (clk),
    .en   (move),
    .te   (scan_en),
    .gclk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_rows <= prep_rows;
    held_index <= prep_index;
    held_weight <= prep_weight;
  end

  // Read port of the RLS engine
  always_comb begin
    selected = 96'd0;
    for (int row = 0; row < 12; row++) begin
      selected = selected | (held_rows[row] & {96{rd_tx == 4'(row)}});
    end
  end

  assign rx_valid = held_full;
  assign rx_index = held_index;
  assign rx_noise = held_weight;
  assign rd_data = rd_tone ? selected[95:48] : selected[47:0];

endmodule
