// ============================================================================
// xei_reset_split_tb.sv : split release of axi_rst_n against core resets
// ============================================================================

`timescale 1ns/1ps

module xei_reset_split_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [31:0] ID_VALUE    = 32'h5845_4902;
  localparam logic [1:0]  OKAY        = 2'd0;

  localparam int  FRACTIONS                   = 3;
  localparam real FRACTION_VALUES [FRACTIONS] = '{0.2, 0.5, 0.8};
  localparam int  ASSERT_EDGES                = 3;
  localparam int  PULSE_CYCLES                = 4;
  localparam int  RECOVERY_EDGES              = 14;
  localparam int  LIVE_CYCLES                 = 10;
  localparam int  OFFER_EDGES                 = 40;
  localparam int  SETTLE_CYCLES               = 3;
  localparam int  ERROR_LIMIT                 = 10;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  string  test_name = "";
  string  case_name = "power-up";
  int     errors = 0;
  int     checks = 0;
  longint cycle = 0;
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

  int unsigned random_state = 32'h6C1D_93A5;

  function automatic int unsigned random_below(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================
  // Outputs are sampled 1 ps before each rising edge of clk. The master's
  // edges are those before which axi_phase was sampled high.
  real     period_ns = 0.941;
  real     high_ns;
  real     low_ns;
  real     drive_ns;
  bit      clock_ready = 0;
  logic    clk = 0;
  event    sample_point;

  bit      phase_high = 0;
  bit      master_edge = 0;
  realtime master_edge_time = -1.0;

  initial begin
    wait (clock_ready);
    forever begin
      #(low_ns - 0.001);
      ->sample_point;
      #0.001;
      master_edge = phase_high;
      if (master_edge)
        master_edge_time = $realtime;
      cycle++;
      clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // ==========================================================================
  // Block
  // ==========================================================================
  logic        rst_n = 1;
  logic        axi_rst_n = 1;
  logic        axi_phase;
  logic        cap_valid = 0;
  logic [15:0] cap_tx = '0;
  logic [63:0] cap_rx = '0;
  logic        seed_valid;
  logic        seed_ready = 1;
  logic [63:0] seed_data;
  logic [1:0]  seed_pair;
  logic [1:0]  seed_resp;
  logic [7:0]  seed_tap;
  logic        seed_last;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  xei dut (.*);

  // ==========================================================================
  // Split release
  // ==========================================================================
  // In silicon the two synchronizers of axi_rst_n can take its release on
  // different clk edges, because their clocks arrive at different times.
  // RTL simulation gives both the same edge, so the testbench holds both
  // flops of one of them at zero over one more clk edge, as a reset input
  // still low there would. The flops are forced, not the reset port, because
  // port collapsing in a four-state simulator carries a force on the port to
  // the pin and to the other synchronizer.
  task automatic hold_synchronizer(bit axi_side, bit hold);
    if (axi_side && hold) begin
      force dut.u_axi_reset_sync.first_stage = 1'b0;
      force dut.u_axi_reset_sync.rst_n_sync  = 1'b0;
    end else if (axi_side) begin
      release dut.u_axi_reset_sync.first_stage;
      release dut.u_axi_reset_sync.rst_n_sync;
    end else if (hold) begin
      force dut.u_axi_reset_clk_sync.first_stage = 1'b0;
      force dut.u_axi_reset_clk_sync.rst_n_sync  = 1'b0;
    end else begin
      release dut.u_axi_reset_clk_sync.first_stage;
      release dut.u_axi_reset_clk_sync.rst_n_sync;
    end
  endtask

  // ==========================================================================
  // AXI outputs move only at axi_clk edges
  // ==========================================================================
  logic [40:0] port_now;
  bit          judging_ports = 0;

  assign port_now = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                     s_axi_rvalid, s_axi_rresp, s_axi_rdata};

  always @(port_now) begin
    if (judging_ports && axi_rst_n === 1'b1) begin
      checks++;
      if ($realtime != master_edge_time)
        fail($sformatf("AXI outputs changed %0.3f ns after the last axi_clk edge (%s)",
                       $realtime - master_edge_time, case_name));
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================
  // One write and one read at a time, each offered again on the edge after
  // its response, and reset with axi_rst_n
  logic        next_awvalid = 0;
  logic [15:0] next_awaddr = '0;
  logic        next_wvalid = 0;
  logic [31:0] next_wdata = '0;
  logic [3:0]  next_wstrb = '0;
  logic        next_arvalid = 0;
  logic [15:0] next_araddr = '0;

  bit          write_offered = 0;
  bit          write_due = 0;
  bit          address_taken = 0;
  bit          data_taken = 0;
  longint      write_offer_edge = 0;
  longint      write_accept_edge = 0;
  bit          read_offered = 0;
  bit          read_due = 0;
  longint      read_offer_edge = 0;
  longint      read_accept_edge = 0;
  logic [31:0] read_expected = '0;

  logic [31:0] config_model = '0;
  longint      axi_edges = 0;
  longint      edge_cycle = -2;

  // Counts
  int          transfers_done = 0;
  int          dropped = 0;
  int          undivided_edges = 0;
  longint      write_accepted_cycle = 0;
  longint      read_accepted_cycle = 0;

  always @(posedge clk) begin
    #(drive_ns);
    if (axi_rst_n === 1'b1) begin
      s_axi_awvalid = next_awvalid;
      s_axi_awaddr  = next_awaddr;
      s_axi_wvalid  = next_wvalid;
      s_axi_wdata   = next_wdata;
      s_axi_wstrb   = next_wstrb;
      s_axi_arvalid = next_arvalid;
      s_axi_araddr  = next_araddr;
    end
  end

  function automatic logic [31:0] config_after(logic [31:0] value, logic [31:0] data, logic [3:0] strobe);
    if (strobe[0])
      value[2:0] = data[2:0];
    if (strobe[1])
      value[11:8] = data[11:8];
    return value;
  endfunction

  function automatic void offer_next();
    int pick;
    if (!write_offered && !write_due) begin
      write_offered    = 1;
      write_offer_edge = axi_edges;
      address_taken    = 0;
      data_taken       = 0;
      next_awvalid     = 1;
      next_awaddr      = ADDR_CONFIG;
      next_wvalid      = 1;
      next_wdata       = random_below(32'hFFFF_FFFF);
      next_wstrb       = 4'(random_below(16));
    end
    if (!read_offered && !read_due) begin
      pick            = random_below(3);
      read_offered    = 1;
      read_offer_edge = axi_edges;
      next_arvalid    = 1;
      next_araddr     = pick == 0 ? ADDR_STATUS : pick == 1 ? ADDR_ID : ADDR_CONFIG;
    end
  endfunction

  localparam string CHANNEL_NAMES [5] = '{"R", "B", "AR", "W", "AW"};

  function automatic string channel_list(bit [4:0] channels);
    string text = "";
    for (int i = 4; i >= 0; i--)
      if (channels[i])
        text = {text, text == "" ? "" : ", ", CHANNEL_NAMES[i]};
    return text;
  endfunction

  function automatic void master_step(longint spacing);
    bit [2:0] handshake = {s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1,
                           s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1,
                           s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1};
    bit [1:0] response  = {s_axi_bvalid === 1'b1, s_axi_rvalid === 1'b1};
    string    gap       = spacing == 1 ? "one clk cycle" : $sformatf("%0d clk cycles", spacing);

    // Every handshake two clk cycles after the axi_clk edge before
    if (handshake != 0 || response != 0) begin
      checks++;
      if (spacing != 2)
        fail($sformatf("handshake on %s on an axi_clk edge %s after the last (%s, rst_n %b)",
                       channel_list({handshake, response}), gap, case_name, rst_n));
    end

    // Responses
    if (s_axi_bvalid !== 1'b0) begin
      if (!write_due || s_axi_bvalid !== 1'b1) begin
        fail($sformatf("s_axi_bvalid %b with no write due (%s)", s_axi_bvalid, case_name));
      end else begin
        check(axi_edges == write_accept_edge + 1 && s_axi_bresp == OKAY,
              $sformatf("write response %0d, %0d axi_clk edges after acceptance (%s)", s_axi_bresp,
                        axi_edges - write_accept_edge, case_name));
        write_due = 0;
        transfers_done++;
      end
    end else if (write_due) begin
      fail($sformatf("write accepted on axi_clk edge %0d: no response on the next (%s)", write_accept_edge, case_name));
      write_due = 0;
    end
    if (s_axi_rvalid !== 1'b0) begin
      if (!read_due || s_axi_rvalid !== 1'b1) begin
        fail($sformatf("s_axi_rvalid %b with no read due (%s)", s_axi_rvalid, case_name));
      end else begin
        check(axi_edges == read_accept_edge + 1 && s_axi_rresp == OKAY && s_axi_rdata == read_expected,
              $sformatf("read response %0d data %08h, expected OKAY and %08h, %0d axi_clk edges after acceptance (%s)",
                        s_axi_rresp, s_axi_rdata, read_expected, axi_edges - read_accept_edge, case_name));
        read_due = 0;
        transfers_done++;
      end
    end else if (read_due) begin
      fail($sformatf("read accepted on axi_clk edge %0d: no response on the next (%s)", read_accept_edge, case_name));
      read_due = 0;
    end

    // Handshakes, the write first
    if (handshake[2]) begin
      address_taken = 1;
      next_awvalid  = 0;
    end
    if (handshake[1]) begin
      data_taken  = 1;
      next_wvalid = 0;
    end
    if (write_offered && address_taken && data_taken && (handshake[2] || handshake[1])) begin
      write_offered     = 0;
      write_due         = 1;
      write_accept_edge = axi_edges;
      config_model      = config_after(config_model, s_axi_wdata, s_axi_wstrb);
      if (write_accepted_cycle == 0)
        write_accepted_cycle = cycle + 1;
    end
    if (handshake[0]) begin
      next_arvalid     = 0;
      read_offered     = 0;
      read_due         = 1;
      read_accept_edge = axi_edges;
      read_expected    = s_axi_araddr == ADDR_ID ? ID_VALUE : s_axi_araddr == ADDR_CONFIG ? config_model : '0;
      if (read_accepted_cycle == 0)
        read_accepted_cycle = cycle + 1;
    end

    // Hangs
    if (write_offered && axi_edges - write_offer_edge > OFFER_EDGES) begin
      fail($sformatf("write offered for %0d axi_clk edges without acceptance (%s)", OFFER_EDGES, case_name));
      write_offered = 0;
      next_awvalid  = 0;
      next_wvalid   = 0;
    end
    if (read_offered && axi_edges - read_offer_edge > OFFER_EDGES) begin
      fail($sformatf("read offered for %0d axi_clk edges without acceptance (%s)", OFFER_EDGES, case_name));
      read_offered = 0;
      next_arvalid = 0;
    end

    offer_next();
  endfunction

  always @(sample_point) begin
    longint spacing;
    phase_high = axi_phase === 1'b1;
    if (cycle >= SETTLE_CYCLES && axi_phase !== 1'b0 && axi_phase !== 1'b1)
      fail($sformatf("axi_phase %b", axi_phase));
    if (phase_high) begin
      spacing    = cycle - edge_cycle;
      edge_cycle = cycle;
      if (spacing == 1)
        undivided_edges++;
      axi_edges++;
      if (axi_rst_n === 1'b1)
        master_step(spacing);
    end
  end

  always @(negedge axi_rst_n) begin
    if (write_offered || write_due)
      dropped++;
    if (read_offered || read_due)
      dropped++;
    write_offered = 0;
    write_due     = 0;
    read_offered  = 0;
    read_due      = 0;
    next_awvalid  = 0;
    next_wvalid   = 0;
    next_arvalid  = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_arvalid = 0;
    config_model  = '0;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic wait_axi_edges(int count);
    repeat (count)
      do
        @(posedge clk);
      while (!master_edge);
  endtask

  // Returns just after the clk edge that starts the cycle asked for
  task automatic wait_cycle(bit high);
    do
      @(posedge clk);
    while (master_edge == high);
  endtask

  // Traffic again after the last release. The readies rise within eight clk
  // cycles, and the waiting transfer is accepted on the axi_clk edge after.
  task automatic recover();
    longint released = cycle;
    write_accepted_cycle = 0;
    read_accepted_cycle  = 0;
    wait_axi_edges(RECOVERY_EDGES);
    check(read_accepted_cycle != 0 && read_accepted_cycle - released <= LIVE_CYCLES,
          $sformatf("%s: no read accepted by clk edge %0d after the last release", case_name, LIVE_CYCLES));
    check(write_accepted_cycle != 0 && write_accepted_cycle - released <= LIVE_CYCLES,
          $sformatf("%s: no write accepted by clk edge %0d after the last release", case_name, LIVE_CYCLES));
  endtask

  function automatic string sync_name(bit axi_side);
    return axi_side ? "u_axi_reset_sync" : "u_axi_reset_clk_sync";
  endfunction

  task automatic split_case(bit axi_side, bit high, int edge_number, int fraction, output int undivided);
    int undivided_before;

    case_name = $sformatf("%s one clk edge late, axi_rst_n released in a cycle with axi_phase %0d, rst_n asserted %0.1f cycle after clk edge %0d",
                          sync_name(axi_side), high, FRACTION_VALUES[fraction], edge_number);

    // axi_rst_n alone
    wait_cycle(!high);
    #(drive_ns);
    axi_rst_n = 0;
    repeat (PULSE_CYCLES)
      @(posedge clk);

    // Split release, then rst_n
    wait_cycle(high);
    #(drive_ns);
    hold_synchronizer(axi_side, 1);
    axi_rst_n        = 1;
    undivided_before = undivided_edges;
    fork
      begin
        @(posedge clk);
        #(drive_ns);
        hold_synchronizer(axi_side, 0);
        if (!axi_side) begin
          @(posedge clk);
          #(drive_ns);
          check(dut.u_axi_reset_clk_sync.rst_n_sync === 1'b0,
                $sformatf("%s: u_axi_reset_clk_sync released on clk edge 2", case_name));
          @(posedge clk);
          #(drive_ns);
          check(dut.u_axi_reset_clk_sync.rst_n_sync === 1'b1,
                $sformatf("%s: u_axi_reset_clk_sync still in reset after clk edge 3", case_name));
        end
      end
      begin
        repeat (edge_number)
          @(posedge clk);
        #(FRACTION_VALUES[fraction] * period_ns - (edge_number == 0 ? drive_ns : 0.0));
        rst_n = 0;
      end
    join
    repeat (PULSE_CYCLES)
      @(posedge clk);
    #(drive_ns);
    rst_n = 1;

    recover();
    undivided = undivided_edges - undivided_before;
  endtask

  task automatic run_split(bit axi_side);
    int cases = 0;
    int undivided;
    int set_cases;
    for (int high = 0; high <= 1; high++) begin
      set_cases = 0;
      for (int edge_number = 0; edge_number < ASSERT_EDGES; edge_number++)
        for (int fraction = 0; fraction < FRACTIONS; fraction++) begin
          split_case(axi_side, high, edge_number, fraction, undivided);
          cases++;
          set_cases += undivided > 0;
        end
      $display("INFO %s: %s one clk edge late, axi_rst_n released in a cycle with axi_phase %0d: %0d cases, undivided axi_clk edges in %0d",
               test_name, sync_name(axi_side), high, ASSERT_EDGES * FRACTIONS, set_cases);
    end
    $display("RUN %s: %0d cases, %0d transfers, %0d dropped by AXI reset", test_name, cases, transfers_done, dropped);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      $display("ERROR %s cycle %0d: watchdog expired", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR %s cycle %0d: stopped after %0d errors", test_name, cycle, errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "split";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns     = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns      = period_ns - high_ns;
    drive_ns    = $floor(period_ns * 125.0 + 0.5) / 1000.0;
    clock_ready = 1;
    $display("RUN %s, clock period %0.3f ns", test_name, period_ns);

    // Watchdog at about one and a half times a passing run
    cycle_limit = test_name == "split" ? 2_300 : 1_200;

    // Power-up, with the resets asserted 1 ps after time zero so that a
    // four-state simulator sees the asynchronous assertion
    #0.001;
    rst_n     = 0;
    axi_rst_n = 0;
    repeat (8)
      @(posedge clk);
    #(drive_ns);
    rst_n         = 1;
    axi_rst_n     = 1;
    judging_ports = 1;
    recover();

    case (test_name)
      "split_clk_sync": run_split(0);
      "split_axi_sync": run_split(1);
      "split": begin
        run_split(0);
        run_split(1);
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase

    wait_axi_edges(10);
    $display("RUN %s: %0d checks, %0d errors, %0d cycles", test_name, checks, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
