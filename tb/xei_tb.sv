// ============================================================================
// xei_tb.sv : self-checking testbench of xei
// ============================================================================

`timescale 1ns/1ps

module xei_tb;
  import xei_tb_pkg::*;

  // ==========================================================================
  // Clock and resets
  // ==========================================================================
  real    period_ns = 0.941;
  real    high_ns;
  real    drive_ns;
  logic   clk = 0;
  logic   rst_n = 0;
  logic   axi_rst_n = 0;
  longint cycle = 0;

  // The half periods are whole picoseconds, so the period stays exact.
  bit clock_ready = 0;

  function automatic void set_clock();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns     = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_ns    = $floor(period_ns * 125.0 + 0.5) / 1000.0;
    clock_ready = 1;
  endfunction

  initial begin
    wait (clock_ready);
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  always @(posedge clk)
    cycle++;

  // Reset pins are driven from this process and never from a class method,
  // because the simulator does not always wake the logic behind a signal
  // that a class method writes.
  logic drive_rst_n = 0;
  logic drive_axi_rst_n = 0;
  event reset_drive;

  always @(reset_drive) begin
    rst_n     = drive_rst_n;
    axi_rst_n = drive_axi_rst_n;
  end

  function automatic void set_rst_n(logic level);
    drive_rst_n = level;
    ->reset_drive;
  endfunction

  function automatic void set_axi_rst_n(logic level);
    drive_axi_rst_n = level;
    ->reset_drive;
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
  logic [7:0]  scan_out;

  xei dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .cap_valid     (cap_valid),
    .cap_tx        (cap_tx),
    .cap_rx        (cap_rx),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .seed_data     (seed_data),
    .seed_pair     (seed_pair),
    .seed_resp     (seed_resp),
    .seed_tap      (seed_tap),
    .seed_last     (seed_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  xei_tb_axi u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  xei_tb_capture u_capture (
    .clk       (clk),
    .cap_valid (cap_valid),
    .cap_tx    (cap_tx),
    .cap_rx    (cap_rx)
  );

  xei_tb_seed u_seed (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_data  (seed_data),
    .seed_pair  (seed_pair),
    .seed_resp  (seed_resp),
    .seed_tap   (seed_tap),
    .seed_last  (seed_last)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  localparam int ERROR_LIMIT = 10;

  string  test_name = "";
  int     errors = 0;
  int     checks = 0;
  string  group_name = "";
  int     group_errors = 0;
  int     group_checks = 0;
  longint cycle_limit = 70_000;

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

  function automatic void begin_group(string name);
    group_name   = name;
    group_errors = all_errors();
    group_checks = all_checks();
  endfunction

  function automatic void end_group();
    int new_errors = all_errors() - group_errors;
    int new_checks = all_checks() - group_checks;
    $display("GROUP %s: %s, %0d checks, %0d errors", group_name,
             new_errors == 0 ? "PASS" : "FAIL", new_checks, new_errors);
  endfunction

  task automatic finish_run();
    $display("RUN %s: %0d checks, %0d errors, %0d cycles", test_name, all_checks(),
             all_errors(), cycle);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog and error limit
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("ERROR %s cycle %0d: watchdog expired in group %s", test_name, cycle, group_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (all_errors() >= ERROR_LIMIT) begin
      $display("ERROR %s cycle %0d: stopped after %0d errors in group %s", test_name, cycle,
               all_errors(), group_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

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

    // Outputs are judged once the reset has acted, since a gate-level start
    // may hold any value before.
    task reset_both(int length);
      step();
      set_rst_n(0);
      set_axi_rst_n(0);
      step(length);
      u_axi.judging  = 1;
      u_seed.judging = 1;
      set_rst_n(1);
      set_axi_rst_n(1);
      step(12);
    endtask

    task write_config(int victim, bit all, int shift);
      u_axi.write_expect(ADDR_CONFIG, config_value(victim, all, shift), 4'hF, OKAY);
    endtask

    // A split write that an idle slave takes in the cycles of Interface
    // Specification, section 6.1: its first channel at edge -lag, the write
    // at edge 0, where the second channel is first offered
    task split_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, int lag, bit data_first,
                      logic [1:0] expected, string what);
      logic [1:0] resp;
      longint     accepted;
      u_axi.write_split(address, data, strobe, lag, data_first, resp, accepted);
      check(resp == expected && accepted >= 0 && accepted == u_axi.split_offer_tick &&
            u_axi.split_taken_tick == accepted - lag,
            $sformatf("%s: %08h/%h to %04h, %s first by %0d edges: response %0d, first channel at edge %0d, accepted at edge %0d, expected response %0d at edges -%0d and 0",
                      what, data, strobe, address, channel_name(data_first), lag, resp,
                      u_axi.split_taken_tick - u_axi.split_offer_tick, accepted - u_axi.split_offer_tick,
                      expected, lag));
    endtask

    // Commands go as split writes while command_lag is not zero, with the
    // data first for a negative lag
    int command_lag = 0;

    task command(logic [31:0] bits, logic [1:0] expected);
      if (command_lag == 0)
        u_axi.write_expect(ADDR_COMMAND, bits, 4'hF, expected);
      else
        split_expect(ADDR_COMMAND, bits, 4'hF, command_lag > 0 ? command_lag : -command_lag, command_lag < 0,
                     expected, "command");
    endtask

    task read_status(output logic [31:0] status);
      u_axi.read_okay(ADDR_STATUS, status);
    endtask

    task read_register(logic [15:0] address, output logic [31:0] data);
      u_axi.read_okay(address, data);
    endtask

    // Polls STATUS until the masked bits match
    task wait_status(logic [31:0] mask, logic [31:0] value, int limit_cycles,
                               string what, output logic [31:0] status);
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
            $sformatf("%s: %0d of %0d seed beats after %0d cycles", what, u_seed.command_beats,
                      count, limit_cycles));
    endtask

    // Waits until the scoreboard is empty, then for busy to fall
    task wait_command_end(int limit_cycles, string what);
      logic [31:0] status;
      longint      start = cycle;
      while (u_seed.remaining() > 0 && cycle - start < limit_cycles)
        step();
      if (u_seed.remaining() > 0) begin
        fail($sformatf("%s: %0d seed beats missing after %0d cycles", what,
                       u_seed.drop_expected(), limit_cycles));
        return;
      end
      wait_status(32'h1 << ST_BUSY, 32'h0, 24, {what, ", busy after the last beat"}, status);
    endtask

    // Seed beat count to the ABORT and then until busy has fallen
    task abort_command(string what);
      logic [31:0] status;
      command(CMD_ABORT, OKAY);
      wait_status(32'h1 << ST_BUSY, 32'h0, 200, {what, ", busy after ABORT"}, status);
      check(status[ST_ABORTED] && !status[ST_DONE],
            $sformatf("%s: STATUS %s after ABORT", what, status_text(status)));
      void'(u_seed.drop_expected());
    endtask

    // ------------------------------------------------------------------------
    // Identification
    // ------------------------------------------------------------------------
    // Per-victim capture settings, so that one command of all four victims can
    // meet four kinds of capture stream.
    string  feed_capture [0:3];
    gap_t   feed_gaps    [0:3];
    int     feed_hold    [0:3];
    bit     feed_last    [0:3];
    int     feed_seed = 1;
    int     gap_total;
    longint prewait_total;
    longint start_cycle;
    longint capture_first [0:3];

    function void set_feeds(string capture, gap_t gaps);
      for (int victim = 0; victim < 4; victim++) begin
        feed_capture[victim] = capture;
        feed_gaps[victim]    = gaps;
        feed_hold[victim]    = 0;
        feed_last[victim]    = 0;
      end
    endfunction

    // Starts an identification and feeds its captures. check_passes below 16
    // ends the command by ABORT once that many passes have been checked.
    task identify(int victim, bit all, int shift, int check_passes, string what);
      logic [31:0] status;
      int          first = all ? 0 : victim;
      int          last  = all ? 3 : victim;
      longint      ready_cycle;

      u_seed.begin_command();
      for (int pair = first; pair <= last; pair++)
        u_seed.expect_file("seed", case_name(feed_capture[pair], pair, shift), check_passes == PASSES,
                           pass_start(check_passes));

      write_config(victim, all, shift);
      command(CMD_START, OKAY);
      start_cycle   = cycle;
      gap_total     = 0;
      prewait_total = 0;
      step(2);

      for (int pair = first; pair <= last; pair++) begin
        if (pair == first) begin
          ready_cycle = start_cycle;
        end else begin
          wait_beats(BEATS * (pair - first), 40 * PASSES * PASS_LIMIT, {what, ", victim before"});
          ready_cycle = u_seed.last_taken_cycle;
          wait_status(32'h1 << ST_CAPTURING, 32'h1 << ST_CAPTURING, 400,
                      $sformatf("%s, capture of victim %0d armed", what, pair), status);
        end
        u_capture.load(feed_capture[pair]);
        u_capture.send(feed_gaps[pair], feed_seed + pair, feed_hold[pair],
                       feed_last[pair]);
        capture_first[pair] = u_capture.first_cycle;
        gap_total          += u_capture.gap_cycles;
        prewait_total      += u_capture.first_cycle - ready_cycle;
        if (check_passes < PASSES)
          break;
      end

      if (check_passes < PASSES) begin
        wait_beats(pass_start(check_passes), 4 * check_passes * PASS_LIMIT, what);
        abort_command(what);
        u_seed.shadow_valid[first] = 0;
        return;
      end

      wait_command_end(8 * PASSES * PASS_LIMIT, what);
      read_status(status);
      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'(last) << 8) | (32'd15 << 10)),
            $sformatf("%s: STATUS %s at the end", what, status_text(status)));

      // Every response exactly once, 64 groups of four taps
      for (int pair = first; pair <= last; pair++) begin
        u_seed.shadow_valid[pair] = 1;
        for (int resp = 0; resp < 4; resp++)
          check(u_seed.groups_seen(pair, resp) == GROUPS,
                $sformatf("%s: victim %0d response %0d sent %0d groups of four taps", what, pair,
                          resp, u_seed.groups_seen(pair, resp)));
      end
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------
    // One capture with its live pass and the three stored passes of the
    // same response, with no gap and seed_ready high, ended by ABORT
    task run_workload();
      int          pass_register [0:RESPONSE_PASSES-1];
      logic [31:0] pass_status [0:RESPONSE_PASSES-1];
      longint      pass_ports [0:RESPONSE_PASSES-1];
      logic [31:0] data;
      int          largest_register;
      longint      largest_ports;
      int          figure;
      longint      cycles;

      begin_group("workload, live pass and three stored passes");
      set_feeds("chan0", GAP_NONE);
      fork
        identify(0, 0, 10, RESPONSE_PASSES, "workload");
        for (int pass = 0; pass < RESPONSE_PASSES - 1; pass++) begin
          wait_beats(pass_start(pass + 1), 8 * PASS_LIMIT, "workload pass");
          step(300);
          read_register(ADDR_PASS_CYCLES, data);
          pass_register[pass] = int'(data[15:0]);
          read_status(pass_status[pass]);
        end
      join
      cycles = u_seed.beat_cycle[pass_start(RESPONSE_PASSES) - 1] - start_cycle;
      read_register(ADDR_PASS_CYCLES, data);
      pass_register[RESPONSE_PASSES-1] = int'(data[15:0]);
      largest_register                 = int'(data[31:16]);
      for (int pass = 0; pass < RESPONSE_PASSES - 1; pass++)
        check((pass_status[pass] & STATUS_MASK) == ((32'h1 << ST_BUSY) | (32'(pass + 1) << 10)),
              $sformatf("STATUS %s after the beats of pass %0d", status_text(pass_status[pass]), pass));
      end_group();

      begin_group("workload, pass length at the ports and in PASS_CYCLES");
      pass_ports[0] = u_seed.beat_cycle[0] - capture_first[0];
      for (int pass = 1; pass < RESPONSE_PASSES; pass++)
        pass_ports[pass] = u_seed.beat_cycle[pass_start(pass)] - u_seed.beat_cycle[pass_start(pass - 1)];
      largest_ports = 0;
      figure        = 0;
      for (int pass = 0; pass < RESPONSE_PASSES; pass++) begin
        $display("pass %0d: %0d cycles at the ports, %0d in PASS_CYCLES", pass, pass_ports[pass],
                 pass_register[pass]);
        if (pass_ports[pass] > largest_ports)
          largest_ports = pass_ports[pass];
        if (pass_register[pass] > figure)
          figure = pass_register[pass];
        check(pass_ports[pass] - pass_register[pass] <= 32 && pass_register[pass] - pass_ports[pass] <= 32,
              $sformatf("pass %0d: %0d cycles at the ports, %0d in PASS_CYCLES", pass, pass_ports[pass],
                        pass_register[pass]));
      end
      check(largest_register == figure,
            $sformatf("PASS_CYCLES largest %0d, largest of the passes %0d", largest_register, figure));
      if (int'(largest_ports) > figure)
        figure = int'(largest_ports);
      check(figure <= PASS_LIMIT, $sformatf("largest pass %0d cycles, limit %0d", figure, PASS_LIMIT));
      read_register(ADDR_PASS_COUNT, data);
      check(data == RESPONSE_PASSES, $sformatf("PASS_COUNT %0d, expected %0d", data, RESPONSE_PASSES));
      read_register(ADDR_STALL_CYCLES, data);
      check(longint'(data) <= prewait_total + 2,
            $sformatf("STALL_CYCLES %0d with no gap after the first beat, %0d cycles before it",
                      data, prewait_total));
      $display("stall cycles %0d, largest pass %0d at the ports, %0d in PASS_CYCLES", data,
               largest_ports, largest_register);
      $display("FIGURE pass_cycles %0d", figure);
      $display("FIGURE cycles %0d", cycles);
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Run: all four victims, window and replay
    // ------------------------------------------------------------------------
    task run_all_victims();
      logic [31:0] window [0:WINDOW_READS-1];
      logic [31:0] status;
      logic [31:0] data;
      int          index;

      // CONFIG.victim is 2, which the all bit overrides
      begin_group("all victims, 64 passes and four captures");
      for (int victim = 0; victim < 4; victim++) begin
        feed_capture[victim] = $sformatf("chan%0d", victim);
        feed_gaps[victim]    = GAP_NONE;
        feed_hold[victim]    = 0;
        feed_last[victim]    = 0;
      end
      identify(2, 1, 10, PASSES, "all victims");
      read_register(ADDR_PASS_COUNT, data);
      check(data == 4 * PASSES, $sformatf("PASS_COUNT %0d, expected %0d", data, 4 * PASSES));
      end_group();

      begin_group("all victims, coefficient window");
      for (int victim = 0; victim < 4; victim++) begin
        $readmemh(case_path("win", case_name($sformatf("chan%0d", victim), victim, 10)), window);
        for (int read = 0; read < WINDOW_READS / 4; read++) begin
          index = (37 * read + victim) % WINDOW_READS;
          u_axi.read_expect(window_address(victim, index / 2, index % 2), window[index], OKAY);
        end
      end
      end_group();

      // Replays of victims 1 to 3 meet pauses and random backpressure
      begin_group("all victims, replay of each victim");
      for (int victim = 0; victim < 4; victim++) begin
        u_seed.ready_mode = victim == 0 ? READY_HIGH : (victim == 2 ? READY_PAUSE : READY_RANDOM);
        u_seed.begin_command();
        u_seed.expect_file("rep", case_name($sformatf("chan%0d", victim), victim, 10), 0);
        write_config(victim, 1, 3);
        command(CMD_REPLAY, OKAY);
        read_status(status);
        check(status[ST_BUSY] && status[ST_REPLAYING] && status_victim(status) == victim,
              $sformatf("replay of victim %0d: STATUS %s while running", victim, status_text(status)));
        wait_command_end(16 * BEATS, $sformatf("replay of victim %0d", victim));
        read_status(status);
        check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'(victim) << 8) | (32'd15 << 10)),
              $sformatf("replay of victim %0d: STATUS %s at the end", victim, status_text(status)));
      end
      u_seed.ready_mode = READY_HIGH;
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Run: capture gaps
    // ------------------------------------------------------------------------
    task run_capture_gaps();
      logic [31:0] data;

      begin_group("capture gaps, beats before arming");
      u_capture.send_junk(200);
      step(20);
      check(u_seed.taken_total == 0, "seed beats with no command");
      end_group();

      // Valid beats go on for 300 cycles after the capture and must not be taken
      begin_group("capture gaps, random gaps and beats after the capture");
      set_feeds("rand0", GAP_RANDOM);
      feed_hold[0] = 300;
      feed_seed    = 7;
      identify(0, 0, 11, PASSES, "random gaps");
      read_register(ADDR_STALL_CYCLES, data);
      $display("gap cycles %0d, cycles before the first beat %0d, STALL_CYCLES %0d", gap_total,
               prewait_total, data);
      check(longint'(data) >= longint'(gap_total),
            $sformatf("STALL_CYCLES %0d below the %0d gap cycles", data, gap_total));
      check(longint'(data) <= longint'(gap_total) + prewait_total + 4,
            $sformatf("STALL_CYCLES %0d above the %0d gap and %0d waiting cycles", data, gap_total,
                      prewait_total));
      end_group();

      // Live pass only: echo taps 0 to 79 against the model
      begin_group("capture gaps, one-cycle gaps and a gap before the last beat");
      set_feeds("rand0", GAP_ONE);
      feed_last[1] = 1;
      identify(1, 0, 11, 1, "one-cycle gaps");
      end_group();

      begin_group("capture gaps, two-cycle gaps");
      set_feeds("rand0", GAP_TWO);
      identify(2, 0, 11, 1, "two-cycle gaps");
      end_group();

      begin_group("capture gaps, one beat, a gap and two beats");
      set_feeds("rand0", GAP_EVERY_THIRD);
      feed_hold[3] = 100;
      identify(3, 0, 11, 1, "gap after every second beat");
      end_group();

      // PASS_CYCLES holds at 65,535 rather than wrap
      begin_group("capture gaps, a live pass longer than PASS_CYCLES counts");
      set_feeds("rand0", GAP_NONE);
      u_capture.long_gap    = 66_000;
      u_capture.long_gap_at = 1000;
      identify(2, 0, 11, 1, "long gap");
      u_capture.long_gap = 0;
      read_register(ADDR_PASS_CYCLES, data);
      check(data == 32'hFFFF_FFFF, $sformatf("PASS_CYCLES %08h after a pass of over 66,000 cycles", data));
      read_register(ADDR_STALL_CYCLES, data);
      check(data >= 66_000 && data <= 66_000 + prewait_total + 4,
            $sformatf("STALL_CYCLES %0d after a gap of 66,000 cycles", data));
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Run: seed backpressure
    // ------------------------------------------------------------------------
    task run_backpressure();
      logic [31:0] status;

      begin_group("backpressure, 1 to 10 cycles at every drain word");
      u_seed.ready_mode = READY_PAUSE;
      set_feeds("chan1", GAP_NONE);
      fork
        identify(1, 0, 10, PASSES, "pause at every word");
        begin
          wait_beats(pass_start(7) + 3, 10 * PASS_LIMIT, "long stop");
          u_seed.hold_low = 1;
          step(500);
          u_seed.hold_low = 0;
        end
        begin
          hold_beat(BEATS - 1, 20 * PASS_LIMIT, "last beat");
          step(40);
          read_status(status);
          check(status[ST_BUSY] && !status[ST_DONE],
                $sformatf("STATUS %s with the last beat on offer", status_text(status)));
          u_seed.hold_at = -1;
        end
      join
      end_group();

      begin_group("backpressure, random seed_ready over one response");
      u_seed.ready_mode = READY_RANDOM;
      set_feeds("rand1", GAP_NONE);
      identify(2, 0, 9, RESPONSE_PASSES, "random seed_ready");
      u_seed.ready_mode = READY_HIGH;
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Reset and hold steps
    // ------------------------------------------------------------------------
    longint release_tick;

    task core_reset_pulse(int length);
      step();
      set_rst_n(0);
      step(length);
      set_rst_n(1);
      release_tick = u_axi.tick;
    endtask

    task axi_reset_pulse(int length);
      step();
      set_axi_rst_n(0);
      step(length);
      set_axi_rst_n(1);
      release_tick = u_axi.tick;
    endtask

    // Stops the link with beat index of the command on offer
    task hold_beat(int index, int limit_cycles, string what);
      longint start = cycle;
      u_seed.hold_at = index;
      while (!(u_seed.command_beats == index && u_seed.offered_cycles >= 2) && cycle - start < limit_cycles)
        step();
      check(u_seed.command_beats == index && u_seed.offered_cycles >= 2,
            $sformatf("%s: beat %0d not on offer after %0d cycles (%0d taken)", what, index,
                      limit_cycles, u_seed.command_beats));
    endtask

    task wait_symbols(int count);
      while (u_capture.sent < count)
        step();
    endtask

    task wait_accept(logic [15:0] address);
      do
        @(u_axi.axi_tick);
      while (!(u_axi.ar_fire && u_axi.s_araddr == address));
    endtask

    task check_counters_clear(string what);
      logic [31:0] data;
      read_register(ADDR_STATUS, data);
      check((data & STATUS_MASK) == 0, $sformatf("%s: STATUS %s", what, status_text(data)));
      read_register(ADDR_PASS_CYCLES, data);
      check(data == 0, $sformatf("%s: PASS_CYCLES %08h", what, data));
      read_register(ADDR_STALL_CYCLES, data);
      check(data == 0, $sformatf("%s: STALL_CYCLES %08h", what, data));
      read_register(ADDR_PASS_COUNT, data);
      check(data == 0, $sformatf("%s: PASS_COUNT %08h", what, data));
    endtask

    // ------------------------------------------------------------------------
    // Run: core reset alone
    // ------------------------------------------------------------------------
    task run_core_reset();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] value;
      logic [1:0]  resp;
      longint      accepted;
      int          word;

      // The reset comes 0 to 2 axi_clk cycles after acceptance, before the
      // data, and the register read after it must not see the window data.
      begin_group("core reset, window read pending");
      for (int delay = 0; delay < 3; delay++) begin
        word = 20 + 9 * delay;
        fork
          u_axi.read(window_address(1, word, delay % 2), data, resp, accepted);
          begin
            wait_accept(window_address(1, word, delay % 2));
            u_axi.wait_ticks(delay);
            #(drive_ns);
            set_rst_n(0);
            step(10);
            set_rst_n(1);
            release_tick = u_axi.tick;
          end
        join
        check(resp == SLVERR && data == 0,
              $sformatf("window read with the core reset %0d axi_clk cycles after acceptance: response %0d data %08h",
                        delay, resp, data));
        u_axi.read_expect(ADDR_ID, ID_VALUE, OKAY);
        u_axi.wait_ticks(8);
        u_axi.read_expect(ADDR_CAPS, {16'd0, 8'(PASSES), 8'(LANES)}, OKAY);
      end
      read_register(window_address(1, word, 0), data);
      end_group();

      begin_group("core reset in the live pass");
      set_feeds("chan2", GAP_NONE);
      u_seed.begin_command();
      write_config(2, 0, 10);
      command(CMD_START, OKAY);
      step(2);
      u_capture.load("chan2");
      fork
        u_capture.send(GAP_NONE, 1, 0, 0);
        begin
          wait_symbols(1000);
          core_reset_pulse(16);
        end
        begin
          wait_symbols(1000);
          step(4);
          u_axi.read(ADDR_CONFIG, data, resp, accepted);
        end
      join
      check(resp == OKAY && data == config_value(2, 0, 10),
            $sformatf("CONFIG read offered during the core reset: %08h response %0d", data, resp));
      check(accepted - release_tick <= 4,
            $sformatf("read offered during the core reset accepted %0d axi_clk cycles after its end",
                      accepted - release_tick));
      check_counters_clear("after the core reset");
      check(u_seed.taken_total == 0, "seed beats after a core reset in the live pass");
      end_group();

      begin_group("core reset with a seed beat on offer");
      u_seed.begin_command();
      u_seed.expect_file("seed", "chan2_v2_s10", 0);
      command(CMD_START, OKAY);
      step(2);
      u_capture.send(GAP_NONE, 2, 0, 0);
      hold_beat(pass_start(2) + 5, 4 * PASS_LIMIT, "core reset");
      step(10);
      fork
        core_reset_pulse(12);
        begin
          step(2);
          u_axi.write(ADDR_COMMAND, CMD_START, 4'hF, resp, accepted);
        end
      join
      u_seed.hold_at = -1;
      check(resp == OKAY, $sformatf("START offered during the core reset: response %0d", resp));
      check(accepted - release_tick <= 4,
            $sformatf("START offered during the core reset accepted %0d axi_clk cycles after its end",
                      accepted - release_tick));
      check(u_seed.drop_expected() == BEATS - pass_start(2) - 5, "beats taken before the core reset");
      end_group();

      begin_group("core reset, identification started in the first cycle");
      u_seed.begin_command();
      u_seed.expect_file("seed", "chan2_v2_s10", 1);
      step(2);
      u_capture.send(GAP_NONE, 3, 0, 0);
      wait_command_end(8 * PASSES * PASS_LIMIT, "after the core reset");
      read_status(status);
      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'd2 << 8) | (32'd15 << 10)),
            $sformatf("STATUS %s at the end", status_text(status)));
      read_register(ADDR_PASS_COUNT, data);
      check(data == PASSES, $sformatf("PASS_COUNT %0d, expected %0d", data, PASSES));
      end_group();

      begin_group("core reset while idle, coefficients kept");
      core_reset_pulse(8);
      u_axi.wait_ticks(4);
      u_axi.read_expect(window_address(2, 131, 1), 32'(u_seed.shadow[2][131] >> 32), OKAY);
      u_seed.begin_command();
      u_seed.expect_replay(2);
      command(CMD_REPLAY, OKAY);
      wait_command_end(4 * BEATS, "replay after the core reset");
      end_group();

      // The held channel is kept through the reset. Its partner comes after
      // the reset, or during it and is then taken within 4 axi_clk cycles of
      // its end.
      begin_group("core reset with a write channel held");
      for (int data_first = 0; data_first < 2; data_first++) begin
        value = config_value(data_first ? 3 : 1, data_first, 5 + data_first);
        fork
          u_axi.write_split(ADDR_CONFIG, value, 4'hF, 12, data_first, resp, accepted);
          begin
            u_axi.wait_ticks(2);
            core_reset_pulse(8);
          end
        join
        check(resp == OKAY && u_axi.split_taken_tick >= 0 && u_axi.split_taken_tick < release_tick &&
              accepted == u_axi.split_offer_tick,
              $sformatf("%s held through the core reset: response %0d, taken %0d and accepted %0d axi_clk cycles after the reset, offered at %0d",
                        channel_name(data_first), resp, u_axi.split_taken_tick - release_tick,
                        accepted - release_tick, u_axi.split_offer_tick - release_tick));
        u_axi.read_expect(ADDR_CONFIG, value, OKAY);

        value = config_value(data_first ? 0 : 2, !data_first, 12 - data_first);
        fork
          u_axi.write_split(ADDR_CONFIG, value, 4'hF, 3, data_first, resp, accepted);
          begin
            u_axi.wait_ticks(2);
            core_reset_pulse(12);
          end
        join
        check(resp == OKAY && u_axi.split_taken_tick >= 0 && u_axi.split_offer_tick < release_tick &&
              accepted > release_tick && accepted - release_tick <= 4,
              $sformatf("%s held, the other channel offered during the core reset: response %0d, accepted %0d axi_clk cycles after the reset",
                        channel_name(data_first), resp, accepted - release_tick));
        u_axi.read_expect(ADDR_CONFIG, value, OKAY);
      end
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Run: AXI reset alone
    // ------------------------------------------------------------------------
    // A transfer offered during the AXI reset is accepted at the third
    // axi_clk edge after release, the first at which the synchronizer output
    // is high.
    task run_axi_reset();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] value;
      logic [1:0]  resp;
      longint      accepted;
      longint      mark;
      int          beats;
      int          word;

      begin_group("AXI reset during an identification");
      set_feeds("chan3", GAP_NONE);
      u_seed.begin_command();
      u_seed.expect_file("seed", "chan3_v3_s10", 1);
      write_config(3, 0, 10);
      command(CMD_START, OKAY);
      step(2);
      u_capture.load("chan3");
      fork
        u_capture.send(GAP_NONE, 1, 0, 0);
        begin
          wait_symbols(700);
          axi_reset_pulse(8);
        end
        begin
          wait_symbols(700);
          step(3);
          u_axi.read(ADDR_CONFIG, data, resp, accepted);
        end
      join
      check(resp == OKAY && data == 0,
            $sformatf("CONFIG read offered during the AXI reset: %08h response %0d", data, resp));
      check(accepted - release_tick == 3,
            $sformatf("read offered during the AXI reset accepted %0d axi_clk cycles after its end",
                      accepted - release_tick));

      // Word q of pass q waits on the link while the AXI reset pulses
      for (int pass = 0; pass < PASSES; pass++) begin
        word = pass % pass_beats(pass);
        hold_beat(pass_start(pass) + word, 4 * PASS_LIMIT, "AXI reset");
        axi_reset_pulse(6);
        step(4);
        u_seed.hold_at = -1;
      end
      u_axi.write_expect(ADDR_CONFIG, config_value(1, 1, 7), 4'hF, OKAY);
      wait_command_end(4 * PASS_LIMIT, "AXI reset");
      read_status(status);
      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'd3 << 8) | (32'd15 << 10)),
            $sformatf("STATUS %s at the end", status_text(status)));
      read_register(ADDR_PASS_COUNT, data);
      check(data == PASSES, $sformatf("PASS_COUNT %0d after AXI resets, expected %0d", data, PASSES));
      u_axi.read_expect(ADDR_CONFIG, config_value(1, 1, 7), OKAY);
      end_group();

      begin_group("AXI reset, window read pending");
      fork
        u_axi.read(window_address(3, 70, 1), data, resp, accepted);
        begin
          wait_accept(window_address(3, 70, 1));
          #(drive_ns);
          set_axi_rst_n(0);
          step(6);
          set_axi_rst_n(1);
        end
      join
      check(resp == u_axi.NONE, $sformatf("window read pending at the AXI reset got response %0d", resp));
      u_axi.read_expect(window_address(3, 70, 1), 32'(u_seed.shadow[3][70] >> 32), OKAY);
      u_axi.read_expect(ADDR_ID, ID_VALUE, OKAY);
      end_group();

      begin_group("AXI reset, write response pending");
      u_axi.bready_hold = 1;
      fork
        u_axi.write(ADDR_CONFIG, config_value(2, 0, 5), 4'hF, resp, accepted);
        begin
          do
            @(u_axi.axi_tick);
          while (!u_axi.write_fire);
          u_axi.wait_ticks(2);
          set_axi_rst_n(0);
          step(6);
          set_axi_rst_n(1);
          u_axi.bready_hold = 0;
        end
      join
      check(resp == u_axi.NONE, $sformatf("write response pending at the AXI reset: response %0d", resp));
      u_axi.read_expect(ADDR_CONFIG, 0, OKAY);
      u_axi.write_expect(ADDR_CONFIG, config_value(3, 0, 10), 4'hF, OKAY);
      u_axi.read_expect(ADDR_CONFIG, config_value(3, 0, 10), OKAY);
      end_group();

      // A COMMAND address or CONFIG data is held when the AXI reset comes
      // and must not pair with the next write, which the slave takes at once.
      // The next write's bits 2:0 are zero, so it could not start a command.
      begin_group("AXI reset with a write channel held");
      beats = u_seed.taken_total;
      for (int data_first = 0; data_first < 2; data_first++) begin
        mark = u_axi.bvalid_rise_cycle;
        u_axi.write_channel(data_first, data_first ? ADDR_CONFIG : ADDR_COMMAND, CONFIG_MASK, 4'hF, accepted);
        u_axi.wait_ticks(1 + data_first);
        axi_reset_pulse(4 + 2 * data_first);
        u_axi.wait_ticks(6);
        check(u_axi.bvalid_rise_cycle == mark,
              $sformatf("write response to a %s channel held through the AXI reset", channel_name(data_first)));
        u_axi.read_expect(ADDR_CONFIG, 0, OKAY);
        value = config_value(0, 0, 9 - 4 * data_first);
        u_axi.strict_accept = 1;
        u_axi.write_expect(ADDR_CONFIG, value, 4'hF, OKAY);
        u_axi.strict_accept = 0;
        u_axi.read_expect(ADDR_CONFIG, value, OKAY);
      end
      read_status(status);
      check(!status[ST_BUSY] && u_seed.taken_total == beats,
            $sformatf("STATUS %s and %0d seed beats after the AXI resets with a write channel held",
                      status_text(status), u_seed.taken_total - beats));
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Run: AXI accesses and requests that meet
    // ------------------------------------------------------------------------
    // Window read against a START or REPLAY, in one of three orders: 0 on the
    // same edge, 1 read one axi_clk cycle first, 2 command first. The read may
    // be served only when it was accepted before the command.
    task command_against_read(logic [31:0] bits, int order, int victim, int word, string what);
      logic [31:0] data;
      logic [1:0]  resp;
      logic [1:0]  read_resp;
      longint      accepted;
      longint      read_accepted;
      longint      apart;
      int          half = word % 2;

      fork
        begin
          if (order == 2)
            @(u_axi.axi_tick);
          u_axi.read(window_address(victim, word, half), data, read_resp, read_accepted);
        end
        begin
          if (order == 1)
            @(u_axi.axi_tick);
          u_axi.write(ADDR_COMMAND, bits, 4'hF, resp, accepted);
        end
      join
      apart = accepted - read_accepted;
      check(resp == OKAY, $sformatf("%s: command response %0d", what, resp));
      check(apart == (order == 0 ? 0 : (order == 1 ? 1 : -1)),
            $sformatf("%s: command accepted %0d axi_clk cycles after the read", what, apart));
      if (apart > 0)
        check(read_resp == OKAY && data == 32'(u_seed.shadow[victim][word] >> (32 * half)),
              $sformatf("%s: read before the command gave %08h response %0d, expected %08h OKAY", what,
                        data, read_resp, 32'(u_seed.shadow[victim][word] >> (32 * half))));
      else
        check(read_resp == SLVERR && data == 0,
              $sformatf("%s: read gave %08h response %0d, expected SLVERR", what, data, read_resp));
    endtask

    // STATUS read against a START in one of the three orders above
    task status_against_start(int order, int victim, string what);
      logic [31:0] status;
      logic [1:0]  resp;
      logic [1:0]  read_resp;
      longint      accepted;
      longint      read_accepted;
      bit          busy_expected;

      fork
        begin
          if (order == 2)
            @(u_axi.axi_tick);
          u_axi.read(ADDR_STATUS, status, read_resp, read_accepted);
        end
        begin
          if (order == 1)
            @(u_axi.axi_tick);
          u_axi.write(ADDR_COMMAND, CMD_START, 4'hF, resp, accepted);
        end
      join
      busy_expected = read_accepted >= accepted;
      check(resp == OKAY && read_resp == OKAY, $sformatf("%s: responses %0d and %0d", what, resp, read_resp));
      if (busy_expected)
        check(status[ST_BUSY] && !status[ST_DONE] && !status[ST_ABORTED] && status_victim(status) == victim,
              $sformatf("%s: read %0d axi_clk cycles after START gave STATUS %s, victim %0d", what,
                        read_accepted - accepted, status_text(status), victim));
      else
        check(!status[ST_BUSY],
              $sformatf("%s: read %0d axi_clk cycles before START gave STATUS %s", what,
                        accepted - read_accepted, status_text(status)));
      abort_command(what);
    endtask

    // Counter read on the edge of a START or one axi_clk cycle after it. The
    // write takes effect first, so the read sees the counters cleared.
    task counter_against_start(logic [15:0] address, logic [31:0] mask, int order, string what);
      logic [31:0] earlier;
      logic [31:0] data;
      logic [1:0]  resp;
      logic [1:0]  read_resp;
      longint      accepted;
      longint      read_accepted;

      read_register(address, earlier);
      check((earlier & mask) != 0, $sformatf("%s: register %04h is %08h before the START", what,
                                            address, earlier));
      fork
        begin
          if (order == 2)
            @(u_axi.axi_tick);
          u_axi.read(address, data, read_resp, read_accepted);
        end
        u_axi.write(ADDR_COMMAND, CMD_START, 4'hF, resp, accepted);
      join
      check(resp == OKAY && read_resp == OKAY && read_accepted - accepted == (order == 2 ? 1 : 0),
            $sformatf("%s: responses %0d and %0d, read accepted %0d axi_clk cycles after START", what,
                      resp, read_resp, read_accepted - accepted));
      check((data & mask) == 0,
            $sformatf("%s: register %04h read %08h, %08h before the START", what, address, data, earlier));
      abort_command(what);
    endtask

    task run_axi_access();
      logic [31:0] data;
      logic [31:0] status;
      logic [1:0]  resp;
      logic [1:0]  second_resp;
      longint      accepted;
      longint      second_accepted;
      int          beats;
      logic [15:0] undecoded [0:9] = '{16'h0002, 16'h0009, 16'h0020, 16'h0100, 16'h1FFC,
                                       16'h4000, 16'h8000, 16'hFFFC, 16'h2001, 16'h3FFE};
      logic [15:0] read_only [0:5] = '{ADDR_ID, ADDR_CAPS, ADDR_STATUS, ADDR_PASS_CYCLES,
                                       ADDR_STALL_CYCLES, ADDR_PASS_COUNT};

      begin_group("registers after reset");
      u_axi.read_expect(ADDR_ID, ID_VALUE, OKAY);
      read_register(ADDR_CAPS, data);
      check(data[7:0] == LANES && data[15:8] == PASSES, $sformatf("CAPS %08h", data));
      u_axi.read_expect(ADDR_CONFIG, 0, OKAY);
      u_axi.read_expect(ADDR_COMMAND, 0, OKAY);
      check_counters_clear("after reset");
      end_group();

      begin_group("transfers accepted without wait states");
      u_axi.strict_accept = 1;
      u_axi.read_expect(ADDR_ID, ID_VALUE, OKAY);
      u_axi.write_expect(ADDR_CONFIG, config_value(2, 0, 4), 4'hF, OKAY);
      u_axi.read_expect(ADDR_CONFIG, config_value(2, 0, 4), OKAY);
      u_axi.read_expect(ADDR_STATUS, 0, OKAY);
      u_axi.strict_accept = 0;
      end_group();

      begin_group("CONFIG byte strobes and unused bits");
      u_axi.write_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 4'hF, OKAY);
      u_axi.read_expect(ADDR_CONFIG, CONFIG_MASK, OKAY);
      u_axi.write_expect(ADDR_CONFIG, 32'h0000_0000, 4'h1, OKAY);
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0F00, OKAY);
      u_axi.write_expect(ADDR_CONFIG, 32'h0000_0A05, 4'h2, OKAY);
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0A00, OKAY);
      u_axi.write_expect(ADDR_CONFIG, 32'h0000_0006, 4'h1, OKAY);
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0A06, OKAY);
      u_axi.write_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 4'hC, OKAY);
      u_axi.write_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 4'h0, OKAY);
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0A06, OKAY);
      end_group();

      begin_group("error responses");
      foreach (undecoded[index]) begin
        u_axi.read_expect(undecoded[index], 0, SLVERR);
        u_axi.write_expect(undecoded[index], 32'h0000_0103, 4'hF, SLVERR);
      end
      foreach (read_only[index])
        u_axi.write_expect(read_only[index], 32'h0000_0001, 4'hF, SLVERR);
      u_axi.write_expect(window_address(0, 0, 0), 32'h1234_5678, 4'hF, SLVERR);
      u_axi.write_expect(window_address(3, 255, 1), 32'h1234_5678, 4'hF, SLVERR);
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0A06, OKAY);
      command(CMD_START | CMD_REPLAY, SLVERR);
      u_axi.write_expect(ADDR_COMMAND, CMD_START, 4'hE, OKAY);
      command(32'h0000_0008, OKAY);
      command(CMD_ABORT, OKAY);
      command(CMD_ABORT | CMD_START | CMD_REPLAY, OKAY);
      command(CMD_ABORT | CMD_START, OKAY);
      step(8);
      check_counters_clear("after commands with no effect");
      check(u_seed.taken_total == 0, "seed beats with no command");
      end_group();

      // One more address bit on a register, and window offsets in every
      // other eighth of the address space
      begin_group("addresses next to the registers and the window");
      for (int index = 0; index < 8; index++)
        for (int bit_index = 5; bit_index < 16; bit_index++)
          if (bit_index != 13)
            u_axi.read_expect(16'(4 * index) | (16'h1 << bit_index), 0, SLVERR);
      for (int eighth = 2; eighth < 8; eighth++)
        u_axi.read_expect(16'(eighth << 13) | 16'h0808, 0, SLVERR);
      for (int bit_index = 5; bit_index < 16; bit_index++) begin
        if (bit_index != 13) begin
          u_axi.write_expect(ADDR_CONFIG | (16'h1 << bit_index), 32'h0000_0F07, 4'hF, SLVERR);
          u_axi.write_expect(ADDR_COMMAND | (16'h1 << bit_index), CMD_START, 4'hF, SLVERR);
        end
      end
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0A06, OKAY);
      check_counters_clear("after writes next to CONFIG and COMMAND");
      end_group();

      begin_group("write and read on the same edge");
      fork
        u_axi.write(ADDR_CONFIG, config_value(3, 0, 12), 4'hF, resp, accepted);
        u_axi.read(ADDR_CONFIG, data, second_resp, second_accepted);
      join
      check(accepted == second_accepted,
            $sformatf("write and read offered together accepted %0d cycles apart", second_accepted - accepted));
      check(resp == OKAY && second_resp == OKAY && data == config_value(3, 0, 12),
            $sformatf("read on the edge of the write gave CONFIG %08h", data));
      end_group();

      begin_group("handshake order");
      u_axi.write_split(ADDR_CONFIG, config_value(1, 0, 2), 4'hF, 3, 0, resp, accepted);
      u_axi.read_expect(ADDR_CONFIG, config_value(1, 0, 2), OKAY);
      u_axi.bready_hold = 1;
      fork
        u_axi.write(ADDR_CONFIG, config_value(2, 0, 3), 4'hF, resp, accepted);
        begin
          do
            @(u_axi.axi_tick);
          while (!u_axi.write_fire);
          u_axi.write(ADDR_CONFIG, config_value(3, 0, 12), 4'hF, second_resp, second_accepted);
        end
        begin
          do
            @(u_axi.axi_tick);
          while (!u_axi.write_fire);
          u_axi.wait_ticks(8);
          u_axi.bready_hold = 0;
        end
      join
      check(resp == OKAY && second_resp == OKAY && second_accepted > accepted + 8,
            $sformatf("second write accepted %0d cycles after the first, its response held",
                      second_accepted - accepted));
      u_axi.rready_hold = 1;
      fork
        u_axi.read(ADDR_CONFIG, data, resp, accepted);
        begin
          do
            @(u_axi.axi_tick);
          while (!u_axi.ar_fire);
          u_axi.read(ADDR_ID, status, second_resp, second_accepted);
        end
        begin
          do
            @(u_axi.axi_tick);
          while (!u_axi.ar_fire);
          u_axi.wait_ticks(8);
          u_axi.rready_hold = 0;
        end
      join
      check(data == config_value(3, 0, 12) && status == ID_VALUE && second_accepted > accepted + 8,
            $sformatf("reads with a held response: %08h, %08h, accepted %0d cycles apart", data, status,
                      second_accepted - accepted));
      end_group();

      // Each field bit and both strobes reach CONFIG from held data as one
      // and as zero, and from a held address
      begin_group("split writes of CONFIG");
      u_axi.strict_accept = 1;
      split_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 4'hF, 1, 1, OKAY, "data first");
      u_axi.read_expect(ADDR_CONFIG, CONFIG_MASK, OKAY);
      split_expect(ADDR_CONFIG, 32'h0000_0000, 4'h3, 2, 1, OKAY, "data first");
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0000, OKAY);
      split_expect(ADDR_CONFIG, 32'h0000_0A05, 4'h2, 5, 1, OKAY, "data first");
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0A00, OKAY);
      split_expect(ADDR_CONFIG, 32'h0000_0506, 4'h1, 1, 1, OKAY, "data first");
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0A06, OKAY);
      split_expect(ADDR_CONFIG, 32'h0000_0F07, 4'h0, 3, 1, OKAY, "data first");
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0A06, OKAY);
      split_expect(ADDR_CONFIG, 32'h0000_0501, 4'h3, 4, 1, OKAY, "data first");
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0501, OKAY);
      split_expect(ADDR_CONFIG, 32'hFFFF_F0F8, 4'hF, 1, 0, OKAY, "address first");
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0000, OKAY);
      split_expect(ADDR_CONFIG, 32'h0000_0F07, 4'h3, 3, 0, OKAY, "address first");
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0F07, OKAY);
      split_expect(ADDR_CONFIG, 32'h0000_0A02, 4'h1, 6, 0, OKAY, "address first");
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0F02, OKAY);
      split_expect(ADDR_CONFIG, 32'h0000_0501, 4'h2, 2, 0, OKAY, "address first");
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0502, OKAY);
      end_group();

      begin_group("split writes to other addresses");
      split_expect(16'h0020, 32'h0000_0103, 4'hF, 2, 0, SLVERR, "undecoded");
      split_expect(16'h000A, 32'h0000_0F07, 4'hF, 1, 0, SLVERR, "CONFIG not aligned");
      split_expect(ADDR_CONFIG | 16'h0100, 32'h0000_0F07, 4'hF, 2, 1, SLVERR, "next to CONFIG");
      split_expect(ADDR_ID, 32'h0000_0001, 4'hF, 1, 0, SLVERR, "ID");
      split_expect(ADDR_STATUS, 32'h0000_0001, 4'hF, 3, 1, SLVERR, "STATUS");
      split_expect(window_address(1, 7, 0), 32'h1234_5678, 4'hF, 3, 0, SLVERR, "window");
      split_expect(ADDR_COMMAND | 16'h0040, CMD_START, 4'hF, 1, 1, SLVERR, "next to COMMAND");
      split_expect(ADDR_COMMAND, CMD_START | CMD_REPLAY, 4'hF, 2, 1, SLVERR, "START and REPLAY");
      split_expect(ADDR_COMMAND, CMD_START, 4'hE, 1, 1, OKAY, "START without its strobe");
      split_expect(ADDR_COMMAND, CMD_ABORT, 4'hF, 2, 0, OKAY, "ABORT while idle");
      u_axi.strict_accept = 0;
      u_axi.read_expect(ADDR_CONFIG, 32'h0000_0502, OKAY);
      step(8);
      check_counters_clear("after split writes with no effect");
      check(u_seed.taken_total == 0, "seed beats after split writes with no effect");
      end_group();

      // The read is offered on the edge that offers the second channel
      begin_group("read on the edge that completes a split write");
      for (int data_first = 0; data_first < 2; data_first++) begin
        for (int lag = 1; lag < 4; lag += 2) begin
          fork
            u_axi.write_split(ADDR_CONFIG, config_value(lag, data_first, 9 - lag), 4'hF, lag, data_first, resp,
                              accepted);
            begin
              u_axi.wait_ticks(lag);
              u_axi.read(ADDR_CONFIG, data, second_resp, second_accepted);
            end
          join
          check(accepted == second_accepted && accepted == u_axi.split_offer_tick,
                $sformatf("split write and read accepted %0d cycles apart, the write %0d edges after its second channel was offered",
                          second_accepted - accepted, accepted - u_axi.split_offer_tick));
          check(resp == OKAY && second_resp == OKAY && data == config_value(lag, data_first, 9 - lag),
                $sformatf("read on the edge of a split write with lag %0d gave CONFIG %08h, expected %08h", lag,
                          data, config_value(lag, data_first, 9 - lag)));
        end
      end
      write_config(3, 0, 12);
      end_group();

      begin_group("requests while an identification runs");
      set_feeds("rand1", GAP_NONE);
      u_seed.begin_command();
      u_seed.expect_file("seed", "rand1_v3_s12", 1);
      command(CMD_START, OKAY);
      read_status(status);
      check((status & STATUS_MASK) == ((32'h1 << ST_BUSY) | (32'h1 << ST_CAPTURING) | (32'd3 << 8)),
            $sformatf("STATUS %s after START", status_text(status)));
      u_capture.load("rand1");
      fork
        u_capture.send(GAP_NONE, 1, 0, 0);
        begin
          command(CMD_START, SLVERR);
          command(CMD_REPLAY, SLVERR);
          command(CMD_START | CMD_REPLAY, SLVERR);
          u_axi.read_expect(window_address(3, 5, 0), 0, SLVERR);
          u_axi.write_expect(ADDR_CONFIG, config_value(1, 1, 3), 4'hF, OKAY);
        end
      join
      wait_command_end(8 * PASSES * PASS_LIMIT, "identification with requests");
      u_seed.shadow_valid[3] = 1;
      read_status(status);
      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'd3 << 8) | (32'd15 << 10)),
            $sformatf("STATUS %s at the end", status_text(status)));
      u_axi.read_expect(ADDR_CONFIG, config_value(1, 1, 3), OKAY);
      read_register(ADDR_PASS_COUNT, data);
      check(data == PASSES, $sformatf("PASS_COUNT %0d, expected %0d", data, PASSES));
      end_group();

      begin_group("window reads of the stored victim");
      for (int index = 0; index < 64; index++)
        u_axi.read_expect(window_address(3, (index * 37) % 256, index % 2),
                          32'(u_seed.shadow[3][(index * 37) % 256] >> (32 * (index % 2))), OKAY);
      end_group();

      // Inputs move at random between the edges and are put back before each
      // edge, while the slave is idle, holds a write channel, holds a
      // response or waits for the window
      begin_group("AXI outputs steady while the inputs move between edges");
      fork
        u_axi.wiggle(60);
        begin
          u_axi.read_expect(ADDR_ID, ID_VALUE, OKAY);
          u_axi.wait_ticks(2);
          u_axi.bready_hold = 1;
          fork
            u_axi.write(ADDR_CONFIG, config_value(2, 1, 6), 4'hF, resp, accepted);
            begin
              u_axi.wait_ticks(5);
              u_axi.bready_hold = 0;
            end
          join
          u_axi.rready_hold = 1;
          fork
            u_axi.read(ADDR_CONFIG, data, second_resp, second_accepted);
            begin
              u_axi.wait_ticks(5);
              u_axi.rready_hold = 0;
            end
          join
          check(resp == OKAY && second_resp == OKAY && data == config_value(2, 1, 6),
                $sformatf("CONFIG %08h with held responses %0d and %0d", data, resp, second_resp));
          split_expect(ADDR_CONFIG, config_value(1, 0, 3), 4'hF, 4, 0, OKAY, "inputs moving");
          split_expect(ADDR_CONFIG, config_value(3, 1, 8), 4'hF, 4, 1, OKAY, "inputs moving");
          u_axi.read_expect(ADDR_CONFIG, config_value(3, 1, 8), OKAY);
          u_axi.read_expect(window_address(3, 77, 1), 32'(u_seed.shadow[3][77] >> 32), OKAY);
        end
      join
      end_group();

      begin_group("replay of the stored victim");
      write_config(3, 0, 0);
      u_seed.begin_command();
      u_seed.expect_file("rep", "rand1_v3_s12", 0);
      command(CMD_REPLAY, OKAY);
      read_status(status);
      check((status & STATUS_MASK) == ((32'h1 << ST_BUSY) | (32'h1 << ST_REPLAYING) | (32'd3 << 8) | (32'd15 << 10)),
            $sformatf("STATUS %s during the replay", status_text(status)));
      wait_command_end(4 * BEATS, "replay");
      read_status(status);
      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'd3 << 8) | (32'd15 << 10)),
            $sformatf("STATUS %s after the replay", status_text(status)));
      end_group();

      begin_group("REPLAY and window read of the same victim");
      for (int order = 0; order < 3; order++) begin
        u_seed.begin_command();
        u_seed.expect_replay(3);
        command_against_read(CMD_REPLAY, order, 3, 40 + 17 * order, $sformatf("REPLAY order %0d", order));
        wait_command_end(4 * BEATS, $sformatf("replay order %0d", order));
      end
      end_group();

      begin_group("START and window read");
      write_config(0, 0, 9);
      for (int order = 0; order < 3; order++) begin
        command_against_read(CMD_START, order, 3, 90 + 31 * order, $sformatf("START order %0d", order));
        abort_command($sformatf("START order %0d", order));
      end
      end_group();

      // CONFIG.victim is 2, and the all bit makes it 0
      begin_group("STATUS read and START");
      write_config(2, 0, 9);
      for (int order = 0; order < 3; order++)
        status_against_start(order, 2, $sformatf("STATUS order %0d", order));
      write_config(2, 1, 9);
      for (int order = 0; order < 3; order++)
        status_against_start(order, 0, $sformatf("STATUS order %0d, all victims", order));
      end_group();

      begin_group("ABORT of a replay with a beat on offer");
      write_config(3, 0, 0);
      u_seed.begin_command();
      u_seed.expect_replay(3);
      command(CMD_REPLAY, OKAY);
      hold_beat(100, 2000, "replay abort");
      command(CMD_ABORT, OKAY);
      step(20);
      check(seed_valid == 1, "beat on offer withdrawn after ABORT");
      u_seed.hold_at = -1;
      while (seed_valid)
        step();
      step(64);
      read_status(status);
      check((status & STATUS_MASK & ~STATUS_PASS) == ((32'h1 << ST_ABORTED) | (32'd3 << 8)),
            $sformatf("STATUS %s 64 cycles after the last beat of an aborted replay", status_text(status)));
      check(u_seed.command_beats == 101, $sformatf("%0d beats of an aborted replay, expected 101",
                                                   u_seed.command_beats));
      void'(u_seed.drop_expected());
      u_seed.begin_command();
      u_seed.expect_replay(3);
      command(CMD_REPLAY, OKAY);
      read_status(status);
      check(!status[ST_ABORTED] && !status[ST_DONE] && status[ST_BUSY],
            $sformatf("STATUS %s after the next REPLAY", status_text(status)));
      wait_command_end(4 * BEATS, "replay after abort");
      end_group();

      // START and ABORT with the data held, then with the address held
      begin_group("commands by split writes");
      set_feeds("rand0", GAP_NONE);
      command_lag = -3;
      identify(1, 0, 11, 1, "START and ABORT with held data");
      beats       = u_seed.taken_total;
      command_lag = 1;
      write_config(2, 0, 11);
      command(CMD_START, OKAY);
      read_status(status);
      check((status & STATUS_MASK) == ((32'h1 << ST_BUSY) | (32'h1 << ST_CAPTURING) | (32'd2 << 8)),
            $sformatf("STATUS %s after a START with its address held", status_text(status)));
      command_lag = 2;
      command(CMD_START, SLVERR);
      command_lag = -4;
      command(CMD_REPLAY, SLVERR);
      command_lag = 5;
      command(CMD_ABORT, OKAY);
      wait_status(32'h1 << ST_BUSY, 0, 200, "ABORT with its address held", status);
      check((status & STATUS_MASK) == ((32'h1 << ST_ABORTED) | (32'd2 << 8)),
            $sformatf("STATUS %s after ABORT with its address held", status_text(status)));
      command_lag = 0;
      check(u_seed.taken_total == beats,
            $sformatf("%0d seed beats after ABORT in the capture", u_seed.taken_total - beats));
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Run: registers read on the edge of a command
    // ------------------------------------------------------------------------
    // STATUS read against a REPLAY in one of the orders of command_against_read.
    // From the edge of the REPLAY on, the pass field still gives the pass of
    // the last identification.
    task status_against_replay(int order, int victim, int last_pass, string what);
      logic [31:0] status;
      logic [1:0]  resp;
      logic [1:0]  read_resp;
      longint      accepted;
      longint      read_accepted;

      u_seed.begin_command();
      u_seed.expect_replay(victim);
      fork
        begin
          if (order == 2)
            @(u_axi.axi_tick);
          u_axi.read(ADDR_STATUS, status, read_resp, read_accepted);
        end
        begin
          if (order == 1)
            @(u_axi.axi_tick);
          u_axi.write(ADDR_COMMAND, CMD_REPLAY, 4'hF, resp, accepted);
        end
      join
      check(resp == OKAY && read_resp == OKAY, $sformatf("%s: responses %0d and %0d", what, resp, read_resp));
      if (read_accepted >= accepted)
        check((status & STATUS_MASK) == ((32'h1 << ST_BUSY) | (32'h1 << ST_REPLAYING) |
                                         (32'(victim) << 8) | (32'(last_pass) << 10)),
              $sformatf("%s: read %0d axi_clk cycles after REPLAY gave STATUS %s, last pass %0d", what,
                        read_accepted - accepted, status_text(status), last_pass));
      else
        check(!status[ST_BUSY] && status_pass(status) == last_pass,
              $sformatf("%s: read before REPLAY gave STATUS %s", what, status_text(status)));
      wait_command_end(4 * BEATS, what);
    endtask

    // The capture is armed within 4 clk cycles of the rise of s_axi_bvalid,
    // so symbol 0 is sampled on the fourth clk edge after it.
    task capture_at_arming_bound(int victim, string capture, int shift, string what);
      longint mark = u_axi.bvalid_rise_cycle;
      longint rise;

      u_seed.begin_command();
      u_seed.expect_file("seed", case_name(capture, victim, shift), 0, pass_start(1));
      write_config(victim, 0, shift);
      mark = u_axi.bvalid_rise_cycle;
      u_capture.load(capture);
      fork
        command(CMD_START, OKAY);
        begin
          wait (u_axi.bvalid_rise_cycle != mark);
          rise = u_axi.bvalid_rise_cycle;
          while (cycle < rise + 2)
            step();
          u_capture.send(GAP_NONE, 1, 0, 0);
          check(u_capture.first_cycle == rise + 4,
                $sformatf("%s: symbol 0 sampled %0d clk cycles after the START response", what,
                          u_capture.first_cycle - rise));
        end
      join
      wait_beats(pass_start(1), 4 * PASS_LIMIT, what);
      abort_command(what);
      u_seed.shadow_valid[victim] = 0;
    endtask

    task run_command_edges();
      begin_group("capture from the fourth clk cycle after the START response");
      capture_at_arming_bound(1, "rand0", 11, "arming bound");
      end_group();

      begin_group("STATUS read with a REPLAY");
      set_feeds("rand0", GAP_NONE);
      identify(0, 0, 11, 1, "first pass");
      u_seed.skip_data = 1;
      for (int order = 0; order < 3; order++)
        status_against_replay(order, 0, 1, $sformatf("STATUS order %0d", order));
      u_seed.skip_data = 0;
      end_group();

      begin_group("counters read with a START");
      counter_against_start(ADDR_PASS_COUNT, 32'hFFFF_FFFF, 0, "PASS_COUNT on the edge of START");
      counter_against_start(ADDR_STALL_CYCLES, 32'hFFFF_FFFF, 0, "STALL_CYCLES on the edge of START");
      counter_against_start(ADDR_STALL_CYCLES, 32'hFFFF_FFFF, 2, "STALL_CYCLES after START");
      identify(0, 0, 11, 1, "first pass");
      counter_against_start(ADDR_PASS_CYCLES, 32'hFFFF_0000, 2, "PASS_CYCLES after START");
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Run: ABORT
    // ------------------------------------------------------------------------
    task run_abort();
      logic [31:0] status;
      logic [31:0] status_idle;
      int          words [6] = '{0, 1, 2, 7, 13, PASS_BEATS - 1};
      int          word;
      int          victim;

      begin_group("ABORT with a drain word on offer");
      foreach (words[index]) begin
        word   = words[index];
        victim = index % 4;
        u_seed.begin_command();
        u_seed.expect_file("seed", case_name("rand0", victim, 11), 0, word + 1);
        u_seed.hold_at = word;
        write_config(victim, 0, 11);
        command(CMD_START, OKAY);
        step(2);
        u_capture.load("rand0");
        u_capture.send(GAP_NONE, word, 0, 0);
        hold_beat(word, 2 * PASS_LIMIT, "abort");
        command(CMD_ABORT, OKAY);
        step(16);
        check(seed_valid == 1, $sformatf("word %0d: beat on offer withdrawn after ABORT", word));
        u_seed.hold_at = -1;
        while (seed_valid)
          step();
        step(64);
        read_status(status);
        check((status & STATUS_MASK & ~STATUS_PASS) == ((32'h1 << ST_ABORTED) | (32'(victim) << 8)) &&
              status_pass(status) <= 1,
              $sformatf("word %0d: STATUS %s 64 cycles after the last beat", word, status_text(status)));
        check(u_seed.command_beats == word + 1,
              $sformatf("word %0d: %0d beats after ABORT, expected %0d", word, u_seed.command_beats, word + 1));
        u_seed.shadow_valid[victim] = 0;
      end
      end_group();

      begin_group("ABORT while a pass streams");
      set_feeds("rand0", GAP_NONE);
      identify(2, 0, 11, 2, "abort while streaming");
      step(200);
      check(u_seed.command_beats == pass_start(2),
            $sformatf("%0d beats after ABORT while streaming", u_seed.command_beats));
      end_group();

      begin_group("ABORT in the capture");
      u_seed.begin_command();
      write_config(1, 0, 11);
      command(CMD_START, OKAY);
      step(2);
      fork
        u_capture.send(GAP_NONE, 5, 0, 0);
        begin
          wait_symbols(1000);
          command(CMD_ABORT | CMD_START, OKAY);
          wait_status(32'h1 << ST_BUSY, 0, 200, "ABORT in the capture", status);
        end
      join
      step(300);
      read_status(status);
      check((status & STATUS_MASK) == ((32'h1 << ST_ABORTED) | (32'd1 << 8)),
            $sformatf("STATUS %s after ABORT in the capture", status_text(status)));
      check(u_seed.command_beats == 0, "seed beats after ABORT in the capture");
      read_status(status_idle);
      command(CMD_ABORT, OKAY);
      read_status(status);
      check(status == status_idle, $sformatf("ABORT while idle changed STATUS to %s", status_text(status)));
      end_group();

      begin_group("identification after the aborts, one response");
      set_feeds("rand0", GAP_NONE);
      identify(1, 0, 11, RESPONSE_PASSES, "after the aborts");
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Run: normalizer extremes
    // ------------------------------------------------------------------------
    // The worked extremes all fall on echo taps 0 to 79, so the live pass
    // of each case is enough.
    task normalizer_case(string capture, int victim, int shift);
      set_feeds(capture, GAP_NONE);
      identify(victim, 0, shift, 1, case_name(capture, victim, shift));
    endtask

    // Rounding and saturation of one sum, as the specification gives them
    function int normalize(longint total, int shift);
      longint rounded;
      if (shift == 0)
        rounded = total;
      else if (total >= 0)
        rounded = (total + (longint'(1) << (shift - 1))) >>> shift;
      else
        rounded = (total + (longint'(1) << (shift - 1)) - 1) >>> shift;
      if (rounded > 32767)
        return 32767;
      if (rounded < -32768)
        return -32768;
      return int'(rounded);
    endfunction

    // Live pass of the impulse capture built by the capture driver
    task normalizer_impulse(int victim, int shift, logic [15:0] value);
      logic [63:0] data;
      int          pair;
      int          code;
      int          tap;

      u_seed.begin_command();
      pair = victim;
      for (int group = PASS_BEATS - 1; group >= 0; group--) begin
        tap = 4 * group;
        for (int j = 0; j < 4; j++) begin
          code = (SYMBOLS - 1 - (tap + j) + 7 * pair) % 16;
          data[16*j +: 16] = 16'(normalize(longint'(2 * code - 15) * longint'($signed(value)), shift));
        end
        u_seed.expected.push_back(seed_beat(0, 2'(victim), 2'd0, 8'(tap), data));
        u_seed.expected_store.push_back(0);
      end

      write_config(victim, 0, shift);
      command(CMD_START, OKAY);
      step(2);
      u_capture.make_impulse(victim, value);
      u_capture.send(GAP_NONE, 1, 0, 0);
      wait_beats(pass_start(1), 4 * PASS_LIMIT, $sformatf("impulse of %0d, shift %0d", $signed(value), shift));
      abort_command($sformatf("impulse of %0d, shift %0d", $signed(value), shift));
      u_seed.shadow_valid[victim] = 0;
    endtask

    task run_normalizer();
      begin_group("normalizer, saturation");
      normalizer_case("sat_neg", 0, 0);
      normalizer_case("sat_neg", 0, 14);
      normalizer_case("sat_pos", 0, 14);
      normalizer_case("sat_pos", 0, 15);
      normalizer_case("impulse", 3, 0);
      end_group();

      begin_group("normalizer, rounding");
      normalizer_case("impulse", 0, 0);
      normalizer_case("impulse", 0, 1);
      normalizer_case("impulse", 0, 2);
      normalizer_case("impulse", 0, 15);
      normalizer_case("impulse", 2, 15);
      end_group();

      // 15 x 4,369 = 65,535, which rounds to 32,768 at shift 1 and saturates
      begin_group("normalizer, rounding up to the limit");
      normalizer_impulse(1, 1, 16'd4369);
      end_group();
    endtask

    // ------------------------------------------------------------------------
    // Run: back-to-back identifications
    // ------------------------------------------------------------------------
    // Codes 15 fill the delay line, so a code that is not cleared at a pass
    // start adds to the taps above each early impulse of victim 1.
    task run_back_to_back();
      logic [31:0] status;

      begin_group("impulse right after codes 15");
      set_feeds("sat_neg", GAP_NONE);
      identify(0, 0, 15, PASSES, "codes 15");
      set_feeds("impulse", GAP_NONE);
      identify(1, 0, 2, RESPONSE_PASSES, "impulse after codes 15");
      end_group();

      begin_group("replay after back-to-back identifications");
      write_config(0, 0, 0);
      u_seed.begin_command();
      u_seed.expect_replay(0);
      command(CMD_REPLAY, OKAY);
      wait_command_end(4 * BEATS, "replay");
      read_status(status);
      check((status & STATUS_MASK & ~STATUS_PASS) == (32'h1 << ST_DONE),
            $sformatf("STATUS %s after the replay", status_text(status)));
      end_group();
    endtask
  endclass

  run_steps runs = new;

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    set_clock();
    u_axi.drive_ns     = drive_ns;
    u_axi.run_name     = test_name;
    u_seed.drive_ns    = drive_ns;
    u_seed.run_name    = test_name;
    u_capture.drive_ns = drive_ns;
    $display("RUN %s, clock period %0.3f ns", test_name, period_ns);

    // Watchdog at about one and a half times the cycles of a passing run
    case (test_name)
      "all_victims":   cycle_limit = 200_000;
      "normalizer":    cycle_limit = 40_000;
      "capture_gaps":  cycle_limit = 160_000;
      default:         cycle_limit = 70_000;
    endcase

    runs.reset_both(8);
    case (test_name)
      "workload":      runs.run_workload();
      "all_victims":   runs.run_all_victims();
      "capture_gaps":  runs.run_capture_gaps();
      "backpressure":  runs.run_backpressure();
      "core_reset":    runs.run_core_reset();
      "axi_reset":     runs.run_axi_reset();
      "axi_access":    runs.run_axi_access();
      "abort":         runs.run_abort();
      "normalizer":    runs.run_normalizer();
      "back_to_back":  runs.run_back_to_back();
      "command_edges": runs.run_command_edges();
      default:         fail($sformatf("no run named %s", test_name));
    endcase
    runs.step(50);
    finish_run();
  end

endmodule
