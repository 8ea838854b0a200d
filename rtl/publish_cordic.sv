// Vectoring CORDIC: angle of a folded vector (x >= 0) in units of 2^-19 turn, one vector a cycle.
// The vector is first normalized to 19 bits so that small vectors keep their precision, then 16
// stages, one iteration each, drive y to zero and add up the angles. Latency is 17 cycles, and
// the valid bits are cleared synchronously with the rest of publish.

module publish_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_tag,
  input  logic signed [25:0] in_x,
  input  logic signed [25:0] in_y,
  input  logic [18:0]        in_turn,
  output logic               out_valid,
  output logic               out_tag,
  output logic [18:0]        out_turn
);

  localparam int ITERATIONS = 16;

  // atan(2^-i) in units of 2^-19 turn
  function automatic logic [18:0] arctangent(input int i);
    case (i)
      0: return 19'd65536;
      1: return 19'd38688;
      2: return 19'd20442;
      3: return 19'd10377;
      4: return 19'd5208;
      5: return 19'd2607;
      6: return 19'd1304;
      7: return 19'd652;
      8: return 19'd326;
      9: return 19'd163;
      10: return 19'd81;
      11: return 19'd41;
      12: return 19'd20;
      13: return 19'd10;
      14: return 19'd5;
      default: return 19'd3;
    endcase
  endfunction

  // normalize: shift until the larger part fills bit 24, keep bits [25:7]
  logic [24:0] magnitude;
  logic [4:0]  leading_zeros;
  logic signed [18:0] x_normal;
  logic signed [18:0] y_normal;

  assign magnitude = in_x[24:0] | (in_y[25] ? ~in_y[24:0] : in_y[24:0]);

  always_comb begin
    leading_zeros = '0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 5'(24 - bit_index);
      end
    end
  end

  assign x_normal = 19'((in_x <<< leading_zeros) >>> 7);
  assign y_normal = 19'((in_y <<< leading_zeros) >>> 7);

  logic               valid [ITERATIONS+1];
  logic               tag [ITERATIONS+1];
  logic signed [20:0] x [ITERATIONS-1];
  logic signed [20:0] y [ITERATIONS];
  logic [18:0]        turn [ITERATIONS+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    x[0] <= 21'(x_normal);
    y[0] <= 21'(y_normal);
    turn[0] <= in_turn;
  end

  // iterations: rotate toward y = 0
  for (genvar i = 0; i < ITERATIONS; i++) begin : gen_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid[i];
      end
    end

    always_ff @(posedge clk) begin
      tag[i+1] <= tag[i];
      if (y[i] < 0) begin
        turn[i+1] <= turn[i] - arctangent(i);
      end else begin
        turn[i+1] <= turn[i] + arctangent(i);
      end
    end

    // the last stage needs only the sign of y, and the one before it no new x
    if (i < ITERATIONS - 1) begin : gen_y
      always_ff @(posedge clk) begin
        if (y[i] < 0) begin
          y[i+1] <= y[i] + (x[i] >>> i);
        end else begin
          y[i+1] <= y[i] - (x[i] >>> i);
        end
      end
    end

    if (i < ITERATIONS - 2) begin : gen_x
      always_ff @(posedge clk) begin
        if (y[i] < 0) begin
          x[i+1] <= x[i] - (y[i] >>> i);
        end else begin
          x[i+1] <= x[i] + (y[i] >>> i);
        end
      end
    end
  end

  assign out_valid = valid[ITERATIONS];
  assign out_tag = tag[ITERATIONS];
  assign out_turn = turn[ITERATIONS];

endmodule
