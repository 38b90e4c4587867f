// ============================================================================
// xei_mutant_tb.sv : coefficient windows with the clock gates opened
// ============================================================================

`timescale 1ns/1ps

module xei_mutant_tb;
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
  // Resets and scan enable
  // ==========================================================================
  // The pins follow copies that the steps set, through an event.
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic scan_en = 0;
  logic rst_n_level = 0;
  logic axi_rst_n_level = 0;
  logic scan_en_level = 0;
  event pin_change;

  always @(pin_change) begin
    rst_n     = rst_n_level;
    axi_rst_n = axi_rst_n_level;
    scan_en   = scan_en_level;
  end

  function automatic void set_resets(logic core, logic axi);
    rst_n_level     = core;
    axi_rst_n_level = axi;
    ->pin_change;
  endfunction

  function automatic void set_scan_en(logic level);
    scan_en_level = level;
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
  // Steps
  // ==========================================================================
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic read_status(output logic [31:0] status);
    u_axi.read_okay(ADDR_STATUS, status);
  endtask

  // START of one victim whose beats the seed sink stores for the window
  task automatic identify(string capture, int victim, int shift);
    logic [31:0] status;
    longint      start;
    u_seed.begin_command();
    u_seed.expect_file("seed", case_name(capture, victim, shift), 1);
    u_axi.write_expect(ADDR_CONFIG, config_value(victim, 0, shift), 4'hF, OKAY);
    u_axi.write_expect(ADDR_COMMAND, CMD_START, 4'hF, OKAY);
    u_capture.load(capture);
    step(2);
    u_capture.send(GAP_NONE, victim + 1, 0, 0);
    start = cycle;
    while (u_seed.remaining() > 0 && cycle - start < PASSES * PASS_LIMIT)
      step();
    check(u_seed.remaining() == 0,
          $sformatf("identification of victim %0d: %0d seed beats missing", victim, u_seed.drop_expected()));
    start = cycle;
    do
      read_status(status);
    while (status[ST_BUSY] && cycle - start < 64);
    check(!status[ST_BUSY] && status[ST_DONE],
          $sformatf("identification of victim %0d: STATUS %s after the last beat", victim, status_text(status)));
    u_seed.shadow_valid[victim] = 1;
  endtask

  // Returns at the negative edge before the edge that accepts the read
  task automatic wait_accept(logic [15:0] address);
    do
      @(u_axi.axi_tick);
    while (!(u_axi.ar_fire && u_axi.s_araddr == address));
  endtask

  // Window read of one half of a word, with scan_en high for the single clk
  // edge pulse_edge after the edge that accepts the read (0: no pulse)
  task automatic window_read(int buffer, int word, int half, int pulse_edge);
    logic [15:0] address = window_address(buffer, word, half);
    logic [31:0] expected = u_seed.shadow[buffer][word][32*half +: 32];
    logic [31:0] data;
    logic [1:0]  resp;
    longint      accepted;
    fork
      u_axi.read(address, data, resp, accepted);
      if (pulse_edge > 0) begin
        wait_accept(address);
        @(posedge clk);
        repeat (pulse_edge - 1) @(posedge clk);
        #(drive_ns);
        set_scan_en(1);
        @(posedge clk);
        #(drive_ns);
        set_scan_en(0);
      end
    join
    check(resp == OKAY && data == expected,
          $sformatf("window of buffer %0d word %0d half %0d, scan_en on edge %0d after acceptance: %08h response %0d, expected %08h",
                    buffer, word, half, pulse_edge, data, resp, expected));
  endtask

  // ==========================================================================
  // Run: coef_window
  // ==========================================================================
  // Every clock gate's test enable is scan_en, so one edge of scan_en opens
  // them all. Between the SRAM read of a window access and its response that
  // clocks the macro without an access, which loses its data output, while
  // the output register, loaded only in the cycle after a read, must keep
  // the word. The run holds the RTL to gating that only saves power. In the
  // netlist scan_en also shifts the scan flops, so it is a test of the RTL.
  localparam int WORDS_EACH  = 2;
  localparam int PULSE_EDGES = 8;

  task automatic run_coef_window();
    logic [31:0] value;
    int          found;

    identify("rand0", 0, 11);
    identify("rand0", 2, 11);
    for (int buffer = 0; buffer < PAIRS; buffer += 2) begin
      found = 0;
      for (int index = 0; index < 2 * BEATS && found < WORDS_EACH; index += 37) begin
        value = u_seed.shadow[buffer][index / 2][32 * (index % 2) +: 32];
        if (value == 32'h0 || value == 32'hFFFF_FFFF)
          continue;
        found++;
        for (int pulse_edge = 0; pulse_edge <= PULSE_EDGES; pulse_edge++)
          window_read(buffer, index / 2, index % 2, pulse_edge);
      end
      check(found == WORDS_EACH, $sformatf("buffer %0d: %0d words found to read", buffer, found));
    end
    u_axi.read_expect(ADDR_STATUS, status_value(1 << ST_DONE, 2, 15), OKAY);
  endtask

  function automatic logic [31:0] status_value(int bits, int victim, int pass);
    return 32'(bits) | (32'(victim) << 8) | (32'(pass) << 10);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "coef_window";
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
      "coef_window": cycle_limit = 100_000;
      default:       cycle_limit = 1_000;
    endcase

    // Outputs are judged from the end of the first reset
    step(9);
    u_axi.judging  = 1;
    u_seed.judging = 1;
    set_resets(1, 1);
    step(12);

    case (test_name)
      "coef_window": run_coef_window();
      default:       fail($sformatf("no run named %s", test_name));
    endcase
    step(50);
    check(checks > 0, "no check ran");
    $display("RUN %s: %0d checks, %0d errors, %0d cycles", test_name, all_checks(), all_errors(), cycle);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
