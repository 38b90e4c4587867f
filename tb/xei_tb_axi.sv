// ============================================================================
// xei_tb_axi.sv : AXI4-Lite master and protocol checks
// ============================================================================

`timescale 1ns/1ps

module xei_tb_axi
  import xei_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        axi_phase,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [15:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [15:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  // No response within the wait limit
  localparam logic [1:0] NONE          = 2'b11;
  localparam int         ACCEPT_LIMIT  = 4;
  localparam int         WINDOW_LIMIT  = 8;
  localparam int         WAIT_TICKS    = 400;

  real         drive_ns = 0.1;
  string       run_name = "";
  int          errors = 0;
  int          checks = 0;
  longint      cycle = 0;
  longint      tick = 0;
  event        axi_tick;

  bit          bready_hold = 0;
  bit          rready_hold = 0;
  bit          strict_accept = 0;
  bit          judging = 0;

  // ==========================================================================
  // Sampling
  // ==========================================================================
  // Inputs of the block change only just after a clk edge, so the values seen
  // at the falling edge are the ones that the next rising edge takes.
  logic        s_phase;
  logic        s_rst_n;
  logic        s_axi_rst_n;
  logic        s_awvalid, s_awready, s_wvalid, s_wready;
  logic        s_bvalid, s_bready, s_arvalid, s_arready, s_rvalid, s_rready;
  logic [15:0] s_araddr, s_awaddr;
  logic [31:0] s_wdata;
  logic [3:0]  s_wstrb;
  logic [1:0]  s_bresp, s_rresp;
  logic [31:0] s_rdata;

  // Cycle in which s_axi_bvalid last rose
  longint      bvalid_rise_cycle = -1;

  always @(negedge clk) begin
    if (judging)
      judge_moves();
    if (s_axi_bvalid === 1'b1 && s_bvalid !== 1'b1)
      bvalid_rise_cycle = cycle;
    s_phase     = axi_phase;
    s_rst_n     = rst_n;
    s_axi_rst_n = axi_rst_n;
    s_awvalid   = s_axi_awvalid;
    s_awready   = s_axi_awready;
    s_wvalid    = s_axi_wvalid;
    s_wready    = s_axi_wready;
    s_bvalid    = s_axi_bvalid;
    s_bready    = s_axi_bready;
    s_bresp     = s_axi_bresp;
    s_arvalid   = s_axi_arvalid;
    s_arready   = s_axi_arready;
    s_araddr    = s_axi_araddr;
    s_awaddr    = s_axi_awaddr;
    s_wdata     = s_axi_wdata;
    s_wstrb     = s_axi_wstrb;
    s_rvalid    = s_axi_rvalid;
    s_rready    = s_axi_rready;
    s_rdata     = s_axi_rdata;
    s_rresp     = s_axi_rresp;
    if (judging)
      phase_checks();
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %s cycle %0d tick %0d: %s", run_name, cycle, tick, text);
  endfunction

  // ==========================================================================
  // axi_phase
  // ==========================================================================
  // axi_phase is high in every second cycle. One low phase may last two
  // cycles, only while the divider realigns after the core reset.
  int          phase_low_run = 0;
  int          since_core_release = 1000;
  logic        last_phase = 0;
  logic        last_rst_n = 0;
  bit          phase_judged = 0;

  // Judged from the end of the first core reset, before which the divider
  // has no known phase.
  function automatic void phase_checks();
    if (s_rst_n === 1'b1 && last_rst_n !== 1'b1)
      since_core_release = 0;
    else if (since_core_release < 1000)
      since_core_release++;
    if (!phase_judged) begin
      phase_judged = since_core_release == 8;
      phase_low_run = 0;
    end else if (s_phase === 1'b1) begin
      if (last_phase === 1'b1)
        fail("axi_phase high in two cycles in a row");
      phase_low_run = 0;
    end else begin
      phase_low_run++;
      if (phase_low_run > 2 || (phase_low_run == 2 && since_core_release > 8))
        fail($sformatf("axi_phase low for %0d cycles, %0d cycles after the core reset", phase_low_run,
                       since_core_release));
    end
    last_phase = s_phase;
    last_rst_n = s_rst_n;
  endfunction

  // ==========================================================================
  // AXI outputs between axi_clk edges
  // ==========================================================================
  // Every AXI output comes from a register, so it may move only on an
  // axi_clk edge, when a reset input moves, or on a clk edge while a reset
  // synchronizer releases. Each move is judged at the next falling edge of
  // clk, once the rising edge that may explain it has been seen.
  localparam int RELEASE_CYCLES = 8;

  realtime     clk_rise_time = -1.0;
  realtime     clk_period = 1.0;
  realtime     axi_edge_time = -1.0;
  realtime     reset_move_time = -1.0;
  longint      reset_rise_cycle = -1000;
  realtime     moved_time [$];
  string       moved_name [$];

  function automatic void output_moved(string name);
    if (judging) begin
      moved_time.push_back($realtime);
      moved_name.push_back(name);
    end
  endfunction

  always @(s_axi_awready) output_moved("s_axi_awready");
  always @(s_axi_wready)  output_moved("s_axi_wready");
  always @(s_axi_arready) output_moved("s_axi_arready");
  always @(s_axi_bvalid)  output_moved("s_axi_bvalid");
  always @(s_axi_bresp)   output_moved("s_axi_bresp");
  always @(s_axi_rvalid)  output_moved("s_axi_rvalid");
  always @(s_axi_rdata)   output_moved("s_axi_rdata");
  always @(s_axi_rresp)   output_moved("s_axi_rresp");

  function automatic void reset_moved(logic rising);
    reset_move_time = $realtime;
    if (rising)
      reset_rise_cycle = cycle;
  endfunction

  always @(rst_n)     reset_moved(rst_n);
  always @(axi_rst_n) reset_moved(axi_rst_n);

  function automatic void judge_moves();
    realtime at;
    string   name;
    while (moved_time.size() > 0) begin
      at   = moved_time.pop_front();
      name = moved_name.pop_front();
      if (at != axi_edge_time && at != reset_move_time &&
          !(at == clk_rise_time && cycle - reset_rise_cycle <= RELEASE_CYCLES))
        fail($sformatf("%s moved %0.3f ns after an axi_clk edge with no reset input moving", name,
                       at - axi_edge_time));
    end
  endfunction

  // ==========================================================================
  // Protocol checks at every axi_clk edge
  // ==========================================================================
  bit          aw_fire, w_fire, b_fire, ar_fire, r_fire;
  bit          write_fire;
  logic [1:0]  b_resp, r_resp;
  logic [31:0] r_data;

  // Write channel taken before its partner, and the write accepted last
  bit          address_held = 0;
  bit          data_held = 0;
  logic [15:0] held_awaddr;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  bit          write_open = 0;

  bit          write_pending = 0;
  longint      write_tick = 0;
  bit          read_pending = 0;
  longint      read_tick = 0;
  logic [15:0] read_address;
  bit          read_reset_hit = 0;
  bit          read_late_told = 0;
  longint      release_tick = 0;
  int          ready_ticks = 0;
  int          axi_reset_ticks = 0;

  bit          b_held = 0;
  bit          r_held = 0;
  logic [1:0]  held_bresp, held_rresp;
  logic [31:0] held_rdata;

  function automatic void edge_checks();
    aw_fire    = s_awvalid && s_awready;
    w_fire     = s_wvalid && s_wready;
    b_fire     = s_bvalid && s_bready;
    ar_fire    = s_arvalid && s_arready;
    r_fire     = s_rvalid && s_rready;
    write_fire = (aw_fire || address_held) && (w_fire || data_held);
    b_resp     = s_bresp;
    r_resp     = s_rresp;
    r_data     = s_rdata;
    checks++;

    // AXI reset drops every transfer in progress by its first axi_clk edge,
    // a write channel held without its partner included
    if (!s_axi_rst_n) begin
      if (aw_fire || w_fire || ar_fire)
        fail("transfer accepted during the AXI reset");
      if (axi_reset_ticks > 0 && (s_bvalid || s_rvalid))
        fail($sformatf("response valid after an axi_clk edge in the AXI reset (bvalid %0d rvalid %0d)",
                       s_bvalid, s_rvalid));
      axi_reset_ticks++;
      write_fire    = 0;
      write_open    = 0;
      address_held  = 0;
      data_held     = 0;
      write_pending = 0;
      read_pending  = 0;
      b_held        = 0;
      r_held        = 0;
      ready_ticks   = 0;
      return;
    end

    axi_reset_ticks = 0;

    // Core reset holds the ready outputs low
    if (!s_rst_n) begin
      if (s_awready || s_wready || s_arready)
        fail($sformatf("ready high during the core reset (awready %0d wready %0d arready %0d)",
                       s_awready, s_wready, s_arready));
      if (read_pending && !s_rvalid && read_address >= ADDR_WINDOW)
        read_reset_hit = 1;
      ready_ticks = 0;
    end else begin
      if (ready_ticks == 0)
        release_tick = tick;
      if (ready_ticks < 1000)
        ready_ticks++;
    end

    // Acceptance. The write channels are taken apart, and a write is
    // accepted on the edge that takes the second of them.
    if (aw_fire && address_held)
      fail("write address taken while an earlier one is held");
    if (w_fire && data_held)
      fail("write data taken while earlier data is held");
    if (address_held && s_awready)
      fail("s_axi_awready high while a write address is held");
    if (data_held && s_wready)
      fail("s_axi_wready high while write data is held");
    if (write_pending && (s_awready || s_wready))
      fail($sformatf("write ready high before the write response was taken (awready %0d wready %0d)",
                     s_awready, s_wready));
    if ((aw_fire || w_fire) && write_pending)
      fail("write channel taken before the previous write response was taken");
    if (ar_fire && read_pending && !r_fire)
      fail("read accepted while a read response is pending");

    // With no write in progress both write readies are high, so a channel
    // is taken on the first edge that offers it
    write_open = s_rst_n && ready_ticks >= ACCEPT_LIMIT && !write_pending;
    if (strict_accept && write_open) begin
      if (!address_held && !s_awready)
        fail($sformatf("s_axi_awready low with no write in progress (awvalid %0d)", s_awvalid));
      if (!data_held && !s_wready)
        fail($sformatf("s_axi_wready low with no write in progress (wvalid %0d)", s_wvalid));
    end
    if (strict_accept && s_rst_n && ready_ticks >= ACCEPT_LIMIT) begin
      if (s_arvalid && !read_pending && !ar_fire)
        fail("read offered with no response pending was not accepted");
    end

    // Write response
    if (s_bvalid && !write_pending)
      fail("write response without an accepted write");
    if (write_pending && !s_bvalid && tick == write_tick + 1)
      fail("write response not in the axi_clk cycle after acceptance");
    if (b_held && (!s_bvalid || s_bresp != held_bresp))
      fail("write response changed before it was taken");
    if (b_fire) begin
      if (b_resp != OKAY && b_resp != SLVERR)
        fail($sformatf("write response %0d is neither OKAY nor SLVERR", b_resp));
      write_pending = 0;
    end
    b_held     = s_bvalid && !s_bready;
    held_bresp = s_bresp;
    if (write_fire) begin
      write_pending = 1;
      write_tick    = tick;
      write_address = address_held ? held_awaddr : s_awaddr;
      write_data    = data_held ? held_wdata : s_wdata;
      write_strobe  = data_held ? held_wstrb : s_wstrb;
      address_held  = 0;
      data_held     = 0;
    end else begin
      if (aw_fire) begin
        address_held = 1;
        held_awaddr  = s_awaddr;
      end
      if (w_fire) begin
        data_held  = 1;
        held_wdata = s_wdata;
        held_wstrb = s_wstrb;
      end
    end

    // Read response
    if (s_rvalid && !read_pending)
      fail($sformatf("read response without an accepted read (rresp %0d rdata %08h)", s_rresp, s_rdata));
    if (read_pending && !s_rvalid && !read_late_told) begin
      if (read_reset_hit) begin
        if (s_rst_n && tick >= release_tick + longint'(WINDOW_LIMIT)) begin
          fail("window read pending at the core reset got no response within 8 axi_clk cycles of its end");
          read_late_told = 1;
        end
      end else if (read_address < ADDR_WINDOW && tick >= read_tick + 1) begin
        fail($sformatf("register read of %04h not answered in the cycle after acceptance", read_address));
        read_late_told = 1;
      end else if (tick >= read_tick + longint'(WINDOW_LIMIT)) begin
        fail($sformatf("window read of %04h not answered within 8 axi_clk cycles", read_address));
        read_late_told = 1;
      end
    end
    if (r_held && (!s_rvalid || s_rdata != held_rdata || s_rresp != held_rresp))
      fail("read response changed before it was taken");
    if (r_fire) begin
      if (r_resp != OKAY && r_resp != SLVERR)
        fail($sformatf("read response %0d is neither OKAY nor SLVERR", r_resp));
      if (r_resp == SLVERR && r_data != 0)
        fail($sformatf("SLVERR read of %04h returned data %08h", read_address, r_data));
      if (read_reset_hit && r_resp != SLVERR)
        fail($sformatf("window read pending at the core reset ended with response %0d", r_resp));
      read_pending   = 0;
      read_reset_hit = 0;
    end
    r_held     = s_rvalid && !s_rready;
    held_rdata = s_rdata;
    held_rresp = s_rresp;
    if (ar_fire) begin
      read_pending   = 1;
      read_tick      = tick;
      read_address   = s_araddr;
      read_reset_hit = 0;
      read_late_told = 0;
    end
  endfunction

  bit trace = $test$plusargs("axi_trace");

  always @(posedge clk) begin
    cycle++;
    clk_period    = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
    if (s_phase) begin
      tick++;
      axi_edge_time = $realtime;
      if (judging)
        edge_checks();
      if (trace && (aw_fire || w_fire || b_fire || ar_fire || r_fire))
        $display("axi cycle %0d tick %0d:%s%s%s%s%s%s", cycle, tick,
                 aw_fire && !write_fire ? $sformatf(" address %04h held", s_awaddr) : "",
                 w_fire && !write_fire ? $sformatf(" data %08h/%h held", s_wdata, s_wstrb) : "",
                 write_fire ? $sformatf(" write %04h=%08h/%h", write_address, write_data, write_strobe) : "",
                 b_fire ? $sformatf(" bresp %0d", b_resp) : "",
                 ar_fire ? $sformatf(" read %04h", s_araddr) : "",
                 r_fire ? $sformatf(" rdata %08h rresp %0d", r_data, r_resp) : "");
      ->axi_tick;
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================
  // The class below never writes the ports itself. The simulator does not
  // always wake the logic behind a port that a class method writes, so the
  // class sets these copies and a module process drives them.
  logic        drive_awvalid;
  logic [15:0] drive_awaddr;
  logic        drive_wvalid;
  logic [31:0] drive_wdata;
  logic [3:0]  drive_wstrb;
  logic        drive_arvalid;
  logic [15:0] drive_araddr;
  event        drive;

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_arvalid = 0;
    s_axi_araddr  = '0;
    drive_awvalid = 0;
    drive_awaddr  = '0;
    drive_wvalid  = 0;
    drive_wdata   = '0;
    drive_wstrb   = '0;
    drive_arvalid = 0;
    drive_araddr  = '0;
    s_axi_bready  = 1;
    s_axi_rready  = 1;
  end

  always @(axi_tick) begin
    #(drive_ns);
    s_axi_bready = !bready_hold;
    s_axi_rready = !rready_hold;
  end

  always @(drive) begin
    s_axi_awvalid = drive_awvalid;
    s_axi_awaddr  = drive_awaddr;
    s_axi_wvalid  = drive_wvalid;
    s_axi_wdata   = drive_wdata;
    s_axi_wstrb   = drive_wstrb;
    s_axi_arvalid = drive_arvalid;
    s_axi_araddr  = drive_araddr;
  end

  // Inputs moved between axi_clk edges and put back before the next one
  logic        wiggle_awvalid;
  logic [15:0] wiggle_awaddr;
  logic        wiggle_wvalid;
  logic [31:0] wiggle_wdata;
  logic [3:0]  wiggle_wstrb;
  logic        wiggle_bready;
  logic        wiggle_arvalid;
  logic [15:0] wiggle_araddr;
  logic        wiggle_rready;
  event        wiggle_drive;

  always @(wiggle_drive) begin
    s_axi_awvalid = wiggle_awvalid;
    s_axi_awaddr  = wiggle_awaddr;
    s_axi_wvalid  = wiggle_wvalid;
    s_axi_wdata   = wiggle_wdata;
    s_axi_wstrb   = wiggle_wstrb;
    s_axi_bready  = wiggle_bready;
    s_axi_arvalid = wiggle_arvalid;
    s_axi_araddr  = wiggle_araddr;
    s_axi_rready  = wiggle_rready;
  end

  // Edges of the last split write: its first channel taken, its second
  // channel first offered
  longint      split_taken_tick = -1;
  longint      split_offer_tick = -1;

  // Tasks of a class become procedures of their own in the simulator, so a
  // run that calls them many times still compiles quickly.
  class master;
    task wait_tick();
      @(axi_tick);
      #(drive_ns);
    endtask

    task wait_ticks(int count);
      repeat (count) wait_tick();
    endtask

    // Waits for the write response; NONE when it was dropped
    task write_response(output logic [1:0] resp);
      int waited = 0;
      resp = NONE;
      while (waited < WAIT_TICKS) begin
        @(axi_tick);
        waited++;
        if (b_fire) begin
          resp = b_resp;
          break;
        end
      end
    endtask

    // Each valid falls after the edge that takes its channel
    task write(input  logic [15:0] address,
                         input  logic [31:0] data,
                         input  logic [3:0]  strobe,
                         output logic [1:0]  resp,
                         output longint      accepted);
      int waited = 0;
      wait_tick();
      drive_awvalid = 1;
      drive_awaddr  = address;
      drive_wvalid  = 1;
      drive_wdata   = data;
      drive_wstrb   = strobe;
      ->drive;
      accepted = -1;
      do begin
        @(axi_tick);
        waited++;
        if (write_fire)
          accepted = tick;
        #(drive_ns);
        if (aw_fire || accepted >= 0 || waited >= WAIT_TICKS)
          drive_awvalid = 0;
        if (w_fire || accepted >= 0 || waited >= WAIT_TICKS)
          drive_wvalid = 0;
        ->drive;
      end while (accepted < 0 && waited < WAIT_TICKS);
      if (accepted < 0) begin
        fail($sformatf("write of %08h to %04h never accepted", data, address));
        resp = NONE;
        return;
      end
      write_response(resp);
    endtask

    // One channel first and the other lag axi_clk edges later, the address
    // first unless data_first is set. An idle slave takes the first channel
    // on the edge that offers it and accepts the write on the edge that
    // takes the second.
    task write_split(input  logic [15:0] address,
                     input  logic [31:0] data,
                     input  logic [3:0]  strobe,
                     input  int          lag,
                     input  bit          data_first,
                     output logic [1:0]  resp,
                     output longint      accepted);
      int    waited = 0;
      int    edge_index = -lag;
      string first = channel_name(data_first);

      split_taken_tick = -1;
      split_offer_tick = -1;
      accepted         = -1;
      wait_tick();
      if (data_first) begin
        drive_wvalid = 1;
        drive_wdata  = data;
        drive_wstrb  = strobe;
      end else begin
        drive_awvalid = 1;
        drive_awaddr  = address;
      end
      ->drive;

      do begin
        @(axi_tick);
        waited++;
        if (split_taken_tick < 0 && (data_first ? w_fire : aw_fire))
          split_taken_tick = tick;
        if (edge_index == -lag && write_open && split_taken_tick < 0)
          fail($sformatf("write %s to %04h offered first was not taken on the edge that offered it",
                         first, address));
        if (edge_index == 0)
          split_offer_tick = tick;
        if (write_fire) begin
          accepted = tick;
          if (edge_index < 0)
            fail($sformatf("split write to %04h accepted before its second channel was offered", address));
        end
        #(drive_ns);
        if (aw_fire || accepted >= 0)
          drive_awvalid = 0;
        if (w_fire || accepted >= 0)
          drive_wvalid = 0;
        if (edge_index == -1) begin
          if (data_first) begin
            drive_awvalid = 1;
            drive_awaddr  = address;
          end else begin
            drive_wvalid = 1;
            drive_wdata  = data;
            drive_wstrb  = strobe;
          end
        end
        ->drive;
        edge_index++;
      end while (accepted < 0 && waited < WAIT_TICKS);

      if (accepted < 0) begin
        drive_awvalid = 0;
        drive_wvalid  = 0;
        ->drive;
        fail($sformatf("split write to %04h never accepted", address));
        resp = NONE;
        return;
      end
      write_response(resp);
    endtask

    // One write channel alone, offered until the slave takes it
    task write_channel(input  bit          data_channel,
                       input  logic [15:0] address,
                       input  logic [31:0] data,
                       input  logic [3:0]  strobe,
                       output longint      taken);
      int waited = 0;
      wait_tick();
      if (data_channel) begin
        drive_wvalid = 1;
        drive_wdata  = data;
        drive_wstrb  = strobe;
      end else begin
        drive_awvalid = 1;
        drive_awaddr  = address;
      end
      ->drive;
      do begin
        @(axi_tick);
        waited++;
      end while (!(data_channel ? w_fire : aw_fire) && waited < WAIT_TICKS);
      taken = (data_channel ? w_fire : aw_fire) ? tick : -1;
      #(drive_ns);
      drive_awvalid = 0;
      drive_wvalid  = 0;
      ->drive;
      if (taken < 0)
        fail($sformatf("write %s channel to %04h never taken", channel_name(data_channel), address));
    endtask

    function logic [40:0] outputs();
      return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
              s_axi_rdata, s_axi_rresp};
    endfunction

    // Outputs just after each axi_clk edge against the outputs after every
    // input change before the next edge. The changes keep clear of the clk
    // edge in mid-cycle, and the inputs go back to the master's values at 70%
    // of the cycle, ahead of the falling clk edge that samples them.
    task wiggle(int cycles);
      realtime     axi_period;
      realtime     edge_at;
      logic [40:0] after_edge;
      logic [40:0] now;
      logic [31:0] state = 32'h2545_F491;
      logic [31:0] pick;
      real         change_at [6] = '{0.1, 0.2, 0.3, 0.4, 0.55, 0.65};
      repeat (cycles) begin
        @(axi_tick);
        edge_at    = $realtime;
        axi_period = 2.0 * clk_period;
        #(drive_ns / 2.0);
        after_edge = outputs();
        foreach (change_at[change]) begin
          #(edge_at + change_at[change] * axi_period - $realtime);
          pick           = next_random(state);
          wiggle_awvalid = pick[0];
          wiggle_wvalid  = pick[1];
          wiggle_bready  = pick[2];
          wiggle_arvalid = pick[3];
          wiggle_rready  = pick[4];
          wiggle_wstrb   = pick[8:5];
          wiggle_awaddr  = pick[31:16];
          wiggle_araddr  = {pick[15:9], pick[31:23]};
          wiggle_wdata   = next_random(state);
          ->wiggle_drive;
          #(0.001);
          now = outputs();
          checks++;
          if (now != after_edge)
            fail($sformatf("AXI outputs moved between axi_clk edges: %011h after the edge, %011h after an input change",
                           after_edge, now));
        end
        #(edge_at + 0.7 * axi_period - $realtime);
        wiggle_awvalid = drive_awvalid;
        wiggle_awaddr  = drive_awaddr;
        wiggle_wvalid  = drive_wvalid;
        wiggle_wdata   = drive_wdata;
        wiggle_wstrb   = drive_wstrb;
        wiggle_bready  = !bready_hold;
        wiggle_arvalid = drive_arvalid;
        wiggle_araddr  = drive_araddr;
        wiggle_rready  = !rready_hold;
        ->wiggle_drive;
        #(0.001);
        now = outputs();
        checks++;
        if (now != after_edge)
          fail($sformatf("AXI outputs moved between axi_clk edges: %011h after the edge, %011h with the inputs put back",
                         after_edge, now));
      end
    endtask

    task read(input  logic [15:0] address,
                        output logic [31:0] data,
                        output logic [1:0]  resp,
                        output longint      accepted);
      int waited = 0;
      wait_tick();
      drive_arvalid = 1;
      drive_araddr  = address;
      ->drive;
      do begin
        @(axi_tick);
        waited++;
      end while (!ar_fire && waited < WAIT_TICKS);
      accepted = ar_fire ? tick : -1;
      #(drive_ns);
      drive_arvalid = 0;
      ->drive;
      data = '0;
      resp = NONE;
      if (accepted < 0) begin
        fail($sformatf("read of %04h never accepted", address));
        return;
      end
      waited = 0;
      while (waited < WAIT_TICKS) begin
        @(axi_tick);
        waited++;
        if (r_fire) begin
          data = r_data;
          resp = r_resp;
          break;
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Checked accesses
    // ------------------------------------------------------------------------
    task write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                logic [1:0] expected);
      logic [1:0] resp;
      longint     accepted;
      write(address, data, strobe, resp, accepted);
      checks++;
      if (resp != expected)
        fail($sformatf("write of %08h (strobe %h) to %04h: response %0d, expected %0d",
                       data, strobe, address, resp, expected));
    endtask

    task read_expect(logic [15:0] address, logic [31:0] expected_data,
                               logic [1:0] expected_resp);
      logic [31:0] data;
      logic [1:0]  resp;
      longint      accepted;
      read(address, data, resp, accepted);
      checks++;
      if (resp != expected_resp || data != expected_data)
        fail($sformatf("read of %04h: %08h response %0d, expected %08h response %0d",
                       address, data, resp, expected_data, expected_resp));
    endtask

    task read_okay(input logic [15:0] address, output logic [31:0] data);
      logic [1:0] resp;
      longint     accepted;
      read(address, data, resp, accepted);
      checks++;
      if (resp != OKAY)
        fail($sformatf("read of %04h: response %0d, expected OKAY", address, resp));
    endtask
  endclass

  master bus = new;

  task automatic wait_tick();
    bus.wait_tick();
  endtask

  task automatic wait_ticks(int count);
    bus.wait_ticks(count);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] resp, output longint accepted);
    bus.write(address, data, strobe, resp, accepted);
  endtask

  task automatic write_split(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int lag, input bit data_first, output logic [1:0] resp,
                             output longint accepted);
    bus.write_split(address, data, strobe, lag, data_first, resp, accepted);
  endtask

  task automatic write_channel(input bit data_channel, input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output longint taken);
    bus.write_channel(data_channel, address, data, strobe, taken);
  endtask

  task automatic wiggle(int cycles);
    bus.wiggle(cycles);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp,
                      output longint accepted);
    bus.read(address, data, resp, accepted);
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected);
    bus.write_expect(address, data, strobe, expected);
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected_data,
                             logic [1:0] expected_resp);
    bus.read_expect(address, expected_data, expected_resp);
  endtask

  task automatic read_okay(input logic [15:0] address, output logic [31:0] data);
    bus.read_okay(address, data);
  endtask

endmodule
