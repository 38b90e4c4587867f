// ============================================================================
// xei_w128_tb.sv : directed runs on the wide-word schedules
// ============================================================================

`timescale 1ns/1ps

module xei_w128_tb;
  import xei_tb_pkg::*;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real    period_ns = 0.941;
  real    high_ns;
  real    drive_ns;
  bit     clock_ready = 0;
  logic   clk = 0;
  longint cycle = 0;

  initial begin
    wait (clock_ready);
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  always @(posedge clk)
    cycle++;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The pins follow copies that the steps set, through an event.
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic rst_n_level = 0;
  logic axi_rst_n_level = 0;
  event pin_change;

  always @(pin_change) begin
    rst_n     = rst_n_level;
    axi_rst_n = axi_rst_n_level;
  end

  function automatic void set_resets(logic core, logic axi);
    rst_n_level     = core;
    axi_rst_n_level = axi;
    ->pin_change;
  endfunction

  // ==========================================================================
  // Block and testbench parts
  // ==========================================================================
  logic        axi_phase;
  logic        cap_valid;
  logic [15:0] cap_tx;
  logic [63:0] cap_rx;
  logic        seed_valid, seed_ready, seed_last;
  logic [63:0] seed_data;
  logic [1:0]  seed_pair, seed_resp;
  logic [7:0]  seed_tap;
  logic        s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready;
  logic        s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready;
  logic        s_axi_rvalid, s_axi_rready;
  logic [15:0] s_axi_awaddr, s_axi_araddr;
  logic [31:0] s_axi_wdata, s_axi_rdata;
  logic [3:0]  s_axi_wstrb;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  xei            dut       (.*);
  xei_tb_axi     u_axi     (.*);
  xei_tb_capture u_capture (.*);
  xei_tb_seed    u_seed    (.*);

  // ==========================================================================
  // Verdict
  // ==========================================================================
  localparam int ERROR_LIMIT = 10;

  string  test_name = "";
  int     errors = 0;
  int     checks = 0;
  longint cycle_limit = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  function automatic int all_errors();
    return errors + u_axi.errors + u_seed.errors;
  endfunction

  function automatic int all_checks();
    return checks + u_axi.checks + u_seed.checks;
  endfunction

  // Watchdog and error limit
  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      $display("ERROR %s cycle %0d: watchdog expired", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (all_errors() >= ERROR_LIMIT) begin
      $display("ERROR %s cycle %0d: stopped after %0d errors", test_name, cycle, all_errors());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Link record
  // ==========================================================================
  // Beats taken on the link, kept for the runs that judge the data here
  bit    recording = 0;
  int    recorded = 0;
  beat_t record [0:BEATS-1];

  always @(negedge clk)
    if (recording && seed_valid === 1'b1 && seed_ready === 1'b1) begin
      if (recorded < BEATS)
        record[recorded] = seed_beat(seed_last, seed_pair, seed_resp, seed_tap, seed_data);
      recorded++;
    end

  // Image of a case file, outside the class because $readmemh fills it
  beat_t file_beats [0:BEATS-1];

  // Tasks of a class become procedures of their own in the simulator, so the
  // runs, which call the bus tasks many times, compile quickly.
  class run_steps;
    // ------------------------------------------------------------------------
    // Basic steps
    // ------------------------------------------------------------------------
    task step(int count = 1);
      repeat (count) @(posedge clk);
      #(drive_ns);
    endtask

    // The link pacing reads the window while another step may use the bus,
    // so every access that can meet it takes the bus first. The reads that
    // fill the waits of an identification leave a clk edge between them, so
    // that the pacing, which looks at the edge itself, is not starved.
    bit bus_taken = 0;

    task take_bus();
      while (bus_taken)
        @(posedge clk);
      bus_taken = 1;
    endtask

    function void free_bus();
      bus_taken = 0;
    endfunction

    task write_config(int victim, bit all, int shift);
      take_bus();
      u_axi.write_expect(ADDR_CONFIG, config_value(victim, all, shift), 4'hF, OKAY);
      free_bus();
    endtask

    task command(logic [31:0] bits, logic [1:0] expected);
      take_bus();
      u_axi.write_expect(ADDR_COMMAND, bits, 4'hF, expected);
      free_bus();
    endtask

    task read_status(output logic [31:0] status);
      take_bus();
      u_axi.read_okay(ADDR_STATUS, status);
      free_bus();
    endtask

    function logic [31:0] status_value(int bits, int victim, int pass);
      return 32'(bits) | (32'(victim) << 8) | (32'(pass) << 10);
    endfunction

    task wait_status(logic [31:0] mask, logic [31:0] value, int limit_cycles, string what,
                               output logic [31:0] status);
      longint start = cycle;
      do
        read_status(status);
      while ((status & mask) != value && cycle - start < limit_cycles);
      check((status & mask) == value,
            $sformatf("%s: STATUS %s after %0d cycles", what, status_text(status), cycle - start));
    endtask

    task wait_beats(int count, int limit_cycles, string what);
      longint start = cycle;
      while (u_seed.command_beats < count && cycle - start < limit_cycles)
        step();
      check(u_seed.command_beats >= count,
            $sformatf("%s: %0d of %0d seed beats after %0d cycles", what, u_seed.command_beats, count,
                      limit_cycles));
    endtask

    task wait_command_end(int limit_cycles, string what);
      logic [31:0] status;
      longint      start = cycle;
      while (u_seed.remaining() > 0 && cycle - start < limit_cycles)
        step();
      if (u_seed.remaining() > 0) begin
        fail($sformatf("%s: %0d seed beats missing after %0d cycles", what, u_seed.drop_expected(),
                       limit_cycles));
        return;
      end
      wait_status(32'h1 << ST_BUSY, 32'h0, 64, {what, ", busy after the last beat"}, status);
    endtask

    // Window read that the block must refuse while it is busy
    task refused_read(int victim, int word, int half, string what);
      logic [31:0] data;
      logic [1:0]  resp;
      longint      accepted;
      take_bus();
      u_axi.read(window_address(victim, word, half), data, resp, accepted);
      free_bus();
      check(resp == SLVERR && data == 0,
            $sformatf("%s: window read of victim %0d word %0d half %0d while busy gave %08h response %0d, expected SLVERR",
                      what, victim, word, half, data, resp));
    endtask

    // ------------------------------------------------------------------------
    // Capture with gaps
    // ------------------------------------------------------------------------
    // gap_before[n] idle cycles go in front of symbol n, with junk on the
    // data wires, and hold_high junk beats follow the capture.
    int     gap_before [0:SYMBOLS-1];
    int     gap_total = 0;
    int     hold_high = 0;

    function void clear_gaps();
      foreach (gap_before[symbol])
        gap_before[symbol] = 0;
    endfunction

    task send_capture(string capture);
      u_capture.load(capture);
      gap_total = 0;
      step();
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        repeat (gap_before[symbol]) begin
          u_capture.drive_junk(0);
          gap_total++;
          step();
        end
        u_capture.drive_valid = 1;
        {u_capture.drive_tx, u_capture.drive_rx} = u_capture.beats[symbol];
        ->u_capture.drive;
        step();
      end
      repeat (hold_high) begin
        u_capture.drive_junk(1);
        step();
      end
      u_capture.drive_valid = 0;
      ->u_capture.drive;
    endtask

    // ------------------------------------------------------------------------
    // Link pacing
    // ------------------------------------------------------------------------
    // hold_length[i] keeps beat i of the command on offer for that many
    // cycles. A beat held for six cycles or more lets the queue fill, so the
    // drain stops with the five words after it pushed. Holding a beat at an
    // odd place in its pass therefore stops the drain with a high half pushed
    // and its low half not, and in a replay with beat 2k issued and beat 2k+1
    // not. Holds of 30 cycles or more also try window reads of the word that
    // waits and of the other victim of its SRAM.
    localparam int LONG_HOLD = 30;

    int hold_length [0:4*BEATS-1];
    int hold_victim = 0;
    bit hold_replay = 0;
    int held_count = 0;

    function void clear_holds();
      foreach (hold_length[index])
        hold_length[index] = 0;
    endfunction

    // SRAM word of beat index within one victim's identification
    function int link_word(int index);
      int pass  = beat_pass(index % BEATS);
      int place = index % BEATS - pass_start(pass);
      int top   = pass_base(pass) + 4 * (pass_beats(pass) - 1);
      return 64 * (pass / RESPONSE_PASSES) + (top - 4 * place) / 4;
    endfunction

    // Holds at three odd places of every 20-word pass, a long one at place
    // 1, and a short one at an even place. A hold soon after another meets
    // a queue that is not yet back to one word and stops the drain elsewhere.
    function void identification_holds(int victims);
      int first;
      for (int pass = 0; pass < victims * PASSES; pass++) begin
        first = BEATS * (pass / PASSES) + pass_start(pass % PASSES);
        if (pass_beats(pass % PASSES) < 8) begin
          hold_length[first] = 9;
          continue;
        end
        hold_length[first + 1]  = LONG_HOLD + 10;
        hold_length[first + 4]  = 3;
        hold_length[first + 7]  = 6 + pass % 5;
        hold_length[first + 11] = 12;
      end
    endfunction

    task pace_link(int total);
      int word;
      int victim;
      held_count = 0;
      for (int index = 0; index < total; index++) begin
        if (hold_length[index] == 0)
          continue;
        u_seed.hold_at = index;
        while (u_seed.command_beats < index || !seed_valid)
          step();
        if (u_seed.command_beats != index) begin
          fail($sformatf("pacing: beat %0d passed before its hold", index));
          u_seed.hold_at = -1;
          return;
        end
        if (hold_length[index] >= LONG_HOLD) begin
          step(8);
          word   = hold_replay ? (index + 5) % BEATS : link_word(index + 5);
          victim = hold_replay ? hold_victim : hold_victim + index / BEATS;
          refused_read(victim, word, word % 2, $sformatf("hold at beat %0d", index));
          refused_read(victim ^ 1, word ^ 1, 1 - word % 2, $sformatf("hold at beat %0d", index));
        end
        while (u_seed.offered_cycles < hold_length[index])
          step();
        held_count++;
        u_seed.hold_at = -1;
      end
    endtask

    // ------------------------------------------------------------------------
    // Identification
    // ------------------------------------------------------------------------
    // One victim or all four, each beat checked on the link against the
    // model and kept for the window and for replays. read_while_busy fills
    // the waits with window reads, which the block must refuse.
    string feed [0:3];
    bit    read_while_busy = 0;
    int    busy_reads = 0;

    function void set_feeds(string capture);
      for (int victim = 0; victim < 4; victim++)
        feed[victim] = capture;
    endfunction

    task busy_step(int victim);
      if (read_while_busy && u_seed.remaining() > 16) begin
        busy_reads++;
        refused_read((victim + busy_reads) % 4, (busy_reads * 29) % BEATS, busy_reads % 2, "identification");
      end
      step();
    endtask

    task identify(int victim, bit all, int shift, string what);
      logic [31:0] status;
      int          first = all ? 0 : victim;
      int          last  = all ? 3 : victim;
      longint      start;

      u_seed.begin_command();
      for (int pair = first; pair <= last; pair++)
        u_seed.expect_file("seed", case_name(feed[pair], pair, shift), 1);
      write_config(victim, all, shift);
      command(CMD_START, OKAY);
      step(2);

      for (int pair = first; pair <= last; pair++) begin
        if (pair != first) begin
          start = cycle;
          while (u_seed.command_beats < BEATS * (pair - first) && cycle - start < 8 * PASSES * PASS_LIMIT)
            busy_step(pair);
          wait_status(32'h1 << ST_CAPTURING, 32'h1 << ST_CAPTURING, 400,
                      $sformatf("%s, capture of victim %0d armed", what, pair), status);
        end
        send_capture(feed[pair]);
      end

      start = cycle;
      while (u_seed.remaining() > 0 && cycle - start < 8 * PASSES * PASS_LIMIT)
        busy_step(last);
      wait_command_end(8 * PASSES * PASS_LIMIT, what);
      read_status(status);
      check((status & STATUS_MASK) == status_value(1 << ST_DONE, last, PASSES - 1),
            $sformatf("%s: STATUS %s at the end", what, status_text(status)));
      for (int pair = first; pair <= last; pair++) begin
        u_seed.shadow_valid[pair] = 1;
        for (int resp = 0; resp < 4; resp++)
          check(u_seed.groups_seen(pair, resp) == GROUPS,
                $sformatf("%s: victim %0d response %0d sent %0d groups of four taps", what, pair, resp,
                          u_seed.groups_seen(pair, resp)));
      end
    endtask

    // ------------------------------------------------------------------------
    // Replay and window against the stored words
    // ------------------------------------------------------------------------
    task replay_expect(int victim, string what);
      logic [31:0] status;
      u_seed.begin_command();
      u_seed.expect_replay(victim);
      write_config(victim, 0, 0);
      command(CMD_REPLAY, OKAY);
      read_status(status);
      check(status[ST_BUSY] && status[ST_REPLAYING] && status_victim(status) == victim,
            $sformatf("%s: STATUS %s during the replay", what, status_text(status)));
      wait_command_end(32 * BEATS, what);
      read_status(status);
      check(status[ST_DONE] && !status[ST_BUSY] && status_victim(status) == victim,
            $sformatf("%s: STATUS %s after the replay", what, status_text(status)));
    endtask

    // Part p of 128-bit word k is 64-bit word 2k + p/2, half p mod 2
    task window_part(int victim, int word128, int part, string what);
      int word = 2 * word128 + part / 2;
      int half = part % 2;
      take_bus();
      u_axi.read_expect(window_address(victim, word, half), u_seed.shadow[victim][word][32*half +: 32], OKAY);
      free_bus();
    endtask

    // Every part of every 128-bit word, in one of four orders a word
    task window_sweep(int victim, string what);
      int orders [4][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{2, 0, 3, 1}, '{1, 3, 0, 2}};
      for (int word128 = 0; word128 < BEATS / 2; word128++)
        for (int step_index = 0; step_index < 4; step_index++)
          window_part(victim, word128, orders[word128 % 4][step_index], what);
    endtask

    // ------------------------------------------------------------------------
    // Interrupted identification
    // ------------------------------------------------------------------------
    // The words before (old) and the model's words of the interrupted
    // identification (new), with each word's place on the link
    localparam int FLIGHT_WORDS = 8;

    logic [63:0] old_words [0:BEATS-1];
    logic [63:0] new_words [0:BEATS-1];
    int          new_place [0:BEATS-1];

    task load_new(string name);
      $readmemh(case_path("seed", name), file_beats);
      foreach (file_beats[index]) begin
        new_words[beat_word(file_beats[index])] = beat_data(file_beats[index]);
        new_place[beat_word(file_beats[index])] = index;
      end
    endtask

    function void keep_old(int victim);
      foreach (old_words[word])
        old_words[word] = u_seed.shadow[victim][word];
    endfunction

    // Replay with the tags checked and the data recorded
    task read_back(int victim, string what);
      u_seed.begin_command();
      u_seed.skip_data = 1;
      u_seed.expect_replay(victim);
      recorded  = 0;
      recording = 1;
      write_config(victim, 0, 0);
      command(CMD_REPLAY, OKAY);
      wait_command_end(8 * BEATS, what);
      recording        = 0;
      u_seed.skip_data = 0;
      check(recorded == BEATS, $sformatf("%s: %0d beats in the replay", what, recorded));
    endtask

    // Each 64-bit word must be old or new. A word whose 128-bit pair was taken
    // whole on the link is new, because the pair is written when its second
    // half is pushed. A word that cannot have reached the streamer is old.
    // The pair that was half gathered may hold a new high half (grade) or
    // two old halves (wide-word derivative), and both are accepted.
    task judge_interrupted(int victim, int taken, string what);
      logic [63:0] got;
      int          fresh = 0;
      int          kept = 0;
      int          same = 0;
      int          split = 0;
      bit          is_new;
      bit          is_old;

      read_back(victim, what);
      for (int word = 0; word < BEATS; word++) begin
        got    = beat_data(record[word]);
        is_new = got == new_words[word];
        is_old = got == old_words[word];
        fresh += is_new && !is_old;
        kept  += is_old && !is_new;
        same  += is_old && is_new;
        check(is_new || is_old,
              $sformatf("%s: word %0d is %016h, neither old %016h nor new %016h", what, word, got,
                        old_words[word], new_words[word]));
        if (new_place[word] < taken && new_place[word ^ 1] < taken)
          check(is_new, $sformatf("%s: word %0d of a pair taken whole is %016h, expected new %016h", what,
                                  word, got, new_words[word]));
        if (new_place[word] >= taken + FLIGHT_WORDS)
          check(is_old, $sformatf("%s: word %0d, link place %0d, never sent, is %016h, expected old %016h",
                                  what, word, new_place[word], got, old_words[word]));
        if (word % 2 == 1 && old_words[word] != new_words[word] && old_words[word-1] != new_words[word-1] &&
            is_new != (beat_data(record[word-1]) == new_words[word-1]))
          split++;
      end
      $display("%s: %0d beats taken, %0d words new, %0d old, %0d alike, %0d pairs with one half new",
               what, taken, fresh, kept, same, split);
      for (int word = 0; word < BEATS; word++)
        u_seed.shadow[victim][word] = beat_data(record[word]);
    endtask

    // ------------------------------------------------------------------------
    // Run: capture_gather
    // ------------------------------------------------------------------------
    // Gaps at each of the eight places of a capture word, of one to three
    // cycles, with junk on the wires, then every coefficient on the link and
    // in the window against the model
    task run_capture_gather();
      logic [31:0] data;

      set_feeds("rand0");
      clear_gaps();
      for (int word = 0; word < SYMBOLS / 8; word++)
        gap_before[8 * word + word % 8] = 1 + (word / 8) % 3;
      for (int place = 0; place < 8; place++)
        gap_before[8 * 100 + place] = place + 1;
      gap_before[8 * 201]     = 40;
      gap_before[8 * 202 + 7] = 25;
      hold_high = 12;
      identify(0, 0, 11, "one gap a capture word");
      u_axi.read_okay(ADDR_STALL_CYCLES, data);
      check(longint'(data) >= longint'(gap_total) - gap_before[0],
            $sformatf("STALL_CYCLES %0d below the %0d gap cycles", data, gap_total - gap_before[0]));
      window_sweep(0, "window after one gap a word");

      // Two gaps a word, and gaps on both sides of the last beat
      set_feeds("chan3");
      clear_gaps();
      for (int word = 0; word < SYMBOLS / 8; word++) begin
        gap_before[8 * word + (word + 3) % 8]   += 1;
        gap_before[8 * word + (3 * word + 5) % 8] += 2;
      end
      gap_before[SYMBOLS - 1] = 3;
      hold_high = 30;
      identify(3, 0, 10, "two gaps a capture word");
      window_sweep(3, "window after two gaps a word");

      // A gap before every beat
      set_feeds("rand0");
      clear_gaps();
      for (int symbol = 1; symbol < SYMBOLS; symbol++)
        gap_before[symbol] = 1;
      hold_high = 0;
      identify(2, 0, 11, "gap before every beat");
      window_sweep(2, "window after a gap before every beat");
      clear_gaps();
    endtask

    // ------------------------------------------------------------------------
    // Run: gather_backpressure
    // ------------------------------------------------------------------------
    // seed_ready held so that the drain stops between the two halves of a
    // 128-bit word in every 20-word pass, then the words read back by replay
    task run_gather_backpressure();
      set_feeds("chan1");
      clear_gaps();
      clear_holds();
      identification_holds(1);
      hold_victim = 1;
      hold_replay = 0;
      fork
        identify(1, 0, 10, "holds between halves");
        pace_link(BEATS);
      join
      $display("%0d holds in the identification", held_count);
      replay_expect(1, "replay after the holds");
      window_sweep(1, "window after the holds");

      // Random seed_ready over a second victim of the other SRAM
      set_feeds("rand1");
      u_seed.ready_mode = READY_RANDOM;
      identify(2, 0, 9, "random seed_ready");
      u_seed.ready_mode = READY_HIGH;
      replay_expect(2, "replay after random seed_ready");
      replay_expect(1, "replay of the first victim again");
    endtask

    // ------------------------------------------------------------------------
    // Run: gather_abort
    // ------------------------------------------------------------------------
    // Holds a beat until the drain has stopped with a high half pushed
    task hold_for_gather(int index, int length);
      u_seed.hold_at = index;
      while (!(u_seed.command_beats == index && u_seed.offered_cycles >= length))
        step();
    endtask

    task start_interrupted(int victim, int shift, string capture, int expected);
      u_seed.begin_command();
      u_seed.expect_file("seed", case_name(capture, victim, shift), 0, expected);
      write_config(victim, 0, shift);
      command(CMD_START, OKAY);
      step(2);
      send_capture(capture);
    endtask

    task check_aborted(int victim, string what);
      logic [31:0] status;
      wait_status(32'h1 << ST_BUSY, 32'h0, 200, what, status);
      check(status[ST_ABORTED] && !status[ST_DONE] && status_victim(status) == victim,
            $sformatf("%s: STATUS %s after ABORT", what, status_text(status)));
    endtask

    task run_gather_abort();
      logic [31:0] status;
      int          index;
      int          taken;

      // Old words of victim 1 and of victim 0, which shares its wide SRAM
      set_feeds("rand0");
      clear_gaps();
      hold_high = 0;
      identify(0, 0, 11, "neighbour");
      identify(1, 0, 11, "old words");

      // ABORT with the drain stopped between the halves of a word
      index = pass_start(5) + 1;
      keep_old(1);
      load_new("chan1_v1_s10");
      fork
        start_interrupted(1, 10, "chan1", index + 1);
        hold_for_gather(index, LONG_HOLD);
      join
      refused_read(1, link_word(index + 5), 0, "ABORT hold");
      refused_read(1, link_word(index + 6), 1, "ABORT hold");
      refused_read(0, link_word(index + 5), 1, "ABORT hold");
      command(CMD_ABORT, OKAY);
      step(16);
      check(seed_valid == 1, "beat on offer withdrawn after ABORT");
      u_seed.hold_at = -1;
      while (seed_valid)
        step();
      check_aborted(1, "ABORT between halves");
      taken = u_seed.command_beats;
      check(taken == index + 1, $sformatf("%0d beats after ABORT, expected %0d", taken, index + 1));
      void'(u_seed.drop_expected());
      judge_interrupted(1, taken, "ABORT between halves");
      window_sweep(1, "window after ABORT");
      replay_expect(0, "neighbour after ABORT");

      // Core reset with the drain stopped between the halves of a word
      index = pass_start(10) + 13;
      keep_old(1);
      load_new("chan2_v1_s10");
      fork
        start_interrupted(1, 10, "chan2", index);
        hold_for_gather(index, LONG_HOLD);
      join
      step();
      set_resets(0, 1);
      step(12);
      set_resets(1, 1);
      step(12);
      u_seed.hold_at = -1;
      taken = u_seed.command_beats;
      void'(u_seed.drop_expected());
      check(taken == index, $sformatf("%0d beats before the core reset, expected %0d", taken, index));
      check(seed_valid == 0, "seed_valid high after the core reset");
      read_status(status);
      check((status & STATUS_MASK) == 0, $sformatf("STATUS %s after the core reset", status_text(status)));
      judge_interrupted(1, taken, "core reset between halves");
      replay_expect(0, "neighbour after the core reset");

      // ABORT and core reset with seed_ready high, somewhere in a drain
      keep_old(1);
      load_new("chan1_v1_s10");
      start_interrupted(1, 10, "chan1", pass_start(3));
      wait_beats(pass_start(2) + 6, 4 * PASS_LIMIT, "drain at full rate");
      command(CMD_ABORT, OKAY);
      while (seed_valid)
        step();
      check_aborted(1, "ABORT at full rate");
      taken = u_seed.command_beats;
      void'(u_seed.drop_expected());
      judge_interrupted(1, taken, "ABORT at full rate");

      keep_old(1);
      load_new("rand0_v1_s11");
      start_interrupted(1, 11, "rand0", pass_start(2));
      wait_beats(9, 4 * PASS_LIMIT, "live pass drain");
      set_resets(0, 1);
      step(10);
      set_resets(1, 1);
      step(12);
      taken = u_seed.command_beats;
      void'(u_seed.drop_expected());
      judge_interrupted(1, taken, "core reset at full rate");

      // A whole identification afterwards
      set_feeds("chan1");
      identify(1, 0, 10, "after the interruptions");
      replay_expect(1, "replay after the interruptions");
      replay_expect(0, "neighbour at the end");
      window_sweep(1, "window at the end");
    endtask

    // ------------------------------------------------------------------------
    // Run: replay_parts
    // ------------------------------------------------------------------------
    // Window read against a REPLAY: 0 on the same axi_clk edge, 1 read one
    // cycle first, 2 REPLAY one cycle first. Only a read accepted before the
    // REPLAY is served.
    task replay_against_read(int order, int victim, int read_victim, int word, int half, string what);
      logic [31:0] data;
      logic [1:0]  resp;
      logic [1:0]  read_resp;
      longint      accepted;
      longint      read_accepted;
      logic [31:0] stored = u_seed.shadow[read_victim][word][32*half +: 32];

      write_config(victim, 0, 0);
      u_seed.begin_command();
      u_seed.expect_replay(victim);
      fork
        begin
          if (order == 2)
            @(u_axi.axi_tick);
          u_axi.read(window_address(read_victim, word, half), data, read_resp, read_accepted);
        end
        begin
          if (order == 1)
            @(u_axi.axi_tick);
          u_axi.write(ADDR_COMMAND, CMD_REPLAY, 4'hF, resp, accepted);
        end
      join
      check(resp == OKAY, $sformatf("%s: REPLAY response %0d", what, resp));
      check(accepted - read_accepted == (order == 0 ? 0 : (order == 1 ? 1 : -1)),
            $sformatf("%s: REPLAY accepted %0d axi_clk cycles after the read", what, accepted - read_accepted));
      if (accepted > read_accepted)
        check(read_resp == OKAY && data == stored,
              $sformatf("%s: read before the REPLAY gave %08h response %0d, expected %08h OKAY", what, data,
                        read_resp, stored));
      else
        check(read_resp == SLVERR && data == 0,
              $sformatf("%s: read gave %08h response %0d, expected SLVERR", what, data, read_resp));
      wait_command_end(8 * BEATS, what);
    endtask

    task run_replay_parts();
      logic [31:0] status;
      int          cases [6][4] = '{'{1, 1, 0, 0}, '{1, 1, 1, 1}, '{1, 0, 0, 1}, '{2, 3, 1, 0},
                                    '{3, 3, 201, 1}, '{0, 1, 254, 0}};

      set_feeds("rand0");
      clear_gaps();
      hold_high = 0;
      identify(0, 1, 11, "all victims");

      // Victim 1 with holds between beats 2k and 2k+1, and reads of its
      // neighbour while a replay beat waits for the output register
      clear_holds();
      hold_length[1]   = LONG_HOLD + 10;
      hold_length[9]   = LONG_HOLD;
      hold_length[50]  = 8;
      hold_length[101] = 12;
      hold_length[150] = 3;
      hold_length[203] = LONG_HOLD;
      hold_length[249] = 6;
      hold_victim = 1;
      hold_replay = 1;
      fork
        replay_expect(1, "replay with holds");
        pace_link(BEATS);
      join
      replay_expect(0, "replay at full rate");
      u_seed.ready_mode = READY_PAUSE;
      replay_expect(3, "replay with pauses");
      u_seed.ready_mode = READY_RANDOM;
      replay_expect(2, "replay with random seed_ready");
      u_seed.ready_mode = READY_HIGH;

      // Requests refused while a replay beat waits
      u_seed.begin_command();
      u_seed.expect_replay(2);
      write_config(2, 0, 0);
      command(CMD_REPLAY, OKAY);
      hold_for_gather(77, 8);
      command(CMD_REPLAY, SLVERR);
      command(CMD_START, SLVERR);
      refused_read(3, 41, 1, "replay hold");
      refused_read(2, 41, 0, "replay hold");
      u_seed.hold_at = -1;
      wait_command_end(4 * BEATS, "replay with refused requests");

      // REPLAY and window read on one edge and one cycle apart, on both halves
      // of a 128-bit word and on the other victim of its SRAM
      foreach (cases[index])
        for (int order = 0; order < 3; order++)
          replay_against_read(order, cases[index][0], cases[index][1], cases[index][2], cases[index][3],
                              $sformatf("REPLAY of victim %0d, read of victim %0d word %0d half %0d, order %0d",
                                        cases[index][0], cases[index][1], cases[index][2], cases[index][3], order));

      // ABORT with an odd beat on offer, then a whole replay
      u_seed.begin_command();
      u_seed.expect_replay(3);
      write_config(3, 0, 0);
      command(CMD_REPLAY, OKAY);
      hold_for_gather(101, 4);
      command(CMD_ABORT, OKAY);
      u_seed.hold_at = -1;
      while (seed_valid)
        step();
      check_aborted(3, "replay ABORT");
      check(u_seed.command_beats == 102, $sformatf("%0d beats of an aborted replay, expected 102",
                                                   u_seed.command_beats));
      void'(u_seed.drop_expected());
      replay_expect(3, "replay after ABORT");
      read_status(status);
      check((status & STATUS_MASK) == status_value(1 << ST_DONE, 3, PASSES - 1),
            $sformatf("STATUS %s at the end", status_text(status)));
    endtask

    // ------------------------------------------------------------------------
    // Run: window_parts
    // ------------------------------------------------------------------------
    task run_window_parts();
      logic [31:0] window [0:WINDOW_READS-1];
      int          word128;
      int          part;

      // All four victims, with window reads refused all along and holds that
      // stop the drain between halves
      for (int victim = 0; victim < 4; victim++)
        feed[victim] = $sformatf("chan%0d", victim);
      clear_gaps();
      clear_holds();
      identification_holds(4);
      hold_victim     = 0;
      hold_replay     = 0;
      read_while_busy = 1;
      fork
        identify(1, 1, 10, "all victims with reads");
        pace_link(4 * BEATS);
      join
      read_while_busy = 0;
      $display("%0d window reads refused while busy, %0d holds", busy_reads, held_count);
      check(busy_reads > 1000, $sformatf("only %0d window reads while busy", busy_reads));

      // Model's window words against the words on the link
      for (int victim = 0; victim < 4; victim++) begin
        $readmemh(case_path("win", case_name(feed[victim], victim, 10)), window);
        for (int index = 0; index < WINDOW_READS; index++)
          check(window[index] == u_seed.shadow[victim][index / 2][32 * (index % 2) +: 32],
                $sformatf("victim %0d window word %0d: model %08h, link %08h", victim, index, window[index],
                          u_seed.shadow[victim][index / 2][32 * (index % 2) +: 32]));
      end

      // Every part of every word, one victim after another
      for (int victim = 0; victim < 4; victim++)
        window_sweep(victim, "sweep by victim");

      // Victims of one SRAM in turn, at scattered words
      for (int index = 0; index < 128; index++) begin
        word128 = (37 * index) % 128;
        for (int victim = 0; victim < 4; victim++) begin
          part = (index + victim) % 4;
          window_part(victim, word128, part, "sweep by word");
        end
      end
    endtask

  endclass

  run_steps runs = new;

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "capture_gather";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns            = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_ns           = $floor(period_ns * 125.0 + 0.5) / 1000.0;
    clock_ready        = 1;
    u_axi.drive_ns     = drive_ns;
    u_axi.run_name     = test_name;
    u_seed.drive_ns    = drive_ns;
    u_seed.run_name    = test_name;
    u_capture.drive_ns = drive_ns;
    $display("RUN %s, clock period %0.3f ns", test_name, period_ns);

    // Watchdog at about one and a half times a passing run
    case (test_name)
      "capture_gather":      cycle_limit = 300_000;
      "gather_backpressure": cycle_limit = 200_000;
      "gather_abort":        cycle_limit = 400_000;
      "replay_parts":        cycle_limit = 300_000;
      "window_parts":        cycle_limit = 400_000;
      default:               cycle_limit = 1_000;
    endcase

    // Outputs are judged from the end of the first reset
    runs.step(9);
    u_axi.judging  = 1;
    u_seed.judging = 1;
    set_resets(1, 1);
    runs.step(12);

    case (test_name)
      "capture_gather":      runs.run_capture_gather();
      "gather_backpressure": runs.run_gather_backpressure();
      "gather_abort":        runs.run_gather_abort();
      "replay_parts":        runs.run_replay_parts();
      "window_parts":        runs.run_window_parts();
      default:               fail($sformatf("no run named %s", test_name));
    endcase
    runs.step(50);
    check(checks > 0, "no check ran");
    $display("RUN %s: %0d checks, %0d errors, %0d cycles", test_name, all_checks(), all_errors(), cycle);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
