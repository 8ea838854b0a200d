// AHB-Lite slave with the configuration registers and a read port into the cal_clk core.
// The slave's own registers answer at once. Reads of core registers and the state window, and a
// restart, pass through a four-phase request and acknowledge into cal_clk, with wait states. The
// configuration sits in hclk flops that the core uses as static values, so writes to it are refused
// while the core runs, and it returns to its reset values with the core reset.

module ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic [10:0] cfg_chirp_len,
  output logic [15:0] cfg_tone1_step,
  output logic [15:0] cfg_tone2_step,
  output logic [3:0]  cfg_forget_shift,
  output logic [4:0]  cfg_noise_shift,
  output logic [15:0] cfg_p0,
  output logic [15:0] cfg_r_min,

  input  logic        cal_clk,
  input  logic        core_rst_n,
  input  logic        core_busy,
  output logic        cal_enable,
  output logic        cal_restart,
  output logic        rd_req,
  output logic [13:2] rd_addr,
  input  logic        rd_ack,
  input  logic [31:0] rd_data
);

  localparam logic [23:0] ID_PRODUCT = 24'h5CA1_01;
  localparam logic [31:0] CAPABILITY_VALUE = {4'd0, 4'd12, 8'd16, 8'd192, 4'd0, 4'(LANES)};

  // register words, haddr[15:2]
  localparam logic [13:0] WORD_ID = 14'h0;
  localparam logic [13:0] WORD_CAPABILITY = 14'h1;
  localparam logic [13:0] WORD_CTRL = 14'h2;
  localparam logic [13:0] WORD_STATUS = 14'h3;
  localparam logic [13:0] WORD_CHIRP_LEN = 14'h4;
  localparam logic [13:0] WORD_TONE1_STEP = 14'h5;
  localparam logic [13:0] WORD_TONE2_STEP = 14'h6;
  localparam logic [13:0] WORD_RLS_CFG = 14'h7;
  localparam logic [13:0] WORD_RLS_P0 = 14'h8;
  localparam logic [13:0] WORD_R_MIN = 14'h9;
  localparam logic [13:0] WORD_COUNT_FIRST = 14'hA;
  localparam logic [13:0] WORD_COUNT_LAST = 14'hF;

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_FIXED,
    KIND_CTRL,
    KIND_CONFIG,
    KIND_CORE
  } kind_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_CTRL,
    S_LOCAL,
    S_CORE,
    S_ERROR,
    S_ERROR_END
  } state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_WAIT,
    C_HOLD,
    C_DONE
  } core_state_t;

  // hclk side
  logic        core_ready_h;
  logic        busy_h;
  logic        ack_h;
  logic        take;
  logic [15:2] decode_addr;
  kind_t       kind;
  logic        refuse;
  logic [31:0] fixed_data;
  logic        bus_reset;
  state_t      state;
  state_t      state_now;
  state_t      state_next;
  logic [15:2] xfer_addr;
  logic        xfer_restart;
  logic        req_h;
  logic        req_own;
  logic        core_done;
  logic [15:2] addr_h;
  logic        restart_h;
  logic        enable_after;
  logic        write_pending;
  logic        write_pending_now;
  logic        config_clk;
  logic [3:0]  write_word;
  logic        enable;
  logic [10:0] chirp_len_clamped;
  logic [3:0]  forget_shift_clamped;
  logic        enable_falls;
  logic        stop_toggle;
  logic        stop_again;
  logic        stop_done_h;
  logic        stopping;

  logic [7:0]  metal_rev;

  // bus bits without a function here
  logic        unused_bits;

  // cal_clk side
  logic        req_c;
  core_state_t core_state;
  logic        ack_c;
  logic [31:0] data_c;
  logic        stop_toggle_c;
  logic        enable_last;
  logic        stop_done_c;

  metal_revision #(
    .VALUE (8'h01)
  ) u_revision (
    .revision (metal_rev)
  );

  // core state seen from hclk
  sync_2ff u_sync_core_ready (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready_h)
  );

  sync_2ff u_sync_busy (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (busy_h)
  );

  sync_2ff u_sync_stop_done (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (stop_done_c),
    .q     (stop_done_h)
  );

  sync_2ff u_sync_ack (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack_c),
    .q     (ack_h)
  );

  assign unused_bits = ^{htrans[0], hwdata[31:16]};

  // Bus reset
  // hresetn can fall at any time, so one flop takes it at each hclk edge and the slave's state is
  // read as idle from that flop. Every register then sees a fall of hresetn at the same edge.
  always_ff @(posedge hclk) begin
    bus_reset <= ~hresetn;
  end

  assign state_now = bus_reset ? S_IDLE : state;
  assign write_pending_now = write_pending & ~bus_reset;

  // address phase decode
  assign take = hsel & htrans[1] & hready;

  // decode again from the registered address for a read held behind a write
  assign decode_addr = (state_now == S_LOCAL) ? xfer_addr : haddr[15:2];

  always_comb begin
    kind = KIND_NONE;
    fixed_data = '0;
    case (decode_addr[15:2])
      WORD_ID: begin
        kind = KIND_FIXED;
        fixed_data = {ID_PRODUCT, metal_rev};
      end
      WORD_CAPABILITY: begin
        kind = KIND_FIXED;
        fixed_data = CAPABILITY_VALUE;
      end
      WORD_CTRL: begin
        kind = KIND_CTRL;
        fixed_data = {31'd0, enable};
      end
      WORD_STATUS: begin
        kind = KIND_CORE;
      end
      WORD_CHIRP_LEN: begin
        kind = KIND_CONFIG;
        fixed_data = {21'd0, cfg_chirp_len};
      end
      WORD_TONE1_STEP: begin
        kind = KIND_CONFIG;
        fixed_data = {16'd0, cfg_tone1_step};
      end
      WORD_TONE2_STEP: begin
        kind = KIND_CONFIG;
        fixed_data = {16'd0, cfg_tone2_step};
      end
      WORD_RLS_CFG: begin
        kind = KIND_CONFIG;
        fixed_data = {19'd0, cfg_noise_shift, 4'd0, cfg_forget_shift};
      end
      WORD_RLS_P0: begin
        kind = KIND_CONFIG;
        fixed_data = {16'd0, cfg_p0};
      end
      WORD_R_MIN: begin
        kind = KIND_CONFIG;
        fixed_data = {16'd0, cfg_r_min};
      end
      default: begin
        if (decode_addr[15:2] >= WORD_COUNT_FIRST && decode_addr[15:2] <= WORD_COUNT_LAST) begin
          kind = KIND_CORE;
        end
        // state window: pair below 192, word 0 to 4
        if (decode_addr[15:13] == 3'b001 && decode_addr[12:5] < 8'd192 && decode_addr[4:2] <= 3'd4) begin
          kind = KIND_CORE;
        end
      end
    endcase
  end

  // Writes go only to CTRL and the configuration, and never while the core is in reset.
  // The configuration takes writes only while ENABLE is 0, the core is idle and the last fall of
  // ENABLE has been returned by the core.
  assign refuse = (hsize != 3'b010)
                | (haddr[1:0] != 2'b00)
                | (kind == KIND_NONE)
                | (hwrite & (kind == KIND_FIXED || kind == KIND_CORE))
                | (~core_ready_h & (hwrite | kind == KIND_CORE))
                | (hwrite & kind == KIND_CONFIG & (enable | busy_h | stopping | stop_again));

  // transfer state
  assign core_done = (state_now == S_CORE) & req_own & req_h & ack_h;

  always_comb begin
    state_next = state_now;
    case (state_now)
      S_IDLE, S_ERROR_END: begin
        state_next = S_IDLE;
        if (take) begin
          if (refuse) begin
            state_next = S_ERROR;
          end else if (kind == KIND_CORE) begin
            state_next = S_CORE;
          end else if (hwrite && kind == KIND_CTRL) begin
            state_next = S_CTRL;
          end else if (!hwrite && write_pending_now) begin
            // the register written in this cycle is read one cycle later
            state_next = S_LOCAL;
          end
        end
      end
      S_LOCAL: begin
        state_next = S_IDLE;
      end
      S_CTRL: begin
        if (!core_ready_h) begin
          state_next = S_ERROR;
        end else if (hwdata[1]) begin
          state_next = S_CORE;
        end else begin
          state_next = S_IDLE;
        end
      end
      S_CORE: begin
        // an answer that has arrived wins over a core reset seen in the same cycle
        if (core_done) begin
          state_next = S_IDLE;
        end else if (!core_ready_h) begin
          state_next = S_ERROR;
        end
      end
      S_ERROR: begin
        state_next = S_ERROR_END;
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    state <= state_next;
  end

  // bus outputs, cleared synchronously
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= (state_next == S_IDLE) || (state_next == S_ERROR_END);
      hresp <= (state_next == S_ERROR) || (state_next == S_ERROR_END);
    end
  end

  always_ff @(posedge hclk) begin
    if ((state_now == S_IDLE || state_now == S_ERROR_END) && take && !refuse && !hwrite && kind != KIND_CORE) begin
      hrdata <= fixed_data;
    end else if (state_now == S_LOCAL) begin
      hrdata <= fixed_data;
    end else if (core_done) begin
      hrdata <= data_c;
    end
  end

  // transfer's address and restart flag
  always_ff @(posedge hclk) begin
    if ((state_now == S_IDLE || state_now == S_ERROR_END) && take) begin
      xfer_addr <= haddr[15:2];
      xfer_restart <= 1'b0;
    end else if (state_now == S_CTRL) begin
      xfer_restart <= 1'b1;
      enable_after <= hwdata[0];
    end
  end

  // Request to the core, with its address and restart flag held until the acknowledge falls. A
  // new request waits until the acknowledge of the last one has fallen. A request in flight
  // outlives a bus reset and is answered, but only the transfer that raised it takes the answer.
  always_ff @(posedge hclk) begin
    if (req_h && ack_h) begin
      req_h <= 1'b0;
      req_own <= 1'b0;
    end else if (!core_ready_h) begin
      req_h <= 1'b0;
      req_own <= 1'b0;
    end else if (state_now == S_CORE && !req_h && !ack_h) begin
      req_h <= 1'b1;
      req_own <= 1'b1;
      addr_h <= xfer_addr;
      restart_h <= xfer_restart;
    end else if (bus_reset) begin
      req_own <= 1'b0;
    end
  end

  // configuration writes take hwdata at the end of their data phase
  always_ff @(posedge hclk) begin
    if (state_now == S_IDLE || state_now == S_ERROR_END) begin
      write_pending <= take & ~refuse & hwrite & (kind == KIND_CONFIG);
    end else begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (take) begin
      write_word <= haddr[5:2];
    end
  end

  // written values clamp into range
  always_comb begin
    chirp_len_clamped = hwdata[10:0];
    if (hwdata[10:0] < 11'd16) begin
      chirp_len_clamped = 11'd16;
    end else if (hwdata[10:0] > 11'd1024) begin
      chirp_len_clamped = 11'd1024;
    end
  end

  assign forget_shift_clamped = (hwdata[3:0] < 4'd2) ? 4'd2 : hwdata[3:0];

  // The configuration and ENABLE belong to the core and are reset with it, not by hresetn, so
  // a bus reset alone leaves a running calibration undisturbed. The reset is the core reset seen
  // through the same synchronizer that refuses writes, so no write can be taken and then lost.
  // While hresetn is low these registers and the stop handshake get no clock edge, and the one
  // clock gate decides for all of them when hresetn falls close to an edge.
  clock_gate u_config_gate (
    .clk  (hclk),
    .en   (hresetn | ~core_ready_h),
    .te   (scan_en),
    .gclk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_ready_h) begin
      enable <= 1'b0;
      cfg_chirp_len <= 11'd64;
      cfg_tone1_step <= 16'h0800;
      cfg_tone2_step <= 16'h1800;
      cfg_forget_shift <= 4'd6;
      cfg_noise_shift <= 5'd4;
      cfg_p0 <= 16'h4000;
      cfg_r_min <= 16'd64;
    end else if (state_now == S_CTRL && !hwdata[1]) begin
      enable <= hwdata[0];
    end else if (core_done && restart_h) begin
      enable <= enable_after;
    end else if (write_pending_now) begin
      case (write_word)
        WORD_CHIRP_LEN[3:0]: cfg_chirp_len <= chirp_len_clamped;
        WORD_TONE1_STEP[3:0]: cfg_tone1_step <= hwdata[15:0];
        WORD_TONE2_STEP[3:0]: cfg_tone2_step <= hwdata[15:0];
        WORD_RLS_CFG[3:0]: begin
          cfg_forget_shift <= forget_shift_clamped;
          cfg_noise_shift <= hwdata[12:8];
        end
        WORD_RLS_P0[3:0]: cfg_p0 <= (hwdata[15:0] == 16'd0) ? 16'd1 : hwdata[15:0];
        WORD_R_MIN[3:0]: cfg_r_min <= (hwdata[15:0] == 16'd0) ? 16'd1 : hwdata[15:0];
        default: ;
      endcase
    end
  end

  // Stop handshake
  // A dec_sof in the last cal_clk cycles of ENABLE starts a frame whose busy reaches hclk well
  // after ENABLE has fallen there. Each fall therefore sends a toggle to cal_clk, which returns it
  // only once the core is idle with ENABLE low, and configuration writes wait for it. A fall while
  // one is still out is sent after that one returns, so that at most one toggle is ever in flight.
  assign enable_falls = enable & (((state_now == S_CTRL) & ~hwdata[1] & ~hwdata[0])
                                | (core_done & restart_h & ~enable_after));
  assign stopping = stop_toggle ^ stop_done_h;

  always_ff @(posedge config_clk) begin
    if (!core_ready_h) begin
      stop_toggle <= 1'b0;
      stop_again <= 1'b0;
    end else if (enable_falls && stopping) begin
      stop_again <= 1'b1;
    end else if (enable_falls || (stop_again && !stopping)) begin
      stop_toggle <= ~stop_toggle;
      stop_again <= 1'b0;
    end
  end

  // cal_clk half, cleared by the core reset alone
  sync_2ff u_sync_req (
    .clk   (cal_clk),
    .rst_n (core_rst_n),
    .d     (req_h),
    .q     (req_c)
  );

  always_ff @(posedge cal_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= C_IDLE;
      ack_c <= 1'b0;
      rd_req <= 1'b0;
      cal_restart <= 1'b0;
    end else begin
      rd_req <= 1'b0;
      cal_restart <= 1'b0;
      case (core_state)
        C_IDLE: begin
          if (req_c) begin
            if (restart_h) begin
              cal_restart <= 1'b1;
              core_state <= C_HOLD;
            end else begin
              rd_req <= 1'b1;
              core_state <= C_WAIT;
            end
          end
        end
        C_WAIT: begin
          if (rd_ack) begin
            ack_c <= 1'b1;
            core_state <= C_DONE;
          end
        end
        C_HOLD: begin
          // Acknowledge a restart only once the core shows busy, so that no configuration
          // write can slip in behind it before busy reaches hclk.
          if (core_busy) begin
            ack_c <= 1'b1;
            core_state <= C_DONE;
          end
        end
        C_DONE: begin
          if (!req_c) begin
            ack_c <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cal_clk) begin
    if (core_state == C_IDLE && req_c) begin
      rd_addr <= addr_h[13:2];
    end
  end

  always_ff @(posedge cal_clk) begin
    if (core_state == C_WAIT && rd_ack) begin
      data_c <= rd_data;
    end
  end

  sync_2ff u_sync_enable (
    .clk   (cal_clk),
    .rst_n (core_rst_n),
    .d     (enable),
    .q     (cal_enable)
  );

  sync_2ff u_sync_stop (
    .clk   (cal_clk),
    .rst_n (core_rst_n),
    .d     (stop_toggle),
    .q     (stop_toggle_c)
  );

  // A frame started in the last cycle of cal_enable shows in core_busy two cycles later, so the
  // toggle is returned only after cal_enable has been low for two cycles as well.
  always_ff @(posedge cal_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_last <= 1'b0;
      stop_done_c <= 1'b0;
    end else begin
      enable_last <= cal_enable;
      if (!cal_enable && !enable_last && !core_busy) begin
        stop_done_c <= stop_toggle_c;
      end
    end
  end

endmodule
