// ============================================================================
// xei_tail_tb.sv : testbench of pass 3 and the passes around it
// ============================================================================

`timescale 1ns/1ps

module xei_tail_tb;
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
  // The pins follow copies that the run steps set, because logic behind a
  // signal written from a class method is not always woken.
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic rst_n_level = 0;
  logic axi_rst_n_level = 0;
  event reset_change;

  always @(reset_change) begin
    rst_n     = rst_n_level;
    axi_rst_n = axi_rst_n_level;
  end

  function automatic void set_resets(logic core, logic axi);
    rst_n_level     = core;
    axi_rst_n_level = axi;
    ->reset_change;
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
  // Port monitor
  // ==========================================================================
  // Edge that accepts the last ABORT write, in the numbering of beat cycles
  longint abort_cycle = -1;

  always @(negedge clk)
    if (axi_phase && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready &&
        s_axi_awaddr == ADDR_COMMAND && s_axi_wstrb[0] && s_axi_wdata[2])
      abort_cycle = cycle + 1;

  // ==========================================================================
  // Pass timing at the ports
  // ==========================================================================
  // With seed_ready high the last beat of a pass marks the end of its drain.
  // A stored pass of base b streams 2,048 - b samples, so pass 1 gives the
  // length of every other stored pass.
  longint pass1_length = 0;
  longint pass1_cycles = 0;

  function automatic longint beat_at(int index);
    return u_seed.beat_cycle[index];
  endfunction

  function automatic longint stored_length(int pass);
    return pass1_length + LANES - pass_base(pass);
  endfunction

  // Last beat of a pass from its first, with seed_ready high
  function automatic longint pass_end(int pass, int first = 0);
    return beat_at(first + pass_start(pass)) + pass_beats(pass) - 1;
  endfunction

  // First beat of a pass from the end of the one before
  function automatic longint next_first(int pass, int first = 0);
    return pass_end(pass - 1, first) + stored_length(pass) - (pass_beats(pass) - 1);
  endfunction

  // Every stored pass ends where its stream length puts it, and sends its
  // beats in consecutive cycles
  function automatic void check_pass_ends(int first, int from_pass, int to_pass, string what);
    for (int pass = from_pass; pass <= to_pass; pass++) begin
      check(beat_at(first + pass_start(pass + 1) - 1) == beat_at(first + pass_start(pass) - 1) + stored_length(pass),
            $sformatf("%s: pass %0d ends %0d cycles after pass %0d, expected %0d", what, pass,
                      beat_at(first + pass_start(pass + 1) - 1) - beat_at(first + pass_start(pass) - 1),
                      pass - 1, stored_length(pass)));
      check(pass_end(pass, first) == beat_at(first + pass_start(pass + 1) - 1),
            $sformatf("%s: beats of pass %0d not in consecutive cycles", what, pass));
    end
  endfunction

  function automatic logic [31:0] status_value(int bits, int victim, int pass);
    return 32'(bits) | (32'(victim) << 8) | (32'(pass) << 10);
  endfunction

  localparam int BUSY   = 1 << ST_BUSY;
  localparam int REPLAY = 1 << ST_REPLAYING;
  localparam int DONE   = 1 << ST_DONE;

  // A write started three cycles ahead is accepted at target when target
  // falls on an axi_clk edge, which the lag of the capture arranges. With
  // seed_ready high the core stops the link within two axi_clk cycles of
  // acceptance, so a later beat is one that was held on offer.
  localparam int ABORT_LEAD  = 3;
  localparam int ABORT_REACH = 4;

  // Pass field of STATUS after the last ABORT
  int aborted_pass = 0;

  // Tasks of a class are compiled as procedures of their own, which keeps
  // the build of this many timed steps short.
  class run_steps;
    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------
    task step(int count = 1);
      repeat (count) @(posedge clk);
      #(drive_ns);
    endtask

    // Returns just after clk edge target. A target already passed fails,
    // because the event would then miss the part of the pass it was meant for.
    task wait_cycle(longint target, string what);
      check(cycle <= target, $sformatf("%s: placed at cycle %0d, reached at %0d", what, target, cycle));
      while (cycle < target)
        step();
    endtask

    task wait_beats(int count, int limit, string what);
      longint start = cycle;
      while (u_seed.command_beats < count && cycle - start < limit)
        step();
      check(u_seed.command_beats >= count,
            $sformatf("%s: %0d of %0d seed beats after %0d cycles", what, u_seed.command_beats, count, limit));
    endtask

    // Waits until the beat of that index has been on offer for a cycle
    task wait_offer(int index, int limit, string what);
      longint start = cycle;
      while (!(u_seed.command_beats == index && u_seed.offered_cycles >= 1) && cycle - start < limit)
        step();
      check(u_seed.command_beats == index && u_seed.offered_cycles >= 1,
            $sformatf("%s: beat %0d not on offer after %0d cycles (%0d taken)", what, index, limit,
                      u_seed.command_beats));
    endtask

    // ------------------------------------------------------------------------
    // Registers and commands
    // ------------------------------------------------------------------------
    task configure(int victim, bit all, int shift);
      u_axi.write_expect(ADDR_CONFIG, config_value(victim, all, shift), 4'hF, OKAY);
    endtask

    task command(logic [31:0] bits, logic [1:0] expected);
      u_axi.write_expect(ADDR_COMMAND, bits, 4'hF, expected);
    endtask

    task read_register(logic [15:0] address, output logic [31:0] data);
      u_axi.read_okay(address, data);
    endtask

    task read_status(output logic [31:0] status);
      u_axi.read_okay(ADDR_STATUS, status);
    endtask

    task check_status(logic [31:0] expected, string what);
      logic [31:0] status;
      read_status(status);
      check((status & STATUS_MASK) == expected,
            $sformatf("%s: STATUS %s, expected %s", what, status_text(status), status_text(expected)));
    endtask

    // Passes 0 to 2 ran with seed_ready high. Pass 1 sets the length and
    // PASS_CYCLES figure on the first call, and later calls must match.
    task time_passes(string what);
      logic [31:0] data;
      longint      length;

      wait_beats(pass_start(2) + 1, 3 * PASS_LIMIT, what);
      read_register(ADDR_PASS_CYCLES, data);
      length = beat_at(pass_start(2) - 1) - beat_at(pass_start(1) - 1);
      if (pass1_length == 0) begin
        pass1_length = length;
        pass1_cycles = longint'(data[15:0]);
        $display("pass 1: %0d cycles at the ports, %0d in PASS_CYCLES", pass1_length, pass1_cycles);
      end
      check(length == pass1_length && longint'(data[15:0]) == pass1_cycles,
            $sformatf("%s: pass 1 of %0d cycles at the ports and %0d in PASS_CYCLES, earlier %0d and %0d",
                      what, length, data[15:0], pass1_length, pass1_cycles));
      check(beat_at(pass_start(2)) == next_first(2),
            $sformatf("%s: first beat of pass 2 at cycle %0d, expected %0d", what, beat_at(pass_start(2)),
                      next_first(2)));
    endtask

    // ------------------------------------------------------------------------
    // Identification
    // ------------------------------------------------------------------------
    // START of one victim, with the expected beats of passes 0 to passes - 1.
    // lag delays the capture, which moves every pass against axi_clk.
    task start_case(string capture, int victim, int shift, int passes, bit store, int lag);
      u_seed.begin_command();
      u_seed.expect_file("seed", case_name(capture, victim, shift), store, pass_start(passes));
      configure(victim, 0, shift);
      command(CMD_START, OKAY);
      u_capture.load(capture);
      step(2 + lag);
      u_capture.send(GAP_NONE, victim + 1, 0, 0);
      if (!store)
        u_seed.shadow_valid[victim] = 0;
    endtask

    // Waits for the last expected beat, after which busy must be low
    task wait_command_end(int limit, string what);
      logic [31:0] status;
      longint      start = cycle;
      while (u_seed.remaining() > 0 && cycle - start < limit)
        step();
      if (u_seed.remaining() > 0) begin
        fail($sformatf("%s: %0d seed beats missing after %0d cycles", what, u_seed.drop_expected(), limit));
        return;
      end
      read_status(status);
      check(!status[ST_BUSY], $sformatf("%s: STATUS %s after the last beat", what, status_text(status)));
    endtask

    // End of a whole identification of one victim or all four
    task check_identified(int first_victim, int last_victim, string what);
      logic [31:0] data;
      check_status(status_value(DONE, last_victim, 15), {what, ", at the end"});
      read_register(ADDR_PASS_COUNT, data);
      check(data == PASSES * (last_victim - first_victim + 1),
            $sformatf("%s: PASS_COUNT %0d at the end", what, data));
      for (int victim = first_victim; victim <= last_victim; victim++) begin
        u_seed.shadow_valid[victim] = 1;
        for (int resp = 0; resp < 4; resp++)
          check(u_seed.groups_seen(victim, resp) == GROUPS,
                $sformatf("%s: victim %0d response %0d sent %0d groups of four taps", what, victim, resp,
                          u_seed.groups_seen(victim, resp)));
      end
    endtask

    // ------------------------------------------------------------------------
    // ABORT
    // ------------------------------------------------------------------------

    task abort_at(longint target, int victim, bit held, string what);
      logic [31:0] status;
      logic [31:0] count;
      longint      fall;
      int          late = 0;
      int          sent = 0;

      wait_cycle(target - ABORT_LEAD, what);
      command(CMD_ABORT, OKAY);
      check(abort_cycle == target,
            $sformatf("%s: ABORT accepted at cycle %0d, planned %0d", what, abort_cycle, target));
      if (held) begin
        step(16);
        check(seed_valid === 1'b1, $sformatf("%s: held beat withdrawn after ABORT", what));
        u_seed.hold_at = -1;
      end

      // Busy falls within 64 cycles of the last beat
      while (seed_valid === 1'b1 && cycle - target < 400)
        step();
      fall = cycle;
      do
        read_status(status);
      while (status[ST_BUSY] && cycle - fall < 64);
      check((status & STATUS_MASK & ~STATUS_PASS) == status_value(1 << ST_ABORTED, victim, 0),
            $sformatf("%s: STATUS %s %0d cycles after seed_valid fell", what, status_text(status), cycle - fall));

      for (int index = 0; index < u_seed.command_beats; index++)
        late += int'(beat_at(index) > abort_cycle + ABORT_REACH);
      check(late == int'(held), $sformatf("%s: %0d beats taken later than %0d cycles after ABORT",
                                          what, late, ABORT_REACH));

      // PASS_COUNT counts drained passes, so it may lead the beats and the
      // pass field by one
      for (int pass = 0; pass < PASSES; pass++)
        if (pass_start(pass + 1) <= u_seed.command_beats)
          sent = pass + 1;
      read_register(ADDR_PASS_COUNT, count);
      check((count == sent || count == sent + 1) &&
            (count == status_pass(status) || count == status_pass(status) + 1),
            $sformatf("%s: PASS_COUNT %0d with %0d whole passes sent and STATUS pass %0d", what, count,
                      sent, status_pass(status)));
      aborted_pass = status_pass(status);
      $display("%s: ABORT at cycle %0d for %0d, %0d beats, pass %0d, PASS_COUNT %0d", what,
               abort_cycle, target, u_seed.command_beats, aborted_pass, count);
      void'(u_seed.drop_expected());
    endtask

    // START, then ABORT in pass 3 at offset from the last beat of pass 2, or
    // from the first beat of pass 3 when from_tail is set
    task abort_point(string capture, int victim, int shift, int lag, bit from_tail, int offset,
                               bit held, string what);
      longint target;
      start_case(capture, victim, shift, 4, 0, lag);
      time_passes(what);
      target = (from_tail ? next_first(3) : pass_end(2)) + offset;
      if (held)
        u_seed.hold_at = pass_start(3) + 1;
      abort_at(target, victim, held, what);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // Core reset from just after clk edge target. The beat on the link at the
    // next edge is the last one, and the counters read as cleared after it.
    task core_reset_at(longint target, int length, logic [31:0] config_kept, string what);
      logic [31:0] data;
      int          late = 0;

      wait_cycle(target, what);
      set_resets(0, 1);
      step(length);
      set_resets(1, 1);
      u_seed.hold_at = -1;
      for (int index = 0; index < u_seed.command_beats; index++)
        late += int'(beat_at(index) > target + 1);
      check(late == 0, $sformatf("%s: %0d beats after the core reset", what, late));
      void'(u_seed.drop_expected());

      check_status(0, what);
      read_register(ADDR_PASS_COUNT, data);
      check(data == 0, $sformatf("%s: PASS_COUNT %0d after the core reset", what, data));
      read_register(ADDR_PASS_CYCLES, data);
      check(data == 0, $sformatf("%s: PASS_CYCLES %08h after the core reset", what, data));
      read_register(ADDR_STALL_CYCLES, data);
      check(data == 0, $sformatf("%s: STALL_CYCLES %0d after the core reset", what, data));
      u_axi.read_expect(ADDR_CONFIG, config_kept, OKAY);
      $display("%s: core reset at cycle %0d, %0d beats", what, target, u_seed.command_beats);
    endtask

    task core_point(string capture, int victim, int shift, int lag, bit from_tail, int offset,
                              int length, bit held, string what);
      longint target;
      start_case(capture, victim, shift, 4, 0, lag);
      time_passes(what);
      target = (from_tail ? next_first(3) : pass_end(2)) + offset;
      if (held)
        u_seed.hold_at = pass_start(3) + 1;
      core_reset_at(target, length, config_value(victim, 0, shift), what);
    endtask

    // No AXI transfer may be open when it starts
    task axi_reset_at(longint target, int length, string what);
      wait_cycle(target, what);
      set_resets(1, 0);
      step(length);
      set_resets(1, 1);
      u_axi.read_expect(ADDR_CONFIG, 0, OKAY);
      $display("%s: AXI reset at cycle %0d", what, target);
    endtask

    // ------------------------------------------------------------------------
    // Replay
    // ------------------------------------------------------------------------
    // An empty name checks the tags only, for a victim whose words are
    // undefined after an ABORT.
    task replay(int victim, string name, int last_pass, ready_t mode, string what);
      u_seed.begin_command();
      u_seed.ready_mode = mode;
      u_seed.skip_data  = name == "";
      if (name == "")
        u_seed.expect_replay(victim);
      else
        u_seed.expect_file("rep", name, 0);
      command(CMD_REPLAY, OKAY);
      check_status(status_value(BUSY | REPLAY, victim, last_pass), {what, ", while running"});
      wait_command_end(8 * BEATS, what);
      check_status(status_value(DONE, victim, last_pass), {what, ", at the end"});
      u_seed.ready_mode = READY_HIGH;
      u_seed.skip_data  = 0;
    endtask

    // ------------------------------------------------------------------------
    // Run: abort_tail
    // ------------------------------------------------------------------------
    // Each START is checked up to its ABORT, which falls in pass 3. The
    // impulse case last, after codes 15, shows any stale delay-line code.
    task run_abort_tail();
      abort_point("rand0",   0, 11, 1, 0,  -5, 0, "ABORT as pass 3 is started");
      abort_point("rand0",   1, 11, 0, 0,  -4, 0, "ABORT at the clear of pass 3");
      abort_point("rand0",   2, 11, 1, 0,  -3, 0, "ABORT in the first stream cycle");
      abort_point("rand0",   3, 11, 0, 0,   2, 0, "ABORT in the first stream cycles");
      abort_point("chan1",   2, 10, 0, 0, 900, 0, "ABORT mid-stream");
      abort_point("chan2",   1, 10, 0, 1, -22, 0, "ABORT at the first drain step");
      abort_point("rand1",   2,  9, 1, 1,  -9, 0, "ABORT mid-drain");
      abort_point("sat_pos", 0, 14, 0, 1,  -6, 0, "ABORT at the drain step of the first word");
      abort_point("chan3",   3, 10, 1, 1,  -3, 0, "ABORT at the last drain step");
      abort_point("rand0",   1, 11, 0, 1,  -2, 0, "ABORT as pass 4 is started");
      abort_point("rand0",   2, 11, 1, 1,  -1, 0, "ABORT at the clear of pass 4");
      abort_point("chan0",   0, 10, 0, 1,   8, 1, "ABORT with a word of pass 3 held");
      abort_point("sat_neg", 0, 15, 0, 0, 600, 0, "ABORT mid-stream after codes 15");

      start_case("impulse", 1, 2, PASSES, 1, 0);
      wait_command_end(PASSES * PASS_LIMIT, "impulse after the aborts");
      check_identified(1, 1, "impulse after the aborts");
      check_pass_ends(0, 1, PASSES - 1, "impulse after the aborts");
    endtask

    // ------------------------------------------------------------------------
    // Run: reset_tail
    // ------------------------------------------------------------------------
    task run_reset_tail();
      logic [31:0] data;

      core_point("rand0",   2, 11, 0, 0,   -3,  3, 0, "core reset at the clear of pass 3");
      core_point("chan2",   1, 10, 1, 0,    1,  2, 0, "core reset in the first stream cycles");
      core_point("rand1",   2,  9, 0, 0, 1000, 16, 0, "core reset mid-stream");
      core_point("chan1",   2, 10, 1, 1,  -10,  4, 0, "core reset in the drain");
      core_point("rand0",   3, 11, 0, 1,   -2,  8, 0, "core reset at the last drain step");
      core_point("rand1",   3, 12, 1, 1,   -1,  2, 0, "core reset as pass 4 is started");
      core_point("sat_neg", 0,  1, 1, 1,    6,  8, 1, "core reset with a word of pass 3 held");

      start_case("rand0", 1, 11, PASSES, 1, 0);
      wait_command_end(PASSES * PASS_LIMIT, "START after the core resets");
      check_identified(1, 1, "START after the core resets");
      check_pass_ends(0, 1, PASSES - 1, "START after the core resets");
      read_register(ADDR_PASS_CYCLES, data);
      check(longint'(data[15:0]) == pass1_cycles - 2 * LANES,
            $sformatf("PASS_CYCLES %0d for pass 15, pass 1 took %0d", data[15:0], pass1_cycles));

      // AXI resets alone, each in a pass 3 of the same identification
      start_case("chan3", 3, 10, PASSES, 1, 1);
      time_passes("AXI resets");
      axi_reset_at(pass_end(2) - 3, 6, "AXI reset at the clear of pass 3");
      wait_beats(pass_start(6) + 1, 4 * PASS_LIMIT, "AXI resets");
      axi_reset_at(pass_end(6) + 900, 8, "AXI reset mid-stream in pass 7");
      check_status(status_value(BUSY, 3, 7), "after the AXI reset in pass 7");
      configure(1, 1, 7);
      wait_beats(pass_start(10) + 1, 4 * PASS_LIMIT, "AXI resets");
      axi_reset_at(next_first(11) - 12, 4, "AXI reset in the drain of pass 11");
      wait_beats(pass_start(14) + 1, 4 * PASS_LIMIT, "AXI resets");
      axi_reset_at(next_first(15) - 2, 10, "AXI reset at the last drain step of pass 15");
      wait_command_end(2 * PASS_LIMIT, "AXI resets");
      check_identified(3, 3, "AXI resets");
      check_pass_ends(0, 1, PASSES - 1, "AXI resets");
      u_axi.read_expect(ADDR_CONFIG, 0, OKAY);
    endtask

    // ------------------------------------------------------------------------
    // Run: stall_tail
    // ------------------------------------------------------------------------
    // Capture for one victim of an all-victims identification, sent once the
    // capture is armed again
    task feed_victim(int victim, gap_t gaps, int lag, int long_gap, int long_gap_at,
                               int hold_high, string what);
      logic [31:0] status;
      longint      start = cycle;
      if (victim > 0) begin
        wait_beats(BEATS * (victim - 1) + pass_start(PASSES - 1), 18 * PASS_LIMIT, what);
        do
          read_status(status);
        while (!status[ST_CAPTURING] && cycle - start < 18 * PASS_LIMIT);
        check(status[ST_CAPTURING] && status_victim(status) == victim,
              $sformatf("%s: STATUS %s while waiting for the capture of victim %0d", what,
                        status_text(status), victim));
      end
      step(lag);
      u_capture.long_gap    = long_gap;
      u_capture.long_gap_at = long_gap_at;
      u_capture.send(gaps, 11 + victim, hold_high, 1);
      u_capture.long_gap = 0;
      $display("%s: victim %0d capture from cycle %0d, %0d gap cycles", what, victim, u_capture.first_cycle,
               u_capture.gap_cycles);
    endtask

    task run_stall_tail();
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;
      longint      release_cycle;

      // Words of pass 2 left in the queue stall the drain of pass 3 from
      // its second step, and its own words wait across the turn into pass 4.
      u_seed.hold_at = pass_start(3) - 3;
      start_case("chan1", 1, 10, PASSES, 1, 0);
      time_passes("stall in pass 3");
      read_register(ADDR_STALL_CYCLES, stalls_before);
      release_cycle = next_first(3) - 12;
      wait_cycle(release_cycle, "release in the drain of pass 3");
      u_seed.hold_at = pass_start(3);
      wait_offer(pass_start(3), PASS_LIMIT, "first word of pass 3");
      step(30);
      u_seed.hold_at = -1;
      wait_beats(pass_start(4), PASS_LIMIT, "stall in pass 3");
      read_register(ADDR_STALL_CYCLES, stalls_after);
      check(stalls_after > stalls_before, $sformatf("drain of pass 3 not stalled, STALL_CYCLES %0d before and %0d after",
                      stalls_before, stalls_after));
      check(beat_at(pass_start(4) - 1) > release_cycle + 30,
            $sformatf("last word of pass 3 taken at cycle %0d, before the release", beat_at(pass_start(4) - 1)));

      // Words of pass 7 wait through pass 8 and stall its drain
      wait_beats(pass_start(6) + 1, 4 * PASS_LIMIT, "stall in pass 8");
      u_seed.hold_at = pass_start(7);
      release_cycle  = next_first(7) + pass_beats(7) - 1 + stored_length(8) - (pass_beats(8) - 1) + 4;
      wait_cycle(release_cycle, "release in the drain of pass 8");
      u_seed.hold_at = -1;

      // Random seed_ready over pass 11, its drain stalled from the start
      wait_beats(pass_start(10) + 1, 5 * PASS_LIMIT, "random seed_ready in pass 11");
      u_seed.hold_at = pass_start(11) - 4;
      wait_cycle(pass_end(10) + stored_length(11) - pass_beats(11) - 12, "random seed_ready in pass 11");
      u_seed.hold_at    = -1;
      u_seed.ready_mode = READY_RANDOM;
      wait_beats(pass_start(12) + 8, 3 * PASS_LIMIT, "random seed_ready in pass 12");
      u_seed.ready_mode = READY_HIGH;

      // Pauses at every word from pass 14, and the last word held
      wait_beats(pass_start(14), 3 * PASS_LIMIT, "pauses from pass 14");
      u_seed.ready_mode = READY_PAUSE;
      u_seed.hold_at    = BEATS - 1;
      wait_offer(BEATS - 1, 3 * PASS_LIMIT, "last word held");
      step(100);
      check_status(status_value(BUSY, 1, 15), "last word held");
      u_seed.hold_at = -1;
      wait_command_end(PASS_LIMIT, "stalls around every pass 3");
      u_seed.ready_mode = READY_HIGH;
      check_identified(1, 1, "stalls around every pass 3");

      // All victims: every live pass after the first follows a pass 3. The
      // captures have gaps after their first beat and before their last, and
      // the last word of victim 1 waits into the live pass of victim 2.
      u_seed.begin_command();
      for (int victim = 0; victim < 4; victim++)
        u_seed.expect_file("seed", case_name("rand0", victim, 11), 1);
      configure(2, 1, 11);
      command(CMD_START, OKAY);
      u_capture.load("rand0");
      step(2);
      fork
        begin
          feed_victim(0, GAP_NONE, 0, 0, 0, 0, "all victims");
          feed_victim(1, GAP_ONE, 5, 9, 1, 0, "all victims");
          feed_victim(2, GAP_TWO, 0, 25, SYMBOLS - 1, 0, "all victims");
          feed_victim(3, GAP_EVERY_THIRD, 40, 3, 2, 200, "all victims");
        end
        begin
          u_seed.hold_at = 2 * BEATS - 1;
          wait_offer(2 * BEATS - 1, 40 * PASS_LIMIT, "last word of victim 1");
          step(300);
          u_seed.hold_at = -1;
          wait_beats(2 * BEATS + pass_start(14), 20 * PASS_LIMIT, "random seed_ready into victim 3");
          u_seed.ready_mode = READY_RANDOM;
          wait_beats(3 * BEATS + pass_start(1) + 4, 4 * PASS_LIMIT, "random seed_ready into victim 3");
          u_seed.ready_mode = READY_HIGH;
        end
      join
      wait_command_end(18 * PASS_LIMIT, "all victims");
      check_identified(0, 3, "all victims");
      check_pass_ends(0, 1, PASSES - 1, "all victims, victim 0");

      // START straight after, ABORT mid-stream in pass 3 and a second START,
      // both captures with gaps after the first beat and before the last
      u_seed.begin_command();
      u_seed.expect_file("seed", "chan2_v2_s10", 0, pass_start(4));
      configure(2, 0, 10);
      command(CMD_START, OKAY);
      u_capture.load("chan2");
      step(2);
      u_capture.long_gap    = 4;
      u_capture.long_gap_at = 1;
      u_capture.send(GAP_ONE, 21, 0, 1);
      wait_beats(pass_start(2) + 1, 3 * PASS_LIMIT, "START after all victims");
      abort_at(pass_end(2) + 700, 2, 0, "START after all victims");

      u_seed.begin_command();
      u_seed.expect_file("seed", "rand1_v3_s12", 0, pass_start(5));
      configure(3, 0, 12);
      command(CMD_START, OKAY);
      u_capture.load("rand1");
      step(7);
      u_capture.long_gap    = 12;
      u_capture.long_gap_at = SYMBOLS - 1;
      u_capture.send(GAP_TWO, 22, 0, 1);
      u_capture.long_gap = 0;
      wait_beats(pass_start(4) + 1, 5 * PASS_LIMIT, "START after an ABORT in pass 3");
      abort_at(pass_end(4) + 500, 3, 0, "START after an ABORT in pass 3");
      check(u_seed.command_beats == pass_start(5),
            $sformatf("START after an ABORT in pass 3: %0d beats", u_seed.command_beats));
    endtask

    // ------------------------------------------------------------------------
    // Run: replay_tail
    // ------------------------------------------------------------------------
    task run_replay_tail();
      // Commands refused while pass 3 streams, REPLAY once busy falls
      start_case("rand1", 3, 12, PASSES, 1, 0);
      time_passes("identification before replays");
      wait_cycle(pass_end(2) + 400, "commands in pass 3");
      command(CMD_REPLAY, SLVERR);
      command(CMD_START, SLVERR);
      check_status(status_value(BUSY, 3, 3), "commands in pass 3");
      wait_command_end(PASSES * PASS_LIMIT, "identification before replays");
      check_identified(3, 3, "identification before replays");
      replay(3, "rand1_v3_s12", 15, READY_HIGH, "REPLAY after the identification");

      // REPLAY after an ABORT mid-stream in pass 3, of a whole victim and of
      // the aborted one
      abort_point("chan0", 0, 10, 0, 0, 600, 0, "ABORT mid-stream before replays");
      configure(3, 0, 0);
      replay(3, "rand1_v3_s12", aborted_pass, READY_RANDOM, "REPLAY after ABORT mid-stream");
      configure(0, 0, 0);
      replay(0, "", aborted_pass, READY_HIGH, "REPLAY of the aborted victim");

      // REPLAY after an ABORT with a word of pass 3 held, and after one at
      // the last drain step
      abort_point("chan0", 0, 10, 0, 1, 8, 1, "ABORT with a word held before replays");
      configure(3, 0, 0);
      replay(3, "rand1_v3_s12", aborted_pass, READY_PAUSE, "REPLAY after ABORT with a word held");
      abort_point("chan1", 1, 10, 1, 1, -3, 0, "ABORT at the last drain step before replays");
      configure(3, 0, 0);
      replay(3, "rand1_v3_s12", aborted_pass, READY_HIGH, "REPLAY after ABORT at the last drain step");

      // The aborted victim identified again, both victims replayed
      start_case("chan0", 0, 10, PASSES, 1, 1);
      wait_command_end(PASSES * PASS_LIMIT, "identification after the aborts");
      check_identified(0, 0, "identification after the aborts");
      replay(0, "chan0_v0_s10", 15, READY_HIGH, "REPLAY of the identified victim");
      configure(3, 0, 0);
      replay(3, "rand1_v3_s12", 15, READY_RANDOM, "REPLAY of the kept victim");
    endtask

  endclass

  run_steps runs = new;

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "abort_tail";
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
      "abort_tail":  cycle_limit = 210_000;
      "reset_tail":  cycle_limit = 190_000;
      "stall_tail":  cycle_limit = 280_000;
      "replay_tail": cycle_limit = 160_000;
      default:       cycle_limit = 1_000;
    endcase

    // Outputs are judged from the end of the first reset
    runs.step(9);
    u_axi.judging  = 1;
    u_seed.judging = 1;
    set_resets(1, 1);
    runs.step(12);

    case (test_name)
      "abort_tail":  runs.run_abort_tail();
      "reset_tail":  runs.run_reset_tail();
      "stall_tail":  runs.run_stall_tail();
      "replay_tail": runs.run_replay_tail();
      default:       fail($sformatf("no run named %s", test_name));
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
