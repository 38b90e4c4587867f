// ============================================================================
// xei_tb_capture.sv : capture stream driver with gap patterns
// ============================================================================

`timescale 1ns/1ps

module xei_tb_capture
  import xei_tb_pkg::*;
(
  input  logic        clk,
  output logic        cap_valid,
  output logic [15:0] cap_tx,
  output logic [63:0] cap_rx
);

  real         drive_ns = 0.1;
  longint      cycle = 0;
  logic [31:0] state = 32'h1234_5678;

  logic [79:0] beats [0:SYMBOLS-1];
  string       loaded;

  // One long gap in front of a chosen symbol, none when long_gap is zero
  int          long_gap = 0;
  int          long_gap_at = 0;

  // Figures of the last capture
  int          gap_cycles = 0;
  int          extra_beats = 0;
  longint      first_cycle = 0;
  longint      last_cycle = 0;
  bit          sending = 0;
  int          sent = 0;

  // The tasks below run inside class methods of the testbench top, which
  // must not write the ports themselves, so a module process drives them.
  logic        drive_valid;
  logic [15:0] drive_tx;
  logic [63:0] drive_rx;
  event        drive;

  initial begin
    cap_valid   = 0;
    cap_tx      = '0;
    cap_rx      = '0;
    drive_valid = 0;
    drive_tx    = '0;
    drive_rx    = '0;
  end

  always @(drive) begin
    cap_valid = drive_valid;
    cap_tx    = drive_tx;
    cap_rx    = drive_rx;
  end

  always @(posedge clk)
    cycle++;

  task automatic load(string name);
    if (name != loaded) begin
      $readmemh(case_path("cap", name), beats);
      loaded = name;
    end
  endtask

  // Impulse capture built here: every code cycles and the victim's only
  // nonzero sample is the last one, so tap t of response r is the level of
  // pair (v + r) mod 4 at symbol 2,047 - t times that sample.
  task automatic make_impulse(int victim, logic [15:0] value);
    logic [15:0] tx;
    logic [63:0] rx;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int pair = 0; pair < PAIRS; pair++)
        tx[4*pair +: 4] = 4'((symbol + 7 * pair) % 16);
      rx = '0;
      if (symbol == SYMBOLS - 1)
        rx[16*victim +: 16] = value;
      beats[symbol] = {tx, rx};
    end
    loaded = "";
  endtask

  task automatic step();
    @(posedge clk);
    #(drive_ns);
  endtask

  // Data on the wires while cap_valid is low or past the capture
  task automatic drive_junk(logic valid);
    drive_valid = valid;
    drive_tx    = 16'(next_random(state));
    drive_rx    = {next_random(state), next_random(state)};
    ->drive;
  endtask

  // Every pattern but GAP_NONE puts a gap between symbols 0 and 1.
  function automatic int gap_before(gap_t mode, int symbol);
    logic [31:0] draw;
    if (symbol == 0 || mode == GAP_NONE)
      return 0;
    draw = next_random(state);
    case (mode)
      GAP_RANDOM:
        return (symbol == 1 || draw % 7 == 0) ? 1 + int'(draw[9:8] % 3) : 0;
      GAP_ONE:
        return (symbol == 1 || draw % 5 == 0) ? 1 : 0;
      GAP_TWO:
        return (symbol == 1 || draw % 5 == 0) ? 2 : 0;
      GAP_EVERY_THIRD:
        return (symbol % 3 == 1) ? 1 : 0;
      default:
        return 0;
    endcase
  endfunction

  // ==========================================================================
  // One capture of 2,048 beats
  // ==========================================================================
  // hold_high keeps cap_valid high with junk beats after the last symbol, and
  // gap_before_last puts one idle cycle in front of symbol 2,047.
  task automatic send(gap_t mode, int seed, int hold_high, bit gap_before_last);
    int gap;
    state       = 32'h9E37_79B9 ^ 32'(seed);
    gap_cycles  = 0;
    extra_beats = 0;
    sent        = 0;
    sending     = 1;
    step();
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      gap = gap_before(mode, symbol);
      if (gap_before_last && symbol == SYMBOLS - 1)
        gap = gap + 1;
      if (long_gap > 0 && symbol == long_gap_at)
        gap = gap + long_gap;
      repeat (gap) begin
        drive_junk(0);
        gap_cycles++;
        step();
      end
      drive_valid          = 1;
      {drive_tx, drive_rx} = beats[symbol];
      ->drive;
      if (symbol == 0)
        first_cycle = cycle + 1;
      step();
      sent++;
    end
    last_cycle = cycle;
    repeat (hold_high) begin
      drive_junk(1);
      extra_beats++;
      step();
    end
    drive_valid = 0;
    drive_tx    = '0;
    drive_rx    = '0;
    ->drive;
    sending = 0;
  endtask

  // Valid beats that no armed capture may take
  task automatic send_junk(int count);
    step();
    repeat (count) begin
      drive_junk(1);
      step();
    end
    drive_valid = 0;
    ->drive;
  endtask

endmodule
