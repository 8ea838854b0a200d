// Frame control. It tracks which bank the next frame writes and which banks hold a frame that is
// not yet updated, starts the despreader on finished banks in order, and schedules the restart
// clear of the RLS state between frames. It also keeps the status counters and measures the cycles
// from a frame's last sample to its last state write.
module frame_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_drop,
    input  logic        frame_abort,
    input  logic [1:0]  frame_cause,
    input  logic        frame_last,
    input  logic        frame_active,
    input  logic        clk_sb_selected,
    output logic        write_bank,
    output logic        bank_free,
    input  logic        frame_written,
    output logic        desp_start,
    output logic        desp_bank,
    input  logic        rls_busy,
    input  logic        frame_done,
    output logic        hold,
    output logic        clear_start,
    input  logic        clearing,
    input  logic        cal_restart,
    output logic        core_busy,
    input  logic        stat_req,
    input  logic [5:2]  stat_addr,
    output logic        stat_ack,
    output logic [31:0] stat_data,
    input  logic        gd_valid,
    input  logic        gd_ready
);

  // Banks
  // A bank is full from its frame's last sample to the frame's last state write, and ready from
  // the frame's last store write until the despreader starts on it.
  logic [1:0] bank_full;
  logic [1:0] bank_ready;
  logic       next_bank;
  logic       updating;
  logic       restart_pending;
  logic       clear_busy;
  logic       clear_seen;
  logic       start_update;
  logic       start_clear;
  logic       update_done;

  assign bank_free = ~bank_full[write_bank];
  assign start_update = bank_ready[next_bank] & ~updating & ~restart_pending & ~clear_busy;
  assign start_clear = restart_pending & ~updating & ~rls_busy & ~clear_busy;
  assign update_done = frame_done & updating;

  // next_bank has moved on by the time desp_start is seen
  assign desp_bank = ~next_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      bank_full <= 2'b00;
      bank_ready <= 2'b00;
      next_bank <= 1'b0;
      updating <= 1'b0;
      desp_start <= 1'b0;
    end else begin
      desp_start <= start_update;
      if (frame_last) begin
        bank_full[write_bank] <= 1'b1;
        write_bank <= ~write_bank;
      end
      // The last store write trails the last sample by a few cycles, so the write bank has
      // already moved on to the other bank.
      if (frame_written) begin
        bank_ready[~write_bank] <= 1'b1;
      end
      if (start_update) begin
        bank_ready[next_bank] <= 1'b0;
        next_bank <= ~next_bank;
        updating <= 1'b1;
      end
      if (update_done) begin
        bank_full[~next_bank] <= 1'b0;
        updating <= 1'b0;
      end
    end
  end

  // Restart clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      clear_start <= 1'b0;
      clear_busy <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      restart_pending <= cal_restart | (restart_pending & ~start_clear);
      clear_start <= start_clear;
      if (start_clear) begin
        clear_busy <= 1'b1;
        clear_seen <= 1'b0;
      end else if (clear_busy && clearing) begin
        clear_seen <= 1'b1;
      end else if (clear_busy && clear_seen) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign hold = clear_busy;

  // Busy for the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= frame_active | (|bank_full) | restart_pending | clear_busy;
    end
  end

  // Event counters
  logic [31:0] frame_count;
  logic [31:0] abort_count;
  logic [1:0]  abort_cause;
  logic [31:0] overrun_count;
  logic [31:0] publish_count;
  logic        delivered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
      abort_count <= 32'd0;
      abort_cause <= 2'd0;
      overrun_count <= 32'd0;
      publish_count <= 32'd0;
      delivered <= 1'b0;
    end else begin
      delivered <= gd_valid & gd_ready;
      if (frame_last) begin
        frame_count <= frame_count + 32'd1;
      end
      if (frame_abort) begin
        abort_count <= abort_count + 32'd1;
        abort_cause <= frame_cause;
      end
      if (frame_drop) begin
        overrun_count <= overrun_count + 32'd1;
      end
      if (delivered) begin
        publish_count <= publish_count + 32'd1;
      end
    end
  end

  // Update time
  // Each bank counts from its frame's last sample (count 1 in the next cycle) while it is full.
  // The count saturates, so a frame stalled for good reads all ones.
  logic [23:0] bank_cycles [2];
  logic [23:0] update_cycles;
  logic [23:0] update_cycles_max;
  logic [23:0] finished_cycles;

  assign finished_cycles = bank_cycles[~next_bank];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (frame_last && (write_bank == 1'(index))) begin
        bank_cycles[index] <= 24'd1;
      end else if (bank_full[index] && !(&bank_cycles[index])) begin
        bank_cycles[index] <= bank_cycles[index] + 24'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_cycles <= 24'd0;
      update_cycles_max <= 24'd0;
    end else if (update_done) begin
      update_cycles <= finished_cycles;
      if (finished_cycles > update_cycles_max) begin
        update_cycles_max <= finished_cycles;
      end
    end
  end

  // Status read port, word address of 0x000C and 0x0028 to 0x003C
  logic [31:0] status;

  assign status = {24'd0, abort_cause, clk_sb_selected, bank_full, restart_pending, clear_busy, core_busy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_req;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_req) begin
      case (stat_addr)
        4'h3: stat_data <= status;
        4'hA: stat_data <= frame_count;
        4'hB: stat_data <= abort_count;
        4'hC: stat_data <= overrun_count;
        4'hD: stat_data <= {8'd0, update_cycles};
        4'hE: stat_data <= {8'd0, update_cycles_max};
        4'hF: stat_data <= publish_count;
        default: stat_data <= 32'd0;
      endcase
    end
  end

endmodule
