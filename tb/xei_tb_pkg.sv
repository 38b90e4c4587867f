// ============================================================================
// xei_tb_pkg.sv : testbench constants, fields and helpers
// ============================================================================

`timescale 1ns/1ps

package xei_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SYMBOLS         = 2048;
  localparam int PAIRS           = 4;
  localparam int TAPS            = 256;
  localparam int LANES           = 80;
  localparam int PASSES          = 16;
  localparam int BEATS           = 256;
  localparam int PASS_BEATS      = LANES / 4;
  localparam int GROUPS          = TAPS / 4;
  localparam int RESPONSE_PASSES = (TAPS + LANES - 1) / LANES;
  localparam int WINDOW_READS    = 512;
  localparam int PASS_LIMIT      = 2200;

  // --------------------------------------------------------------------------
  // Pass order
  // --------------------------------------------------------------------------
  // The last pass of a response sends only the groups below tap 256.
  function automatic int pass_base(int pass);
    return LANES * (pass % RESPONSE_PASSES);
  endfunction

  function automatic int pass_beats(int pass);
    int base = pass_base(pass);
    int top  = base + LANES > TAPS ? TAPS : base + LANES;
    return (top - base) / 4;
  endfunction

  // Index of the first beat of a pass within its victim; PASSES gives BEATS
  function automatic int pass_start(int pass);
    int index = GROUPS * (pass / RESPONSE_PASSES);
    for (int number = pass - pass % RESPONSE_PASSES; number < pass; number++)
      index += pass_beats(number);
    return index;
  endfunction

  // Pass of a beat index within its victim
  function automatic int beat_pass(int index);
    int pass = 0;
    while (pass < PASSES - 1 && pass_start(pass + 1) <= index)
      pass++;
    return pass;
  endfunction

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CAPS         = 16'h0004;
  localparam logic [15:0] ADDR_CONFIG       = 16'h0008;
  localparam logic [15:0] ADDR_COMMAND      = 16'h000C;
  localparam logic [15:0] ADDR_STATUS       = 16'h0010;
  localparam logic [15:0] ADDR_PASS_CYCLES  = 16'h0014;
  localparam logic [15:0] ADDR_STALL_CYCLES = 16'h0018;
  localparam logic [15:0] ADDR_PASS_COUNT   = 16'h001C;
  localparam logic [15:0] ADDR_WINDOW       = 16'h2000;

  localparam logic [31:0] ID_VALUE          = 32'h5845_4901;
  localparam logic [31:0] CONFIG_MASK       = 32'h0000_0F07;

  localparam logic [31:0] CMD_START         = 32'h1;
  localparam logic [31:0] CMD_REPLAY        = 32'h2;
  localparam logic [31:0] CMD_ABORT         = 32'h4;

  localparam logic [1:0]  OKAY              = 2'd0;
  localparam logic [1:0]  SLVERR            = 2'd2;

  // STATUS fields
  localparam logic [31:0] STATUS_MASK = 32'h0000_3F1F;
  localparam logic [31:0] STATUS_PASS = 32'h0000_3C00;
  localparam int ST_BUSY       = 0;
  localparam int ST_CAPTURING  = 1;
  localparam int ST_REPLAYING  = 2;
  localparam int ST_DONE       = 3;
  localparam int ST_ABORTED    = 4;

  // --------------------------------------------------------------------------
  // Stream patterns
  // --------------------------------------------------------------------------
  typedef enum int {
    GAP_NONE,
    GAP_RANDOM,
    GAP_ONE,
    GAP_TWO,
    GAP_EVERY_THIRD
  } gap_t;

  typedef enum int {
    READY_HIGH,
    READY_PAUSE,
    READY_RANDOM
  } ready_t;

  // --------------------------------------------------------------------------
  // Seed beats as the case files hold them
  // --------------------------------------------------------------------------
  typedef logic [79:0] beat_t;

  function automatic beat_t seed_beat(logic last, logic [1:0] pair, logic [1:0] resp,
                                      logic [7:0] tap, logic [63:0] data);
    return {3'b000, last, pair, resp, tap, data};
  endfunction

  function automatic logic beat_last(beat_t beat);
    return beat[76];
  endfunction

  function automatic logic [1:0] beat_pair(beat_t beat);
    return beat[75:74];
  endfunction

  function automatic logic [1:0] beat_resp(beat_t beat);
    return beat[73:72];
  endfunction

  function automatic logic [7:0] beat_tap(beat_t beat);
    return beat[71:64];
  endfunction

  function automatic logic [63:0] beat_data(beat_t beat);
    return beat[63:0];
  endfunction

  // SRAM word of a beat: 64 r + t/4
  function automatic int beat_word(beat_t beat);
    return 64 * int'(beat_resp(beat)) + int'(beat_tap(beat)) / 4;
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("pair %0d resp %0d tap %3d last %0d data %016h",
                     beat_pair(beat), beat_resp(beat), beat_tap(beat),
                     beat_last(beat), beat_data(beat));
  endfunction

  // --------------------------------------------------------------------------
  // Register fields
  // --------------------------------------------------------------------------
  function automatic logic [31:0] config_value(int victim, bit all, int shift);
    return (32'(shift) << 8) | (32'(all) << 2) | 32'(victim);
  endfunction

  function automatic int status_victim(logic [31:0] status);
    return int'(status[9:8]);
  endfunction

  function automatic int status_pass(logic [31:0] status);
    return int'(status[13:10]);
  endfunction

  function automatic string status_text(logic [31:0] status);
    return $sformatf("busy %0d capturing %0d replaying %0d done %0d aborted %0d victim %0d pass %0d",
                     status[ST_BUSY], status[ST_CAPTURING], status[ST_REPLAYING],
                     status[ST_DONE], status[ST_ABORTED], status_victim(status),
                     status_pass(status));
  endfunction

  function automatic string channel_name(bit data);
    if (data)
      return "data";
    return "address";
  endfunction

  // Window byte address of victim v, SRAM word w, half h
  function automatic logic [15:0] window_address(int victim, int word, int half);
    return ADDR_WINDOW | 16'(victim << 11) | 16'(word << 3) | 16'(half << 2);
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  function automatic string case_path(string kind, string name);
    return {"tests/cases/", kind, "_", name, ".hex"};
  endfunction

  function automatic string case_name(string capture, int victim, int shift);
    return $sformatf("%s_v%0d_s%0d", capture, victim, shift);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // A local generator keeps every run the same in both simulators.
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

endpackage
