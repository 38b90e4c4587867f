// ============================================================================
// xei_reset_tb.sv : core resets against a running AXI port
// ============================================================================

`timescale 1ns/1ps

module xei_reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG  = 16'h0008;
  localparam logic [15:0] ADDR_COMMAND = 16'h000C;
  localparam logic [15:0] ADDR_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_WINDOW  = 16'h2000;

  localparam logic [31:0] ID_VALUE     = 32'h5845_4902;
  localparam logic [31:0] CMD_START    = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY  = 32'h0000_0003;
  localparam logic [31:0] STATUS_DONE  = 32'h0000_3C08;
  localparam logic [1:0]  OKAY         = 2'd0;
  localparam logic [1:0]  SLVERR       = 2'd2;

  localparam int VICTIM         = 1;
  localparam int SHIFT          = 12;
  localparam int BEATS          = 256;
  localparam int CAPTURE_BEATS  = 2200;
  localparam int SEED_EDGES     = 20_000;
  localparam int WINDOW_EDGES   = 8;
  localparam int RISE_EDGES     = 4;
  localparam int LAST_OPEN_EDGE = 3;
  localparam int OFFER_EDGES    = 40;
  localparam int IDLE_EDGES     = 200;
  localparam int ALIGN_CYCLES   = 8;
  localparam int SETTLE_CYCLES  = 3;
  localparam int ERROR_LIMIT    = 10;

  typedef enum {READ_ID, READ_CONFIG, READ_STATUS, READ_WINDOW, WRITE_CONFIG, WRITE_START} kind_t;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  string  test_name = "";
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

  // Own generator, so that both simulators see the same traffic
  int unsigned random_state = 32'h2F6E_2B41;

  function automatic int unsigned random_below(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // ==========================================================================
  // Clock and the master's divider
  // ==========================================================================
  // Outputs are sampled 1 ps before each rising edge of clk. The master's
  // divider is set from axi_phase once, at power-up, and runs free after.
  // In reset_release the master takes axi_phase as its clock enable instead.
  real     period_ns = 0.941;
  real     high_ns;
  real     low_ns;
  real     drive_ns;
  bit      clock_ready = 0;
  logic    clk = 0;
  event    sample_point;

  bit      divider_set = 0;
  bit      master_next = 0;
  bit      enable_from_phase = 0;
  bit      phase_high = 0;
  bit      master_edge = 0;
  longint  axi_edges = 0;
  realtime master_edge_time = -1.0;

  initial begin
    wait (clock_ready);
    forever begin
      #(low_ns - 0.001);
      ->sample_point;
      #0.001;
      master_edge = enable_from_phase ? phase_high : divider_set && master_next;
      if (master_edge)
        master_edge_time = $realtime;
      if (divider_set)
        master_next = !master_next;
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
  // Phase of axi_clk
  // ==========================================================================
  bit     powered = 0;
  longint release_cycle = 0;
  longint power_up_errors = 0;

  function automatic void watch_phase();
    if (!divider_set) begin
      // Judged from the fourth cycle. The resets fall 1 ps after time zero
      // and axi_phase is set on the third clk edge after that, so a
      // four-state simulator shows it as x before. Reported once.
      if (rst_n === 1'b0 && axi_rst_n === 1'b0) begin
        checks++;
        if (cycle >= SETTLE_CYCLES && axi_phase !== 1'b1) begin
          if (power_up_errors == 0)
            fail($sformatf("axi_phase %b in clk cycle %0d with both resets low", axi_phase, cycle + 1));
          power_up_errors++;
        end
      end else if (axi_phase === 1'b0) begin
        divider_set = 1;
        master_next = 0;
        $display("INFO %s: divider set in clk cycle %0d, %0d cycles after the resets rose",
                 test_name, cycle + 1, cycle - release_cycle);
      end else if (cycle - release_cycle > ALIGN_CYCLES) begin
        fail($sformatf("axi_phase still high %0d clk cycles after the resets rose", cycle - release_cycle));
        release_cycle = cycle;
      end
      return;
    end
    checks++;
    if (axi_phase !== master_next)
      fail($sformatf("axi_phase %b in clk cycle %0d, expected %b: axi_clk phase moved (rst_n %b, axi_rst_n %b)",
                     axi_phase, cycle + 1, master_next, rst_n, axi_rst_n));
  endfunction

  // ---------------------------------------------------------------------------
  // Phase around both resets
  // ---------------------------------------------------------------------------
  localparam int PHASE_SET_EDGE  = 4;
  localparam int UNDIVIDED_EDGES = 5;

  bit     both_low = 0;
  bit     both_high = 0;
  bit     undivided = 0;
  bit     phase_last = 0;
  longint both_low_cycle = 0;
  longint first_release_cycle = 0;
  longint later_release_cycle = 0;

  // Every release is driven early in its clk cycle and meets the
  // synchronizer's setup, so axi_clk must run undivided for five edges, not six.
  function automatic void watch_release_phase();
    longint edge_number;
    if (rst_n === 1'b0 && axi_rst_n === 1'b0) begin
      if (!both_low) begin
        both_low       = 1;
        both_high      = 0;
        both_low_cycle = cycle;
      end
      edge_number = cycle + 1 - both_low_cycle;
      if (edge_number >= PHASE_SET_EDGE) begin
        checks++;
        if (axi_phase !== 1'b1)
          fail($sformatf("axi_phase %b before clk edge %0d after both resets fell", axi_phase, edge_number));
      end
      return;
    end

    if (both_low) begin
      both_low            = 0;
      undivided           = 1;
      first_release_cycle = cycle;
    end
    if (!both_high && rst_n === 1'b1 && axi_rst_n === 1'b1) begin
      both_high           = 1;
      later_release_cycle = cycle;
    end
    edge_number = cycle + 1 - first_release_cycle;
    checks++;
    if (undivided && edge_number <= UNDIVIDED_EDGES) begin
      if (axi_phase !== 1'b1)
        fail($sformatf("axi_phase %b before clk edge %0d after the first release (rst_n %b, axi_rst_n %b), expected high",
                       axi_phase, edge_number, rst_n, axi_rst_n));
    end else if (undivided) begin
      undivided = 0;
      if (axi_phase !== 1'b0)
        fail($sformatf("axi_phase %b before clk edge %0d after the first release: axi_clk still undivided",
                       axi_phase, edge_number));
    end else if (axi_phase !== !phase_last) begin
      fail($sformatf("axi_phase %b before clk edges %0d and %0d after the first release, expected to alternate",
                     axi_phase, edge_number - 1, edge_number));
    end
    phase_last = axi_phase === 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Phase from the resets as the divider sees them
  // ---------------------------------------------------------------------------
  // Each reset passes a two-stage synchronizer on clk. When both outputs are
  // low before a clk edge, axi_clk must rise on the third edge after it.
  // Otherwise it rises on every second edge.
  bit       phase_model = 0;
  bit       core_stage = 0;
  bit       core_seen = 0;
  bit       axi_stage = 0;
  bit       axi_seen = 0;
  bit [2:0] both_seen_low = '0;
  bit       phase_expected = 0;
  bit       expected_last = 0;
  bit       observed_last = 0;

  // Undivided edges in one case, past those its release gives anyway
  bit       case_open = 0;
  longint   own_undivided_cycle = 0;
  bit       model_moved = 0;
  bit       seen_moved = 0;

  always @(negedge rst_n) begin
    core_stage = 0;
    core_seen  = 0;
  end

  always @(negedge axi_rst_n) begin
    axi_stage = 0;
    axi_seen  = 0;
  end

  function automatic void watch_phase_model();
    bit observed = axi_phase === 1'b1;
    phase_expected = both_seen_low[2] || !phase_expected;
    both_seen_low  = {both_seen_low[1:0], !core_seen && !axi_seen};
    core_seen      = rst_n === 1'b1 && core_stage;
    core_stage     = rst_n === 1'b1;
    axi_seen       = axi_rst_n === 1'b1 && axi_stage;
    axi_stage      = axi_rst_n === 1'b1;
    if (cycle < SETTLE_CYCLES)
      return;

    checks++;
    if (axi_phase !== phase_expected)
      fail($sformatf("axi_phase %b before clk edge %0d, expected %b (%s, rst_n %b, axi_rst_n %b)", axi_phase,
                     cycle + 1, phase_expected, case_name == "" ? "power-up" : case_name, rst_n, axi_rst_n));
    if (case_open && cycle + 1 > own_undivided_cycle) begin
      if (phase_expected && expected_last)
        model_moved = 1;
      if (observed && observed_last)
        seen_moved = 1;
    end
    expected_last = phase_expected;
    observed_last = observed;
  endfunction

  // ==========================================================================
  // AXI outputs move only at axi_clk edges
  // ==========================================================================
  logic [40:0] port_now;
  logic [40:0] port_last = 'x;
  bit          judging_ports = 0;

  assign port_now = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                     s_axi_rvalid, s_axi_rresp, s_axi_rdata};

  function automatic string moved_ports(logic [40:0] now, logic [40:0] last);
    string text = "";
    if (now[40]    !== last[40])    text = {text, " awready"};
    if (now[39]    !== last[39])    text = {text, " wready"};
    if (now[38]    !== last[38])    text = {text, " arready"};
    if (now[37]    !== last[37])    text = {text, " bvalid"};
    if (now[36:35] !== last[36:35]) text = {text, " bresp"};
    if (now[34]    !== last[34])    text = {text, " rvalid"};
    if (now[33:32] !== last[33:32]) text = {text, " rresp"};
    if (now[31:0]  !== last[31:0])  text = {text, " rdata"};
    return text;
  endfunction

  always @(port_now) begin
    if (judging_ports && axi_rst_n === 1'b1) begin
      checks++;
      if ($realtime != master_edge_time)
        fail($sformatf("s_axi_*%s changed %0.3f ns after the last axi_clk edge (rst_n %b)",
                       moved_ports(port_now, port_last), $realtime - master_edge_time, rst_n));
    end
    port_last = port_now;
  end

  // ==========================================================================
  // Seed link and capture
  // ==========================================================================
  logic [63:0] shadow [BEATS];
  bit          seeds_expected = 0;
  int          seeds_taken = 0;
  int          capture_left = 0;

  function automatic void watch_seeds();
    int word;
    if (!powered || seed_valid !== 1'b1 || seed_ready !== 1'b1)
      return;
    if (!seeds_expected) begin
      fail($sformatf("seed beat pair %0d response %0d tap %0d with no identification running",
                     seed_pair, seed_resp, seed_tap));
      return;
    end
    word = 64 * seed_resp + seed_tap / 4;
    seeds_taken++;
    check(seed_pair == VICTIM && seed_tap % 4 == 0,
          $sformatf("seed beat %0d: pair %0d tap %0d", seeds_taken, seed_pair, seed_tap));
    check(seed_last == (seeds_taken == BEATS),
          $sformatf("seed beat %0d: seed_last %b", seeds_taken, seed_last));
    shadow[word] = seed_data;
  endfunction

  always @(posedge clk) begin
    #(drive_ns);
    if (capture_left > 0) begin
      cap_valid = 1;
      cap_tx    = 16'(random_below(32'h1_0000));
      cap_rx    = {32'(random_below(32'hFFFF_FFFF)), 32'(random_below(32'hFFFF_FFFF))};
      capture_left--;
    end else begin
      cap_valid = 0;
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================
  class Transfer;
    kind_t       kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] read_data;
    logic [1:0]  resp;
    logic [31:0] expected_data;
    logic [1:0]  expected_resp;
    bit          either_resp;
    bit          busy_at_accept;
    bit          own_check;
    bit          done;
    longint      offer_edge;
    longint      accept_edge;
    longint      accept_cycle;

    function new(kind_t kind, logic [15:0] address, logic [31:0] data = '0, logic [3:0] strobe = 4'hF);
      this.kind    = kind;
      this.address = address;
      this.data    = data;
      this.strobe  = strobe;
    endfunction

    function bit is_write();
      return kind == WRITE_CONFIG || kind == WRITE_START;
    endfunction

    function string name();
      return $sformatf("%s of %04h", kind.name(), address);
    endfunction
  endclass

  Transfer write_queue[$];
  Transfer read_queue[$];
  Transfer write_now;
  Transfer read_now;
  bit      aw_taken;
  bit      w_taken;
  bit      write_accepted;
  bit      read_accepted;
  bit      write_traffic = 0;
  bit      read_traffic = 0;
  bit      offer_always = 0;
  bit      register_reads = 0;

  // Values driven after the coming axi_clk edge
  logic        next_awvalid = 0;
  logic [15:0] next_awaddr = '0;
  logic        next_wvalid = 0;
  logic [31:0] next_wdata = '0;
  logic [3:0]  next_wstrb = '0;
  logic        next_arvalid = 0;
  logic [15:0] next_araddr = '0;

  // Models of the slave
  logic [31:0] config_model = '0;
  bit          busy_model = 0;
  bit          busy_cut = 0;
  logic [1:0]  busy_victim = '0;

  // Last core reset, as the count of axi_clk edges before its fall and release
  bit          fall_seen = 0;
  bit          released = 1;
  longint      fall_count = 0;
  longint      release_count = 0;

  // Coverage
  int          transfers_done = 0;
  int          falls_on_window = 0;
  int          falls_on_register = 0;
  int          falls_on_write = 0;
  int          accepted_after_fall = 0;
  int          windows_cut = 0;
  int          windows_busy = 0;
  int          starts_cut = 0;
  int          dropped_by_axi_reset = 0;

  // First acceptance on each channel since the last mark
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

  function automatic logic [15:0] window_address(int word, int half);
    return ADDR_WINDOW | 16'(VICTIM << 11) | 16'(word << 3) | 16'(half << 2);
  endfunction

  // Accepted on one of the three axi_clk edges after rst_n fell, before the
  // readies fall
  function automatic bit fall_recent(longint edge_number);
    return fall_seen && edge_number > fall_count && edge_number - fall_count <= LAST_OPEN_EDGE;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  function automatic Transfer random_read();
    Transfer     t;
    int          pick = random_below(20);
    logic [15:0] address = window_address(random_below(BEATS), random_below(2));
    if (pick < 5)
      t = new(READ_ID, ADDR_ID);
    else if (pick < 12)
      t = new(READ_CONFIG, ADDR_CONFIG);
    else
      t = new(READ_WINDOW, address);
    return t;
  endfunction

  function automatic Transfer register_read();
    Transfer t;
    int      pick = random_below(3);
    if (pick == 0)
      t = new(READ_STATUS, ADDR_STATUS);
    else if (pick == 1)
      t = new(READ_ID, ADDR_ID);
    else
      t = new(READ_CONFIG, ADDR_CONFIG);
    return t;
  endfunction

  // Drawn before new(), because Verilator passes zero for a function call
  // placed among the arguments of a constructor
  function automatic Transfer random_write();
    logic [31:0] data   = random_below(32'hFFFF_FFFF);
    logic [3:0]  strobe = 4'(random_below(16));
    Transfer     t      = new(WRITE_CONFIG, ADDR_CONFIG, data, strobe);
    return t;
  endfunction

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  function automatic void accept_write();
    Transfer t = write_now;
    write_accepted = 1;
    t.accept_edge  = axi_edges;
    t.accept_cycle = cycle + 1;
    if (write_accepted_cycle == 0)
      write_accepted_cycle = cycle + 1;
    if (fall_recent(axi_edges))
      accepted_after_fall++;
    case (t.kind)
      WRITE_CONFIG: begin
        config_model    = config_after(config_model, t.data, t.strobe);
        t.expected_resp = OKAY;
      end
      WRITE_START: begin
        if (fall_recent(axi_edges) || rst_n !== 1'b1) begin
          t.expected_resp = OKAY;
          t.either_resp   = busy_cut;
          starts_cut++;
        end else if (busy_model) begin
          t.expected_resp = SLVERR;
        end else begin
          t.expected_resp = OKAY;
          busy_model      = 1;
          busy_victim     = config_model[1:0];
        end
      end
      default: fail($sformatf("%s on the write channel", t.name()));
    endcase
  endfunction

  function automatic void accept_read();
    Transfer t = read_now;
    read_accepted    = 1;
    t.accept_edge    = axi_edges;
    t.accept_cycle   = cycle + 1;
    t.busy_at_accept = busy_model;
    if (read_accepted_cycle == 0)
      read_accepted_cycle = cycle + 1;
    if (fall_recent(axi_edges))
      accepted_after_fall++;
    t.expected_resp = OKAY;
    case (t.kind)
      READ_ID:     t.expected_data = ID_VALUE;
      READ_CONFIG: t.expected_data = config_model;
      READ_STATUS: t.expected_data = busy_model ? (STATUS_BUSY | (32'(busy_victim) << 8)) : '0;
      READ_WINDOW: t.expected_data = shadow[t.address[10:3]][32 * t.address[2] +: 32];
      default:     fail($sformatf("%s on the read channel", t.name()));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  function automatic void end_write();
    Transfer t = write_now;
    t.resp = s_axi_bresp;
    check(axi_edges == t.accept_edge + 1,
          $sformatf("%s: response %0d axi_clk edges after acceptance", t.name(), axi_edges - t.accept_edge));
    if (!t.own_check)
      check(t.resp == t.expected_resp || (t.either_resp && t.resp inside {OKAY, SLVERR}),
            $sformatf("%s accepted at axi_clk edge %0d: response %0d, expected %0d",
                      t.name(), t.accept_edge, t.resp, t.expected_resp));
    t.done         = 1;
    write_now      = null;
    write_accepted = 0;
    transfers_done++;
  endfunction

  function automatic void end_read();
    Transfer t = read_now;
    bit      cut_possible;
    t.resp      = s_axi_rresp;
    t.read_data = s_axi_rdata;
    if (t.kind == READ_WINDOW) begin
      cut_possible = fall_seen && fall_count >= t.accept_edge - LAST_OPEN_EDGE;
      if (t.busy_at_accept) begin
        windows_busy++;
        check(t.resp == SLVERR && t.read_data == 0,
              $sformatf("%s accepted at axi_clk edge %0d while busy: response %0d data %08h, expected SLVERR and zero",
                        t.name(), t.accept_edge, t.resp, t.read_data));
      end else if (t.resp == SLVERR && cut_possible) begin
        windows_cut++;
        check(t.read_data == 0,
              $sformatf("%s cut by the core reset: SLVERR with data %08h", t.name(), t.read_data));
      end else begin
        check(t.resp == OKAY && t.read_data == t.expected_data,
              $sformatf("%s accepted at axi_clk edge %0d: response %0d data %08h, expected OKAY and %08h (rst_n last fell after edge %0d)",
                        t.name(), t.accept_edge, t.resp, t.read_data, t.expected_data, fall_count));
      end
    end else begin
      check(axi_edges == t.accept_edge + 1,
            $sformatf("%s: response %0d axi_clk edges after acceptance", t.name(), axi_edges - t.accept_edge));
      if (!t.own_check)
        check(t.resp == t.expected_resp && t.read_data == t.expected_data,
              $sformatf("%s accepted at axi_clk edge %0d: response %0d data %08h, expected %0d and %08h",
                        t.name(), t.accept_edge, t.resp, t.read_data, t.expected_resp, t.expected_data));
    end
    t.done        = 1;
    read_now      = null;
    read_accepted = 0;
    transfers_done++;
  endfunction

  // ---------------------------------------------------------------------------
  // Hangs
  // ---------------------------------------------------------------------------
  function automatic longint window_deadline(Transfer t);
    longint deadline = t.accept_edge + WINDOW_EDGES;
    if (fall_seen && fall_count >= t.accept_edge - LAST_OPEN_EDGE) begin
      if (!released)
        return -1;
      if (release_count + WINDOW_EDGES > deadline)
        deadline = release_count + WINDOW_EDGES;
    end
    return deadline;
  endfunction

  function automatic void watch_hangs();
    longint deadline;
    if (write_now != null) begin
      if (write_accepted && axi_edges > write_now.accept_edge + 1) begin
        fail($sformatf("%s accepted at axi_clk edge %0d: no response on the next edge", write_now.name(),
                       write_now.accept_edge));
        write_now.done = 1;
        write_now      = null;
        write_accepted = 0;
      end else if (!write_accepted && axi_edges - write_now.offer_edge > OFFER_EDGES) begin
        fail($sformatf("%s offered for %0d axi_clk edges without acceptance", write_now.name(), OFFER_EDGES));
        write_now.done = 1;
        write_now      = null;
        next_awvalid   = 0;
        next_wvalid    = 0;
      end
    end
    if (read_now != null) begin
      deadline = read_now.kind == READ_WINDOW ? window_deadline(read_now) : read_now.accept_edge + 1;
      if (read_accepted && deadline >= 0 && axi_edges > deadline) begin
        fail($sformatf("%s accepted at axi_clk edge %0d: no response by edge %0d", read_now.name(),
                       read_now.accept_edge, deadline));
        read_now.done = 1;
        read_now      = null;
        read_accepted = 0;
      end else if (!read_accepted && axi_edges - read_now.offer_edge > OFFER_EDGES) begin
        fail($sformatf("%s offered for %0d axi_clk edges without acceptance", read_now.name(), OFFER_EDGES));
        read_now.done = 1;
        read_now      = null;
        next_arvalid  = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Offers
  // ---------------------------------------------------------------------------
  function automatic void offer_next();
    if (write_now == null) begin
      if (write_queue.size() == 0 && write_traffic && (offer_always || random_below(4) != 0))
        write_queue.push_back(random_write());
      if (write_queue.size() > 0) begin
        write_now            = write_queue.pop_front();
        write_now.offer_edge = axi_edges;
        aw_taken             = 0;
        w_taken              = 0;
        next_awvalid         = 1;
        next_awaddr          = write_now.address;
        next_wvalid          = 1;
        next_wdata           = write_now.data;
        next_wstrb           = write_now.strobe;
      end
    end
    if (read_now == null) begin
      if (read_queue.size() == 0 && read_traffic && (offer_always || random_below(4) != 0))
        read_queue.push_back(register_reads ? register_read() : random_read());
      if (read_queue.size() > 0) begin
        read_now            = read_queue.pop_front();
        read_now.offer_edge = axi_edges;
        next_arvalid        = 1;
        next_araddr         = read_now.address;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Readies around a core reset
  // ---------------------------------------------------------------------------
  localparam string READY_NAMES [3] = '{"s_axi_arready", "s_axi_wready", "s_axi_awready"};

  bit       core_watch = 0;
  bit       fall_found;
  longint   fall_edge_min = 99;
  longint   fall_edge_max = 0;
  longint   rise_max = 0;
  bit [2:0] ready_last;
  bit [2:0] handshake_last;
  bit [2:0] low_seen;
  bit [2:0] rise_seen;
  bit [2:0] rise_late;
  bit [2:0] rise_blocked;

  function automatic string ready_list(bit [2:0] readies);
    string text = "";
    for (int i = 2; i >= 0; i--)
      if (readies[i])
        text = {text, text == "" ? "" : ", ", READY_NAMES[i]};
    return text;
  endfunction

  function automatic void watch_readies(bit [2:0] ready_now, bit [2:0] blocked, bit [2:0] handshake);
    longint after_fall;
    longint rise_edge;
    if (!core_watch)
      return;
    after_fall = axi_edges - fall_count;

    // Not on the first edge, by the third at the latest
    if (after_fall >= 2 && after_fall <= LAST_OPEN_EDGE + 1 && !fall_found && |(ready_last & ~handshake_last & ~ready_now)) begin
      fall_found = 1;
      if (after_fall - 1 < fall_edge_min)
        fall_edge_min = after_fall - 1;
      if (after_fall - 1 > fall_edge_max)
        fall_edge_max = after_fall - 1;
      checks++;
      if (after_fall == 2)
        fail($sformatf("%s fell on the first axi_clk edge after rst_n fell",
                       ready_list(ready_last & ~handshake_last & ~ready_now)));
    end
    ready_last     = ready_now;
    handshake_last = handshake;
    if (after_fall == LAST_OPEN_EDGE || after_fall == LAST_OPEN_EDGE + 1)
      low_seen |= ~ready_now;
    if (after_fall == LAST_OPEN_EDGE + 1) begin
      checks++;
      if (low_seen != 3'b111)
        fail($sformatf("%s still high %0d axi_clk edges after rst_n fell", ready_list(~low_seen), after_fall));
    end

    // Low until the release
    if (after_fall >= LAST_OPEN_EDGE + 1 && (!released || axi_edges <= release_count + 1)) begin
      checks++;
      if (ready_now != 0)
        fail($sformatf("%s high %0d axi_clk edges after rst_n fell, rst_n %s", ready_list(ready_now), after_fall,
                       released ? "rose before the last edge" : "low"));
    end

    // High again within four axi_clk cycles of the release
    if (!released || after_fall < LAST_OPEN_EDGE + 1 || axi_edges <= release_count + 1)
      return;
    rise_blocked |= blocked;
    if (|(ready_now & low_seen & ~rise_seen & ~rise_blocked) && axi_edges - release_count > rise_max)
      rise_max = axi_edges - release_count;
    rise_seen |= ready_now & low_seen;
    rise_edge = release_count + RISE_EDGES + 1;
    if (fall_count + LAST_OPEN_EDGE + 2 > rise_edge)
      rise_edge = fall_count + LAST_OPEN_EDGE + 2;
    if (axi_edges >= rise_edge)
      for (int i = 0; i < 3; i++) begin
        if (!rise_seen[i] && !rise_late[i] && !blocked[i]) begin
          rise_late[i] = 1;
          fail($sformatf("%s still low %0d axi_clk edges after rst_n rose", READY_NAMES[i],
                         axi_edges - release_count));
        end
      end
    if (&(rise_seen | rise_late)) begin
      checks++;
      core_watch = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Handshakes on undivided edges
  // ---------------------------------------------------------------------------
  longint edge_cycle = -2;
  string  case_name = "";

  function automatic void watch_handshakes();
    bit [2:0] ready_now = {s_axi_awready === 1'b1, s_axi_wready === 1'b1, s_axi_arready === 1'b1};
    bit [2:0] handshake = ready_now & {s_axi_awvalid === 1'b1, s_axi_wvalid === 1'b1, s_axi_arvalid === 1'b1};
    bit [1:0] response  = {s_axi_bvalid === 1'b1 && s_axi_bready, s_axi_rvalid === 1'b1 && s_axi_rready};
    longint   spacing   = cycle - edge_cycle;
    string    gap       = spacing == 1 ? "one clk cycle" : $sformatf("%0d clk cycles", spacing);
    string    place     = case_name != "" ? $sformatf("%s, rst_n %b, axi_rst_n %b", case_name, rst_n, axi_rst_n)
                        : both_high       ? $sformatf("clk edge %0d after the later release", cycle + 1 - later_release_cycle)
                                          : $sformatf("rst_n %b, axi_rst_n %b", rst_n, axi_rst_n);
    edge_cycle = cycle;
    if (response != 0 && axi_rst_n === 1'b1) begin
      checks++;
      if (spacing != 2)
        fail($sformatf("%s on an axi_clk edge %s after the last (%s)",
                       response == 2'b11 ? "s_axi_bvalid and s_axi_rvalid" : response[1] ? "s_axi_bvalid" : "s_axi_rvalid",
                       gap, place));
    end
    if (handshake != 0) begin
      checks++;
      if (spacing != 2)
        fail($sformatf("handshake with %s on an axi_clk edge %s after the last (%s)", ready_list(handshake), gap, place));
    end else if (spacing == 1) begin
      checks++;
      if (ready_now != 0)
        fail($sformatf("%s high on an axi_clk edge one clk cycle after the last (%s)", ready_list(ready_now), place));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // One axi_clk edge
  // ---------------------------------------------------------------------------
  function automatic void master_step();
    bit [2:0] ready_now;
    bit [2:0] blocked;
    bit [2:0] handshake;

    ready_now = {s_axi_awready === 1'b1, s_axi_wready === 1'b1, s_axi_arready === 1'b1};
    handshake = {s_axi_awvalid && ready_now[2], s_axi_wvalid && ready_now[1], s_axi_arvalid && ready_now[0]};
    blocked   = {write_now != null && (write_accepted || aw_taken),
                 write_now != null && (write_accepted || w_taken),
                 read_now != null && read_accepted};

    // Responses
    if (s_axi_bvalid !== 1'b0) begin
      if (write_now == null || !write_accepted || s_axi_bvalid !== 1'b1)
        fail($sformatf("s_axi_bvalid %b with no write outstanding", s_axi_bvalid));
      else
        end_write();
    end
    if (s_axi_rvalid !== 1'b0) begin
      if (read_now == null || !read_accepted || s_axi_rvalid !== 1'b1)
        fail($sformatf("s_axi_rvalid %b with no read outstanding", s_axi_rvalid));
      else
        end_read();
    end

    // Handshakes, the write first
    if (handshake[2]) begin
      aw_taken     = 1;
      next_awvalid = 0;
    end
    if (handshake[1]) begin
      w_taken     = 1;
      next_wvalid = 0;
    end
    if (write_now != null && !write_accepted && aw_taken && w_taken)
      accept_write();
    if (handshake[0]) begin
      next_arvalid = 0;
      accept_read();
    end

    watch_readies(ready_now, blocked, handshake);
    watch_hangs();
    offer_next();
  endfunction

  always @(sample_point) begin
    if (!enable_from_phase) begin
      watch_phase();
      watch_seeds();
      if (divider_set && master_next) begin
        axi_edges++;
        if (axi_rst_n === 1'b1)
          master_step();
      end
    end else begin
      phase_high = axi_phase === 1'b1;
      if (phase_model)
        watch_phase_model();
      else
        watch_release_phase();
      watch_seeds();
      if (phase_high) begin
        watch_handshakes();
        axi_edges++;
        if (axi_rst_n === 1'b1)
          master_step();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets seen by the master
  // ---------------------------------------------------------------------------
  // Armed for a core reset alone. In reset_release both resets fall together.
  always @(negedge rst_n) begin
    if (powered && !enable_from_phase) begin
      fall_seen     = 1;
      released      = 0;
      fall_count    = axi_edges;
      busy_cut      = busy_model;
      busy_model    = 0;
      core_watch    = 1;
      ready_last    = '0;
      low_seen      = '0;
      fall_found    = 0;
      rise_seen     = '0;
      rise_late     = '0;
      rise_blocked  = '0;
      if (read_now != null && read_accepted)
        if (read_now.kind == READ_WINDOW)
          falls_on_window++;
        else
          falls_on_register++;
      if (write_now != null)
        falls_on_write++;
    end
  end

  always @(posedge rst_n) begin
    released      = 1;
    release_count = axi_edges;
  end

  // The master is reset with the AXI port
  always @(negedge axi_rst_n) begin
    if (powered) begin
      if (write_now != null)
        dropped_by_axi_reset++;
      if (read_now != null)
        dropped_by_axi_reset++;
      write_queue.delete();
      read_queue.delete();
      write_now      = null;
      read_now       = null;
      write_accepted = 0;
      read_accepted  = 0;
      next_awvalid   = 0;
      next_wvalid    = 0;
      next_arvalid   = 0;
      s_axi_awvalid  = 0;
      s_axi_wvalid   = 0;
      s_axi_arvalid  = 0;
      config_model   = '0;
    end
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
  task automatic wait_cycle(bit phase_high);
    do
      @(posedge clk);
    while (master_edge == phase_high);
  endtask

  task automatic wait_idle();
    int edges = 0;
    while ((write_now != null || read_now != null || write_queue.size() > 0 || read_queue.size() > 0)
           && edges < IDLE_EDGES) begin
      wait_axi_edges(1);
      edges++;
    end
    check(edges < IDLE_EDGES, $sformatf("AXI master still busy after %0d axi_clk edges", IDLE_EDGES));
  endtask

  task automatic run_transfer(Transfer t);
    int edges = 0;
    if (t.is_write())
      write_queue.push_back(t);
    else
      read_queue.push_back(t);
    while (!t.done && edges < IDLE_EDGES) begin
      wait_axi_edges(1);
      edges++;
    end
    check(t.done, $sformatf("%s not done after %0d axi_clk edges", t.name(), IDLE_EDGES));
  endtask

  task automatic read_register(kind_t kind, logic [15:0] address);
    Transfer t = new(kind, address);
    run_transfer(t);
  endtask

  task automatic traffic(bit on);
    read_traffic  = on;
    write_traffic = on;
    if (!on)
      wait_idle();
  endtask

  task automatic power_up();
    rst_n     = 0;
    axi_rst_n = 0;
    repeat (8)
      @(posedge clk);
    #(drive_ns);
    rst_n         = 1;
    axi_rst_n     = 1;
    release_cycle = cycle;
    wait (divider_set);
    powered = 1;
    wait_axi_edges(1);
    judging_ports = 1;
    wait_axi_edges(8);
  endtask

  // START of one victim, so that window reads have stored words to return
  task automatic identify();
    Transfer t;
    int      edges = 0;
    t = new(WRITE_CONFIG, ADDR_CONFIG, VICTIM | (SHIFT << 8));
    run_transfer(t);
    seeds_expected = 1;
    t = new(WRITE_START, ADDR_COMMAND, CMD_START);
    run_transfer(t);
    capture_left = CAPTURE_BEATS;
    while (seeds_taken < BEATS && edges < SEED_EDGES) begin
      wait_axi_edges(1);
      edges++;
    end
    check(seeds_taken == BEATS, $sformatf("identification: %0d of %0d seed beats", seeds_taken, BEATS));
    wait_axi_edges(40);
    seeds_expected = 0;
    t = new(READ_STATUS, ADDR_STATUS);
    t.own_check = 1;
    run_transfer(t);
    check(t.resp == OKAY && t.read_data == (STATUS_DONE | (VICTIM << 8)),
          $sformatf("identification: STATUS %08h response %0d, expected %08h", t.read_data, t.resp,
                    STATUS_DONE | (VICTIM << 8)));
    busy_model = 0;
  endtask

  // ==========================================================================
  // Run: reset_lengths
  // ==========================================================================
  task automatic run_reset_lengths();
    traffic(1);
    for (int round = 0; round < 3; round++)
      for (int length = 1; length <= 8; length++)
        for (int high = 1; high >= 0; high--) begin
          wait_axi_edges(12 + random_below(4));
          wait_cycle(high);
          #(drive_ns);
          rst_n = 0;
          repeat (length)
            @(posedge clk);
          #(drive_ns);
          rst_n = 1;
          wait_axi_edges(8);
        end

    // AXI resets alone, with the master reset too. Each is held for two clk
    // cycles or more so that it covers an axi_clk edge. A shorter one
    // between two edges leaves s_axi_bvalid and s_axi_rvalid high until the
    // next edge, where the master would take them as responses.
    for (int length = 2; length <= 5; length++)
      for (int high = 1; high >= 0; high--) begin
        wait_axi_edges(12 + random_below(4));
        wait_cycle(high);
        #(drive_ns);
        axi_rst_n = 0;
        repeat (length)
          @(posedge clk);
        #(drive_ns);
        axi_rst_n = 1;
        wait_axi_edges(8);
      end

    wait_axi_edges(20);
    traffic(0);
    read_register(READ_ID, ADDR_ID);
    read_register(READ_CONFIG, ADDR_CONFIG);
  endtask

  // ==========================================================================
  // Run: reset_points
  // ==========================================================================
  // rst_n falls at a fraction of the clk cycle after the axi_clk edge M0
  // (axi_phase low) or of the cycle after it (axi_phase high). A START is
  // accepted on M0, before the fall, or on the first edge after it, or
  // CONFIG writes run instead.
  localparam int  OFFSETS             = 11;
  localparam real OFFSET_FRACTIONS [OFFSETS] = '{0.03, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 0.97};

  task automatic run_reset_points();
    int      variant;
    Transfer start;
    Transfer status;

    for (int length = 1; length <= 3; length++)
      for (int high = 0; high <= 1; high++)
        for (int offset = 0; offset < OFFSETS; offset++) begin
          variant       = (offset + length + high) % 3;
          read_traffic  = 1;
          write_traffic = variant == 2;
          wait_axi_edges(6);
          while (write_now != null)
            wait_axi_edges(1);

          // START offered so that it meets M0 or the first edge after the fall
          start = new(WRITE_START, ADDR_COMMAND, CMD_START);
          if (variant == 0)
            write_queue.push_back(start);
          wait_axi_edges(1);
          if (variant == 1)
            write_queue.push_back(start);
          wait_axi_edges(1);
          if (high)
            @(posedge clk);
          #(OFFSET_FRACTIONS[offset] * period_ns);
          rst_n = 0;
          #(length * period_ns);
          rst_n = 1;
          write_traffic = 1;
          wait_axi_edges(20);

          // The command ends with the reset
          traffic(0);
          status = new(READ_STATUS, ADDR_STATUS);
          run_transfer(status);
          if (variant != 2)
            check(start.done && start.accept_edge <= fall_count + LAST_OPEN_EDGE,
                  $sformatf("START accepted at axi_clk edge %0d, rst_n fell after edge %0d",
                            start.accept_edge, fall_count));
        end

    traffic(0);
    read_register(READ_ID, ADDR_ID);
    read_register(READ_CONFIG, ADDR_CONFIG);
  endtask

  // ==========================================================================
  // Run: reset_release
  // ==========================================================================
  // Both resets fall together and are released in each order. The master is
  // enabled by axi_phase and offers a STATUS read and a CONFIG write from its
  // first edge after axi_rst_n rises. A transfer taken on one of the
  // undivided axi_clk edges after the release cannot meet the port budgets.
  // Each order has its own acceptance edge, counted from the first release,
  // and every order must also be accepted within eight edges of the later.
  localparam int ORDERS                 = 7;
  localparam int RELEASE_LEADS [ORDERS] = '{0, 1, 2, 3, -1, -2, -3};
  localparam int RELEASE_ROUNDS         = 4;
  localparam int HOLD_CYCLES            = 6;
  localparam int ACCEPT_CYCLES          = 8;
  localparam int RESPONSE_CYCLES        = 24;
  localparam int FIRST_ACCEPT [ORDERS]  = '{7, 7, 7, 9, 7, 9, 11};

  function automatic string order_name(int lead);
    if (lead > 0)
      return $sformatf("rst_n first by %0d", lead);
    if (lead < 0)
      return $sformatf("axi_rst_n first by %0d", -lead);
    return "together";
  endfunction

  // Clk edge of the acceptance, counted from the later release, and checked
  // exactly from the first
  function automatic string acceptance_edge(Transfer t, int lead, longint first, longint later, int expected);
    longint edge_number = t.accept_cycle - later;
    checks += 2;
    if (t.accept_cycle == 0) begin
      fail($sformatf("%s not accepted by clk edge %0d after the later release", t.name(), RESPONSE_CYCLES));
      return " none";
    end
    if (edge_number < 1 || edge_number > ACCEPT_CYCLES)
      fail($sformatf("%s accepted on clk edge %0d after the later release, expected 1 to %0d",
                     t.name(), edge_number, ACCEPT_CYCLES));
    else if (!t.done)
      fail($sformatf("%s accepted on clk edge %0d after the later release: no response", t.name(), edge_number));
    if (t.accept_cycle - first != expected)
      fail($sformatf("%s: %s accepted on clk edge %0d after the first release, expected %0d", order_name(lead),
                     t.name(), t.accept_cycle - first, expected));
    return $sformatf(" %0d", edge_number);
  endfunction

  task automatic run_reset_release();
    Transfer     status;
    Transfer     write;
    Transfer     readback;
    int          lead;
    longint      first;
    longint      later;
    logic [31:0] data;
    logic [31:0] written;
    string       read_edges [ORDERS];
    string       write_edges [ORDERS];
    int          completed [ORDERS];
    string       coverage = "";

    enable_from_phase = 1;
    powered           = 1;
    judging_ports     = 1;

    for (int round = 0; round < RELEASE_ROUNDS; round++)
      for (int order = 0; order < ORDERS; order++) begin
        lead = RELEASE_LEADS[order];

        // Both resets together, already low in the first sequence
        if (round > 0 || order > 0) begin
          wait_cycle((round + order) % 2);
          #(drive_ns);
          rst_n     = 0;
          axi_rst_n = 0;
        end
        repeat (2)
          @(posedge clk);
        // Drawn before new(), because Verilator passes zero for a function
        // call placed among the arguments of a constructor
        data   = random_below(32'hFFFF_FFFF) | 32'h0000_0101;
        status = new(READ_STATUS, ADDR_STATUS);
        write  = new(WRITE_CONFIG, ADDR_CONFIG, data);
        read_queue.push_back(status);
        write_queue.push_back(write);
        repeat (HOLD_CYCLES + round - 2)
          @(posedge clk);

        // Release
        #(drive_ns);
        if (lead >= 0)
          rst_n = 1;
        if (lead <= 0)
          axi_rst_n = 1;
        first = cycle;
        if (lead != 0) begin
          repeat (lead > 0 ? lead : -lead)
            @(posedge clk);
          #(drive_ns);
          rst_n     = 1;
          axi_rst_n = 1;
        end
        later = cycle;

        // First transfers
        while (!(status.done && write.done) && cycle - later < RESPONSE_CYCLES)
          @(posedge clk);
        read_edges[order]  = {read_edges[order], acceptance_edge(status, lead, first, later, FIRST_ACCEPT[order])};
        write_edges[order] = {write_edges[order], acceptance_edge(write, lead, first, later, FIRST_ACCEPT[order])};

        // CONFIG as written
        readback = new(READ_CONFIG, ADDR_CONFIG);
        run_transfer(readback);
        written = config_after('0, write.data, write.strobe);
        check(readback.read_data == written,
              $sformatf("%s: CONFIG read back as %08h after writing %08h, expected %08h", order_name(lead),
                        readback.read_data, write.data, written));
        if (status.done && write.done && readback.done)
          completed[order]++;
        wait_axi_edges(4);
      end

    for (int order = 0; order < ORDERS; order++)
      $display("INFO %s: %s, STATUS read accepted on clk edge%s, CONFIG write on%s, after the later release",
               test_name, order_name(RELEASE_LEADS[order]), read_edges[order], write_edges[order]);
    for (int order = 0; order < ORDERS; order++) begin
      coverage = {coverage, order == 0 ? "" : ", ", $sformatf("%s %0d", order_name(RELEASE_LEADS[order]), completed[order])};
      check(completed[order] == RELEASE_ROUNDS,
            $sformatf("%s: %0d of %0d sequences done", order_name(RELEASE_LEADS[order]), completed[order], RELEASE_ROUNDS));
    end
    $display("RUN %s: %0d transfers, %0d dropped by AXI reset", test_name, transfers_done, dropped_by_axi_reset);
    $display("RUN %s: sequences done by order: %s", test_name, coverage);
  endtask

  // ==========================================================================
  // Run: reset_overlap
  // ==========================================================================
  // One reset is released and the other is asserted 0.2, 0.5 or 0.8 of a clk
  // cycle after one of the four clk edges that follow. Before that, both
  // resets were low and the other was released up to three cycles earlier or
  // later, or the released one was low alone. In the last setup the same
  // reset is asserted again. The phase may be set only by an assertion before
  // the second edge, while the released reset is still in its synchronizer.
  localparam int  MOST_LEAD              = 3;
  localparam int  ALONE                  = 2 * MOST_LEAD + 1;
  localparam int  SAME                   = ALONE + 1;
  localparam int  OVERLAP_SETUPS         = SAME + 1;
  localparam int  OVERLAP_EDGES          = 4;
  localparam int  FRACTIONS              = 3;
  localparam real OVERLAP_FRACTIONS [FRACTIONS] = '{0.2, 0.5, 0.8};
  localparam int  BOTH_CYCLES            = 6;
  localparam int  PULSE_CYCLES           = 4;
  localparam int  RECOVERY_EDGES         = 14;
  localparam int  LIVE_CYCLES            = 10;

  function automatic string reset_name(bit core);
    return core ? "rst_n" : "axi_rst_n";
  endfunction

  function automatic string setup_name(bit released_core, int setup);
    if (setup >= ALONE)
      return $sformatf("%s low alone before", reset_name(released_core));
    if (setup == MOST_LEAD)
      return "both low, released together";
    if (setup < MOST_LEAD)
      return $sformatf("both low, %s released %0d earlier", reset_name(!released_core), MOST_LEAD - setup);
    return $sformatf("both low, %s released %0d later", reset_name(!released_core), setup - MOST_LEAD);
  endfunction

  task automatic drive_reset(bit core, logic value);
    if (core)
      rst_n = value;
    else
      axi_rst_n = value;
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

  task automatic overlap_case(bit released_core, int setup, int edge_number, int fraction, bit parity,
                              output bit moved, output bit unchanged);
    bit      asserted_core = setup == SAME ? released_core : !released_core;
    int      lead          = setup - MOST_LEAD;
    bit      should_set    = setup != SAME && edge_number == 1;
    realtime edge_time;

    case_name = $sformatf("%s released, %s asserted %0.1f cycle after clk edge %0d, %s",
                          reset_name(released_core), reset_name(asserted_core), OVERLAP_FRACTIONS[fraction],
                          edge_number, setup_name(released_core, setup));

    // Setup
    wait_cycle(parity);
    #(drive_ns);
    if (setup < ALONE) begin
      rst_n     = 0;
      axi_rst_n = 0;
      repeat (BOTH_CYCLES)
        @(posedge clk);
      #(drive_ns);
      if (lead < 0) begin
        drive_reset(!released_core, 1);
        repeat (-lead)
          @(posedge clk);
        #(drive_ns);
      end
      drive_reset(released_core, 1);
      if (lead == 0)
        drive_reset(!released_core, 1);
      own_undivided_cycle = cycle + (lead < 0 ? lead : 0) + UNDIVIDED_EDGES;
    end else begin
      drive_reset(released_core, 0);
      repeat (PULSE_CYCLES)
        @(posedge clk);
      // Released just after an axi_clk edge. An axi_clk edge forced on the
      // fifth clk edge then falls between two of the old ones, so a set phase
      // shows.
      wait_cycle(0);
      #(drive_ns);
      drive_reset(released_core, 1);
      own_undivided_cycle = cycle;
    end
    case_open   = 1;
    model_moved = 0;
    seen_moved  = 0;

    // Assertion
    for (int count = 1; count <= edge_number; count++) begin
      @(posedge clk);
      edge_time = $realtime;
      if (setup < ALONE && count == lead) begin
        #(drive_ns);
        drive_reset(!released_core, 1);
      end
    end
    #(edge_time + OVERLAP_FRACTIONS[fraction] * period_ns - $realtime);
    drive_reset(asserted_core, 0);
    repeat (PULSE_CYCLES)
      @(posedge clk);
    #(drive_ns);
    drive_reset(asserted_core, 1);

    recover();
    case_open = 0;

    // Phase
    check(!seen_moved || should_set, $sformatf("%s: axi_clk phase moved", case_name));
    check(seen_moved || !(should_set && model_moved), $sformatf("%s: axi_clk phase not set", case_name));
    check(!model_moved || should_set, $sformatf("%s: phase expected to move with no reset before the second edge", case_name));
    if (setup == ALONE && should_set)
      check(model_moved, $sformatf("%s: case cannot show a set phase", case_name));
    moved     = seen_moved;
    unchanged = should_set && !model_moved;
  endtask

  task automatic run_reset_overlap();
    int    cases = 0;
    int    moves = 0;
    int    unchanged_sets = 0;
    int    group_cases;
    bit    moved;
    bit    unchanged;
    string moved_list;

    enable_from_phase = 1;
    phase_model       = 1;
    powered           = 1;
    judging_ports     = 1;
    register_reads    = 1;
    offer_always      = 1;

    // Power-up
    repeat (8)
      @(posedge clk);
    #(drive_ns);
    rst_n     = 1;
    axi_rst_n = 1;
    traffic(1);
    case_name = "power-up";
    recover();

    for (int order = 0; order < 2; order++)
      for (int setup = 0; setup < OVERLAP_SETUPS; setup++) begin
        group_cases = 0;
        moved_list  = "";
        for (int edge_number = 1; edge_number <= OVERLAP_EDGES; edge_number++)
          for (int fraction = 0; fraction < FRACTIONS; fraction++) begin
            // The other reset must be high before it is asserted
            if (setup < ALONE && setup - MOST_LEAD > edge_number)
              continue;
            overlap_case(order == 1, setup, edge_number, fraction, cases % 2, moved, unchanged);
            cases++;
            group_cases++;
            moves          += moved;
            unchanged_sets += unchanged;
            if (moved)
              moved_list = {moved_list, $sformatf(" %0d+%0.1f", edge_number, OVERLAP_FRACTIONS[fraction])};
          end
        $display("INFO %s: %s released, %s asserted, %s: %0d cases, phase moved on%s", test_name,
                 reset_name(order == 1), reset_name(setup == SAME ? order == 1 : order != 1),
                 setup_name(order == 1, setup), group_cases, moved_list == "" ? " none" : moved_list);
      end
    case_name = "";

    traffic(0);
    read_register(READ_ID, ADDR_ID);
    read_register(READ_CONFIG, ADDR_CONFIG);
    $display("RUN %s: %0d cases, %0d moved the phase, %0d set it without a change of phase",
             test_name, cases, moves, unchanged_sets);
    $display("RUN %s: %0d transfers, %0d dropped by AXI reset", test_name, transfers_done, dropped_by_axi_reset);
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
      test_name = "reset_lengths";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns     = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns      = period_ns - high_ns;
    drive_ns    = $floor(period_ns * 125.0 + 0.5) / 1000.0;
    clock_ready = 1;
    $display("RUN %s, clock period %0.3f ns", test_name, period_ns);

    // Watchdog at about one and a half times a passing run
    case (test_name)
      "reset_lengths": cycle_limit = 52_000;
      "reset_points":  cycle_limit = 55_000;
      "reset_release": cycle_limit = 1_400;
      "reset_overlap": cycle_limit = 12_500;
      default:         cycle_limit = 1_000;
    endcase

    // Asserted 1 ps after time zero, so that a four-state simulator sees the
    // asynchronous assertion
    #0.001;
    rst_n     = 0;
    axi_rst_n = 0;

    // Both resets from 1 ps, with no power-up or identification
    if (test_name == "reset_release" || test_name == "reset_overlap") begin
      if (test_name == "reset_release")
        run_reset_release();
      else
        run_reset_overlap();
      wait_axi_edges(10);
    end else begin
      power_up();
      identify();

      case (test_name)
        "reset_lengths": run_reset_lengths();
        "reset_points":  run_reset_points();
        default:         fail($sformatf("no run named %s", test_name));
      endcase

      wait_axi_edges(10);
      $display("RUN %s: %0d transfers, falls with a window read %0d, a register read %0d, a write %0d",
               test_name, transfers_done, falls_on_window, falls_on_register, falls_on_write);
      $display("RUN %s: %0d accepted after rst_n fell, %0d windows cut, %0d windows busy, %0d STARTs cut, %0d dropped by AXI reset",
               test_name, accepted_after_fall, windows_cut, windows_busy, starts_cut, dropped_by_axi_reset);
      $display("RUN %s: readies fell on axi_clk edge %0d to %0d after rst_n fell, rose by edge %0d after it rose",
               test_name, fall_edge_min, fall_edge_max, rise_max - 1);
      check(falls_on_window > 0 && falls_on_register > 0 && accepted_after_fall > 0,
            "core resets missed the transfers they were aimed at");
    end
    $display("RUN %s: %0d checks, %0d errors, %0d cycles", test_name, checks, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
