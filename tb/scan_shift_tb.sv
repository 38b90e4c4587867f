// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS      = 8;
  localparam int    COMPARED    = 256;
  localparam int    SHOWN       = 4;
  localparam time   PERIOD      = 10ns;

  // ==========================================================================
  // Chain lengths and polarity, from the netlist
  // ==========================================================================
  int lengths [CHAINS];
  bit inverts [CHAINS];
  int longest;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FAIL: +chains=%0d expected", CHAINS);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c]) || lengths[c] < 1)
        $fatal(1, "SCAN FAIL: no +length%0d", c);
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert))
        $fatal(1, "SCAN FAIL: no +invert%0d", c);
      inverts[c] = invert[0];
      if (lengths[c] > longest)
        longest = lengths[c];
    end
  end

  // ==========================================================================
  // Block in shift mode, every other input held low
  // ==========================================================================
  logic       clk = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  xei dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .axi_phase     (),
    .cap_valid     (1'b0),
    .cap_tx        (16'h0),
    .cap_rx        (64'h0),
    .seed_valid    (),
    .seed_ready    (1'b0),
    .seed_data     (),
    .seed_pair     (),
    .seed_resp     (),
    .seed_tap      (),
    .seed_last     (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'h0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit k goes in before rising edge k. Sampled before the same edge, the
  // output shows the bit that went in length edges earlier, inverted where
  // the chain inverts. Earlier samples show the flops' start state.
  bit   sent [CHAINS][$];
  int   errors [CHAINS];
  int   checked [CHAINS];

  initial begin : shift
    int cycles;
    int failed;
    #1;
    cycles = longest + COMPARED;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= lengths[c] && checked[c] < COMPARED) begin
          logic wanted;
          wanted = sent[c][k - lengths[c]] ^ inverts[c];
          checked[c]++;
          if (scan_out[c] !== wanted) begin
            errors[c]++;
            if (errors[c] <= SHOWN)
              $display("ERROR chain %0d shift %0d: scan_out %b, expected %b (bit %0d of the input)",
                       c, k, scan_out[c], wanted, k - lengths[c]);
          end
        end
        // A fixed start (0011 repeated) makes a short flush easy to read
        sent[c].push_back(k < 32 ? k[1] : $urandom_range(1));
        scan_in[c] = sent[c][k];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", c, lengths[c],
               inverts[c] ? "inverted" : "true", errors[c], checked[c]);
      if (errors[c] != 0 || checked[c] != COMPARED)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains, %0d bits each after the chain length", CHAINS, COMPARED);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(PERIOD * 20000);
    $fatal(1, "SCAN FAIL: watchdog expired");
  end

endmodule
