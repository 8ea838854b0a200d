// Register map, record layout and the random source of the top-level testbench
`timescale 1ns/1ps

package sumbawa_cal_tb_pkg;

  // Register map
  localparam logic [15:0] ADDR_ID                = 16'h0000;
  localparam logic [15:0] ADDR_CAPABILITY        = 16'h0004;
  localparam logic [15:0] ADDR_CTRL              = 16'h0008;
  localparam logic [15:0] ADDR_STATUS            = 16'h000C;
  localparam logic [15:0] ADDR_CHIRP_LEN         = 16'h0010;
  localparam logic [15:0] ADDR_TONE1_STEP        = 16'h0014;
  localparam logic [15:0] ADDR_TONE2_STEP        = 16'h0018;
  localparam logic [15:0] ADDR_RLS_CFG           = 16'h001C;
  localparam logic [15:0] ADDR_RLS_P0            = 16'h0020;
  localparam logic [15:0] ADDR_R_MIN             = 16'h0024;
  localparam logic [15:0] ADDR_FRAME_COUNT       = 16'h0028;
  localparam logic [15:0] ADDR_ABORT_COUNT       = 16'h002C;
  localparam logic [15:0] ADDR_OVERRUN_COUNT     = 16'h0030;
  localparam logic [15:0] ADDR_UPDATE_CYCLES     = 16'h0034;
  localparam logic [15:0] ADDR_UPDATE_CYCLES_MAX = 16'h0038;
  localparam logic [15:0] ADDR_PUBLISH_COUNT     = 16'h003C;
  localparam logic [15:0] ADDR_STATE             = 16'h2000;

  // [7:0] is the metal revision, 0x01 from release 1.1
  localparam logic [31:0] ID_VALUE = 32'h5CA1_0101;

  localparam int CTRL_ENABLE  = 0;
  localparam int CTRL_RESTART = 1;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_CLEARING   = 1;
  localparam int STATUS_PENDING    = 2;
  localparam int STATUS_BANK0_FULL = 3;
  localparam int STATUS_BANK1_FULL = 4;
  localparam int STATUS_CLK_SB     = 5;
  localparam int STATUS_CAUSE      = 6;

  // Register reset values
  localparam logic [31:0] RESET_CHIRP_LEN  = 32'd64;
  localparam logic [31:0] RESET_TONE1_STEP = 32'h0800;
  localparam logic [31:0] RESET_TONE2_STEP = 32'h1800;
  localparam logic [31:0] RESET_RLS_CFG    = 32'h0000_0406;
  localparam logic [31:0] RESET_RLS_P0     = 32'h4000;
  localparam logic [31:0] RESET_R_MIN      = 32'd64;

  // Array size
  localparam int TRANSMITTERS = 12;
  localparam int RECEIVERS    = 16;
  localparam int CHIRPS       = 16;
  localparam int PAIRS        = TRANSMITTERS * RECEIVERS;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_BYTE    = 3'b000;
  localparam logic [2:0] HSIZE_HALF    = 3'b001;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam logic [2:0] HBURST_SINGLE = 3'b000;
  localparam logic [2:0] HBURST_INCR   = 3'b001;

  function automatic logic [15:0] state_address(int pair, int word);
    return ADDR_STATE | 16'(pair << 5) | 16'(word << 2);
  endfunction

  function automatic int pair_index(int tx, int rx);
    return tx * RECEIVERS + rx;
  endfunction

  // gd_data fields
  function automatic int gd_pair(logic [63:0] word);
    return int'(word[63:56]);
  endfunction

  // xorshift32, so that every simulator draws the same stimulus for a seed
  class bench_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // uniform in [low, high] nanoseconds, at picosecond resolution
    function real delay_ns(real low, real high);
      int span_ps;
      span_ps = int'((high - low) * 1000.0);
      return low + real'(range(0, span_ps)) / 1000.0;
    endfunction
  endclass

endpackage
