// Tone oscillators. Each tone keeps the phase of the next instant of the chirp and looks its phasor
// up a cycle later, so the phasor can change in one step when the first sample of an instant arrives.
// The phase is 0 at the first instant of every chirp. The table holds a quarter sine wave at
// half-step offsets, and the quadrant bits pick its entries and signs.
module tone_nco (
    input  logic               clk,
    input  logic [15:0]        cfg_tone1_step,
    input  logic [15:0]        cfg_tone2_step,
    input  logic               instant_start,
    input  logic               chirp_first,
    output logic signed [11:0] tone1_cos,
    output logic signed [11:0] tone1_sin,
    output logic signed [11:0] tone2_cos,
    output logic signed [11:0] tone2_sin
);

  // Quarter-wave table, round(2047 * sin(2 * pi * (j + 0.5) / 256))
  function automatic logic [10:0] sine_entry(input logic [5:0] index);
    case (index)
      6'd0: sine_entry = 11'd25;
      6'd1: sine_entry = 11'd75;
      6'd2: sine_entry = 11'd126;
      6'd3: sine_entry = 11'd176;
      6'd4: sine_entry = 11'd226;
      6'd5: sine_entry = 11'd275;
      6'd6: sine_entry = 11'd325;
      6'd7: sine_entry = 11'd375;
      6'd8: sine_entry = 11'd424;
      6'd9: sine_entry = 11'd473;
      6'd10: sine_entry = 11'd522;
      6'd11: sine_entry = 11'd570;
      6'd12: sine_entry = 11'd618;
      6'd13: sine_entry = 11'd666;
      6'd14: sine_entry = 11'd713;
      6'd15: sine_entry = 11'd760;
      6'd16: sine_entry = 11'd807;
      6'd17: sine_entry = 11'd852;
      6'd18: sine_entry = 11'd898;
      6'd19: sine_entry = 11'd943;
      6'd20: sine_entry = 11'd987;
      6'd21: sine_entry = 11'd1031;
      6'd22: sine_entry = 11'd1074;
      6'd23: sine_entry = 11'd1116;
      6'd24: sine_entry = 11'd1158;
      6'd25: sine_entry = 11'd1199;
      6'd26: sine_entry = 11'd1239;
      6'd27: sine_entry = 11'd1279;
      6'd28: sine_entry = 11'd1318;
      6'd29: sine_entry = 11'd1356;
      6'd30: sine_entry = 11'd1393;
      6'd31: sine_entry = 11'd1430;
      6'd32: sine_entry = 11'd1465;
      6'd33: sine_entry = 11'd1500;
      6'd34: sine_entry = 11'd1533;
      6'd35: sine_entry = 11'd1566;
      6'd36: sine_entry = 11'd1598;
      6'd37: sine_entry = 11'd1629;
      6'd38: sine_entry = 11'd1659;
      6'd39: sine_entry = 11'd1688;
      6'd40: sine_entry = 11'd1716;
      6'd41: sine_entry = 11'd1743;
      6'd42: sine_entry = 11'd1769;
      6'd43: sine_entry = 11'd1793;
      6'd44: sine_entry = 11'd1817;
      6'd45: sine_entry = 11'd1840;
      6'd46: sine_entry = 11'd1861;
      6'd47: sine_entry = 11'd1881;
      6'd48: sine_entry = 11'd1901;
      6'd49: sine_entry = 11'd1919;
      6'd50: sine_entry = 11'd1936;
      6'd51: sine_entry = 11'd1951;
      6'd52: sine_entry = 11'd1966;
      6'd53: sine_entry = 11'd1979;
      6'd54: sine_entry = 11'd1992;
      6'd55: sine_entry = 11'd2003;
      6'd56: sine_entry = 11'd2012;
      6'd57: sine_entry = 11'd2021;
      6'd58: sine_entry = 11'd2028;
      6'd59: sine_entry = 11'd2035;
      6'd60: sine_entry = 11'd2039;
      6'd61: sine_entry = 11'd2043;
      6'd62: sine_entry = 11'd2046;
      6'd63: sine_entry = 11'd2047;
    endcase
  endfunction

  // {cos, sin} of phase[15:8]
  function automatic logic [23:0] phasor(input logic [7:0] angle);
    logic signed [11:0] rising;
    logic signed [11:0] falling;
    rising = {1'b0, sine_entry(angle[5:0])};
    falling = {1'b0, sine_entry(~angle[5:0])};
    case (angle[7:6])
      2'd0: phasor = {falling, rising};
      2'd1: phasor = {-rising, falling};
      2'd2: phasor = {-falling, -rising};
      default: phasor = {rising, -falling};
    endcase
  endfunction

  localparam logic [23:0] PHASE_ZERO = phasor(8'd0);

  logic [15:0] tone1_phase;
  logic [15:0] tone2_phase;
  logic [23:0] tone1_ahead;
  logic [23:0] tone2_ahead;

  // The look-ahead trails the phase by a cycle. That is safe because the next instant starts 16
  // samples later, and a chirp start takes the constant phasor of phase 0.
  always_ff @(posedge clk) begin
    tone1_ahead <= phasor(tone1_phase[15:8]);
    tone2_ahead <= phasor(tone2_phase[15:8]);
  end

  always_ff @(posedge clk) begin
    if (instant_start) begin
      if (chirp_first) begin
        tone1_phase <= cfg_tone1_step;
        tone2_phase <= cfg_tone2_step;
        {tone1_cos, tone1_sin} <= PHASE_ZERO;
        {tone2_cos, tone2_sin} <= PHASE_ZERO;
      end else begin
        tone1_phase <= tone1_phase + cfg_tone1_step;
        tone2_phase <= tone2_phase + cfg_tone2_step;
        {tone1_cos, tone1_sin} <= tone1_ahead;
        {tone2_cos, tone2_sin} <= tone2_ahead;
      end
    end
  end

endmodule
