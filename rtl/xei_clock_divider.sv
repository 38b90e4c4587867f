// ============================================================================
// xei_clock_divider.sv : axi_clk divider and phase outputs
// ============================================================================

module xei_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic axi_clk,
  output logic phase,
  output logic axi_phase
);

  logic divided;
  logic started;
  logic aligned;
  logic realign;

  // The divider has no reset and keeps running through a core reset.
  // Its phase is set once in the second cycle after the reset ends,
  // which can stretch one low phase of axi_clk to two clk cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      aligned <= 1'b0;
    end else begin
      started <= 1'b1;
      aligned <= started;
    end
  end

  assign realign = started & !aligned;

  // Divide by two
  always_ff @(posedge clk) begin
    if (realign) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  // Core cycle that ends on a rising edge of axi_clk
  assign phase = !divided & !realign;

  always_ff @(posedge clk) begin
    if (rst_n && !started) begin
      axi_phase <= 1'b0;
    end else if (realign) begin
      axi_phase <= 1'b1;
    end else begin
      axi_phase <= divided;
    end
  end

  // The divided clock is clk gated in the phase cycle, not the register
  // itself. Its edges then come from clk as the core's do, so registers on
  // both clocks take values from before a shared edge in simulation too.
  // In scan mode the gate's test enable passes every edge of clk, through
  // the same cell as in functional mode, so the AXI registers see the same
  // clock arrival in shift, capture and functional mode.
  xei_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (phase),
    .scan_en   (scan_mode),
    .gated_clk (axi_clk)
  );

endmodule
