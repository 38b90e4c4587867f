// ============================================================================
// xei_tb_seed.sv : seed link sink, checks and scoreboard
// ============================================================================

`timescale 1ns/1ps

module xei_tb_seed
  import xei_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seed_valid,
  output logic        seed_ready,
  input  logic [63:0] seed_data,
  input  logic [1:0]  seed_pair,
  input  logic [1:0]  seed_resp,
  input  logic [7:0]  seed_tap,
  input  logic        seed_last
);

  localparam int MAX_BEATS = 4 * BEATS;

  real         drive_ns = 0.1;
  string       run_name = "";
  bit          judging = 0;
  int          errors = 0;
  int          checks = 0;
  longint      cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %s cycle %0d seed: %s", run_name, cycle + 1, text);
  endfunction

  // ==========================================================================
  // seed_ready
  // ==========================================================================
  // READY_PAUSE keeps seed_ready low while no beat is on offer, and then for
  // 1 to 10 cycles of every offered beat, so each drain word and each pass
  // turnaround meets backpressure of every length.
  ready_t      ready_mode = READY_HIGH;
  bit          hold_low = 0;
  int          hold_at = -1;
  logic [31:0] state = 32'h0BAD_5EED;
  int          offered_cycles = 0;
  int          command_beats = 0;

  function automatic int pause_length(int index);
    int pass = beat_pass(index % BEATS);
    int word = index % BEATS - pass_start(pass);
    return 1 + (pass + 3 * word) % 10;
  endfunction

  initial seed_ready = 1;

  // hold_at stops the link with that beat of the command on offer
  always @(posedge clk) begin
    bit held;
    cycle++;
    #(drive_ns);
    held = hold_low || (hold_at >= 0 && command_beats >= hold_at);
    case (ready_mode)
      READY_PAUSE:  seed_ready = !held && offered_cycles >= pause_length(command_beats);
      READY_RANDOM: seed_ready = !held && (next_random(state) % 4 != 0);
      default:      seed_ready = !held;
    endcase
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  bit          skip_data = 0;
  beat_t       expected [$];
  bit          expected_store [$];
  beat_t       image [0:BEATS-1];
  longint      beat_cycle [0:MAX_BEATS-1];
  bit          seen [0:3][0:3][0:63];
  logic [63:0] shadow [0:3][0:255];
  bit          shadow_valid [0:3];
  longint      last_taken_cycle = 0;
  longint      valid_fall_cycle = 0;
  int          taken_total = 0;

  // store marks the beats of an identification, which the coefficient SRAM
  // keeps for the window and for replays
  task automatic expect_file(string kind, string name, bit store, int count = BEATS);
    $readmemh(case_path(kind, name), image);
    for (int index = 0; index < count; index++) begin
      expected.push_back(image[index]);
      expected_store.push_back(store);
    end
  endtask

  function automatic void expect_replay(int victim);
    for (int word = 0; word < BEATS; word++) begin
      expected.push_back(seed_beat(word == BEATS - 1, 2'(victim), 2'(word / 64),
                                   8'(4 * (word % 64)), shadow[victim][word]));
      expected_store.push_back(0);
    end
  endfunction

  function automatic void begin_command();
    command_beats  = 0;
    offered_cycles = 0;
    for (int pair = 0; pair < 4; pair++)
      for (int resp = 0; resp < 4; resp++)
        for (int group = 0; group < 64; group++)
          seen[pair][resp][group] = 0;
  endfunction

  // Groups of four taps taken for one response since begin_command
  function automatic int groups_seen(int pair, int resp);
    int count = 0;
    for (int group = 0; group < GROUPS; group++)
      count += seen[pair][resp][group];
    return count;
  endfunction

  function automatic int remaining();
    return expected.size();
  endfunction

  function automatic int drop_expected();
    int count = expected.size();
    expected.delete();
    expected_store.delete();
    return count;
  endfunction

  function automatic string data_difference(logic [63:0] want, logic [63:0] got);
    string text = "";
    for (int j = 0; j < 4; j++)
      if (want[16*j +: 16] != got[16*j +: 16])
        text = {text, $sformatf(" [tap+%0d %0d, expected %0d]", j,
                                $signed(got[16*j +: 16]), $signed(want[16*j +: 16]))};
    return text;
  endfunction

  function automatic void take(beat_t beat);
    beat_t want;
    bit    store;
    int    group = int'(beat_tap(beat)) / 4;

    if (command_beats < MAX_BEATS)
      beat_cycle[command_beats] = cycle + 1;
    command_beats++;
    taken_total++;
    offered_cycles   = 0;
    last_taken_cycle = cycle + 1;
    checks++;

    if (beat_tap(beat) % 4 != 0)
      fail($sformatf("tap %0d is not a multiple of 4", beat_tap(beat)));
    if (seen[beat_pair(beat)][beat_resp(beat)][group])
      fail($sformatf("repeated beat: %s", beat_text(beat)));
    seen[beat_pair(beat)][beat_resp(beat)][group] = 1;

    if (expected.size() == 0) begin
      fail($sformatf("unexpected beat: %s", beat_text(beat)));
      return;
    end
    want  = expected.pop_front();
    store = expected_store.pop_front();
    if (skip_data ? beat[76:64] != want[76:64] : beat[76:0] != want[76:0])
      fail($sformatf("beat %0d is %s, expected %s%s", command_beats - 1, beat_text(beat),
                     beat_text(want), data_difference(beat_data(want), beat_data(beat))));
    if (store)
      shadow[beat_pair(want)][beat_word(want)] = beat_data(want);
  endfunction

  // ==========================================================================
  // Link checks
  // ==========================================================================
  logic  prev_rst_n;
  logic  prev_valid;
  logic  prev_ready;
  beat_t prev_beat;
  beat_t beat_now;

  initial begin
    prev_rst_n = 0;
    prev_valid = 0;
    prev_ready = 0;
  end

  always @(negedge clk) begin
    if (judging)
      link_checks();
  end

  function automatic void link_checks();
    beat_now = seed_beat(seed_last, seed_pair, seed_resp, seed_tap, seed_data);

    // Core reset ends an offered beat at the next clk edge
    if (!prev_rst_n && seed_valid)
      fail("seed_valid high after a clk edge with the core reset asserted");

    // An offered beat stays valid and stable until taken
    if (prev_valid && !prev_ready && prev_rst_n && rst_n) begin
      checks++;
      if (!seed_valid)
        fail($sformatf("seed_valid fell with a beat on offer: %s", beat_text(prev_beat)));
      else if (beat_now[76:0] != prev_beat[76:0])
        fail($sformatf("beat on offer changed from %s to %s", beat_text(prev_beat), beat_text(beat_now)));
    end

    if (seed_valid && seed_ready)
      take(beat_now);
    else if (seed_valid)
      offered_cycles++;

    if (prev_valid && !seed_valid)
      valid_fall_cycle = cycle;

    prev_rst_n = rst_n;
    prev_valid = seed_valid;
    prev_ready = seed_ready;
    prev_beat  = beat_now;
  endfunction

endmodule
