// Sample intake. The decimator samples are registered at the port and numbered by receiver, instant
// and chirp. A frame starts with dec_sof and ends after 16 chirps; it is aborted by an early dec_sof,
// by ENABLE falling or by a change of the clock request, which is synchronized here from the clock
// mux. Samples of an accepted frame carry the store address of their receiver's sum.
module sample_intake (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dec_valid,
    input  logic        dec_sof,
    input  logic [11:0] dec_i,
    input  logic [11:0] dec_q,
    input  logic [10:0] cfg_chirp_len,
    input  logic        cal_enable,
    input  logic        clk_req_b,
    input  logic        write_bank,
    input  logic        bank_free,
    output logic        frame_drop,
    output logic        frame_abort,
    output logic [1:0]  frame_cause,
    output logic        frame_last,
    output logic        frame_active,
    output logic        clk_sb_selected,
    output logic        sample_valid,
    output logic [11:0] sample_i,
    output logic [11:0] sample_q,
    output logic        instant_start,
    output logic        chirp_first,
    output logic        sum_write,
    output logic [8:0]  sum_addr,
    output logic        sum_frame_end
);

  logic        port_valid;
  logic        port_sof;
  logic [11:0] port_i;
  logic [11:0] port_q;

  // Port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sof <= 1'b0;
    end else begin
      port_valid <= dec_valid;
      port_sof <= dec_sof;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= dec_i;
    port_q <= dec_q;
  end

  // Clock request
  logic request_seen;
  logic switched;

  sync_2ff #(
      .WIDTH(1),
      .RESET_VALUE(1'b0)
  ) u_request_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(clk_req_b),
      .q(clk_sb_selected)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= clk_sb_selected;
    end
  end

  assign switched = clk_sb_selected ^ request_seen;

  // Sample position
  logic        sof;
  logic [3:0]  rx_count;
  logic [9:0]  instant_count;
  logic [3:0]  chirp_count;
  logic [3:0]  rx;
  logic [9:0]  instant;
  logic [3:0]  chirp;
  logic [10:0] last_instant;
  logic        instant_end;
  logic        chirp_end;
  logic        frame_end;

  assign sof = port_valid & port_sof;
  assign rx = sof ? 4'd0 : rx_count;
  assign instant = sof ? 10'd0 : instant_count;
  assign chirp = sof ? 4'd0 : chirp_count;
  assign last_instant = cfg_chirp_len - 11'd1;
  assign instant_end = rx == 4'd15;
  assign chirp_end = {1'b0, instant} == last_instant;
  assign frame_end = instant_end & chirp_end & (chirp == 4'd15);

  always_ff @(posedge clk) begin
    if (port_valid) begin
      rx_count <= rx + 4'd1;
      if (instant_end && chirp_end) begin
        instant_count <= 10'd0;
        chirp_count <= chirp + 4'd1;
      end else if (instant_end) begin
        instant_count <= instant + 10'd1;
        chirp_count <= chirp;
      end else begin
        instant_count <= instant;
        chirp_count <= chirp;
      end
    end
  end

  // Frame state
  // A switch or a disable ends the frame in flight before the sample of this cycle is taken, so a
  // dec_sof seen in the same cycle starts the next frame normally.
  logic frame_start;
  logic frame_accept;
  logic continuing;
  logic accepted;

  assign frame_start = sof & cal_enable;
  assign frame_abort = frame_active & (switched | ~cal_enable | sof);
  assign frame_cause = switched ? 2'd3 : (cal_enable ? 2'd1 : 2'd2);
  assign frame_accept = frame_start & bank_free;
  assign frame_drop = frame_start & ~bank_free;
  assign continuing = frame_active & ~frame_abort;
  assign frame_last = continuing & port_valid & frame_end;
  assign accepted = frame_accept | (continuing & port_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else begin
      frame_active <= frame_accept | (continuing & ~frame_last);
    end
  end

  // Tagged sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      instant_start <= 1'b0;
      sum_write <= 1'b0;
      sum_frame_end <= 1'b0;
    end else begin
      sample_valid <= port_valid;
      instant_start <= port_valid & (rx == 4'd0);
      sum_write <= accepted & chirp_end;
      sum_frame_end <= frame_last;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= port_i;
    sample_q <= port_q;
    chirp_first <= instant == 10'd0;
    sum_addr <= {write_bank, chirp, rx};
  end

endmodule
