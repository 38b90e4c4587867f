// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS   = 0.941;
  localparam real HIGH_NS     = 0.471;
  localparam int  CYCLES      = 400;
  localparam int  LIMIT       = 2000;
  localparam int  ERROR_LIMIT = 10;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        axi_rst_n = 0;
  logic        axi_phase;
  logic        cap_valid = 0;
  logic [15:0] cap_tx = '0;
  logic [63:0] cap_rx = '0;
  logic        seed_valid, seed_last;
  logic        seed_ready = 1;
  logic [63:0] seed_data;
  logic [1:0]  seed_pair, seed_resp;
  logic [7:0]  seed_tap;
  logic        s_axi_awvalid = 0, s_axi_wvalid = 0, s_axi_bready = 1;
  logic        s_axi_arvalid = 0, s_axi_rready = 1;
  logic        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [15:0] s_axi_awaddr = '0, s_axi_araddr = '0;
  logic [31:0] s_axi_wdata = '0, s_axi_rdata;
  logic [3:0]  s_axi_wstrb = '0;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic [7:0]  scan_out;

  int          reset_cycles = 8;
  int          unknown;
  bit          checking;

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

  always begin
    #(PERIOD_NS - HIGH_NS) clk = 1;
    #(HIGH_NS) clk = 0;
  end

  // ==========================================================================
  // Known control outputs
  // ==========================================================================
  int cycle;

  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown({seed_valid, seed_last, axi_phase, s_axi_awready, s_axi_wready,
                                s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                                s_axi_rresp})) begin
      unknown++;
      $display("ERROR cycle %0d: unknown control output: seed_valid %b seed_last %b axi_phase %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
               cycle, seed_valid, seed_last, axi_phase, s_axi_awready, s_axi_wready,
               s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
      if (unknown >= ERROR_LIMIT)
        verdict("stopped at the error limit");
    end
    if (cycle >= LIMIT)
      verdict("watchdog expired");
  end

  function automatic void verdict(string why);
    if (unknown == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d cycles after a reset of %0d cycles",
               CYCLES, reset_cycles);
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output after a reset of %0d cycles%s",
               unknown, reset_cycles, why == "" ? "" : {", ", why});
      $error("unknown control outputs after reset");
    end
    $finish;
  endfunction

  // ==========================================================================
  // AXI accesses on axi_clk edges
  // ==========================================================================
  // Returns after the next axi_clk edge with the ready seen before it
  // An unknown axi_phase counts as an edge, so the wait stays bounded.
  task automatic axi_edge(output bit ready_seen, input bit write_channel);
    do
      @(negedge clk);
    while (axi_phase === 1'b0);
    ready_seen = write_channel ? s_axi_awready === 1'b1 : s_axi_arready === 1'b1;
    @(posedge clk);
    #0.1;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    bit taken;
    axi_edge(taken, 1);
    s_axi_awvalid = 1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    for (int wait_edges = 0; wait_edges < 16; wait_edges++) begin
      axi_edge(taken, 1);
      if (taken)
        break;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    repeat (4) axi_edge(taken, 1);
  endtask

  task automatic read(logic [15:0] address);
    bit taken;
    axi_edge(taken, 0);
    s_axi_arvalid = 1;
    s_axi_araddr  = address;
    for (int wait_edges = 0; wait_edges < 16; wait_edges++) begin
      axi_edge(taken, 0);
      if (taken)
        break;
    end
    s_axi_arvalid = 0;
    repeat (12) axi_edge(taken, 0);
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge clk);
      #0.1;
    end
    rst_n     = 1;
    axi_rst_n = 1;

    // Judged from the first clk edge at which the synchronizer output is high
    repeat (3) @(posedge clk);
    checking = 1;

    repeat (20) @(posedge clk);
    read(16'h0000);
    read(16'h0010);
    read(16'h2000);
    write(16'h0008, 32'h0000_0A00);
    read(16'h0003);
    write(16'h000C, 32'h0000_0004);
    repeat (CYCLES) @(posedge clk);
    verdict("");
  end

endmodule
