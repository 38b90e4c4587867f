// ============================================================================
// xei_lane_cluster.sv : eight lanes with sample copy and stall copy
// ============================================================================

module xei_lane_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         busy,
  input  logic         stall_next,
  input  logic         clear,
  input  logic         run,
  input  logic         drain,
  input  logic         active,
  input  logic [15:0]  sample,
  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic [31:0]  codes,
  input  logic [7:0]   code_valids,
  input  logic [127:0] drain_in,
  output logic [127:0] drain_out,
  output logic         shift_enable
);

  logic        stall_clk;
  logic        stall_copy;
  logic        active_copy;
  logic        sum_enable;
  logic        copy_clk;
  logic        flag_clk;
  logic [15:0] sample_copy;
  logic        copy_valid;
  logic        copy_first;
  logic        product_valid;
  logic        product_first;
  logic [7:0]  product_clk_low;
  logic [1:0]  product_clk_high;
  logic [7:0]  sum_clk_low;
  logic [7:0]  sum_clk_high;
  logic [31:0] sums [8];

  // Stall copy
  xei_clock_gate u_stall_gate (
    .clk       (clk),
    .enable    (busy | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (!rst_n) begin
      stall_copy <= 1'b0;
    end else begin
      stall_copy <= stall_next;
    end
  end

  // Gate enables. A cluster whose taps all lie beyond 255 takes no clock
  // while its pass streams, so its sample copy, products and delay stages
  // hold still. Its product_valid stays clear from the clear cycle on, so
  // its sums take only the drain steps.
  assign shift_enable = clear | (run & !stall_copy & active_copy);
  assign sum_enable   = !stall_copy & ((run & product_valid) | drain);

  // Sample copy
  xei_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (shift_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    sample_copy <= sample;
  end

  // Step flags
  xei_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (shift_enable),
    .scan_en   (scan_en),
    .gated_clk (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (clear) begin
      active_copy   <= active;
      copy_valid    <= 1'b0;
      copy_first    <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      copy_valid    <= sample_valid;
      copy_first    <= sample_first;
      product_valid <= copy_valid;
      product_first <= copy_first;
    end
  end

  // Product gates, high bits shared by four lanes
  for (genvar g = 0; g < 2; g++) begin : g_product_high
    xei_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift_enable),
      .scan_en   (scan_en),
      .gated_clk (product_clk_high[g])
    );
  end

  // Lanes with their product and sum gates
  for (genvar j = 0; j < 8; j++) begin : g_lane
    logic [31:0] lane_drain_in;

    xei_clock_gate u_product_gate (
      .clk       (clk),
      .enable    (shift_enable),
      .scan_en   (scan_en),
      .gated_clk (product_clk_low[j])
    );

    xei_clock_gate u_sum_low_gate (
      .clk       (clk),
      .enable    (sum_enable),
      .scan_en   (scan_en),
      .gated_clk (sum_clk_low[j])
    );

    xei_clock_gate u_sum_high_gate (
      .clk       (clk),
      .enable    (sum_enable),
      .scan_en   (scan_en),
      .gated_clk (sum_clk_high[j])
    );

    if (j < 4) begin : g_west
      assign lane_drain_in = drain_in[32*j +: 32];
    end else begin : g_east
      assign lane_drain_in = sums[j-4];
    end

    xei_lane u_lane (
      .product_clk_low  (product_clk_low[j]),
      .product_clk_high (product_clk_high[j/4]),
      .sum_clk_low      (sum_clk_low[j]),
      .sum_clk_high     (sum_clk_high[j]),
      .code             (codes[4*j +: 4]),
      .code_valid       (code_valids[j]),
      .sample           (sample_copy),
      .first            (product_first),
      .drain            (drain),
      .drain_in         (lane_drain_in),
      .sum              (sums[j])
    );
  end

  // East lanes leave first
  for (genvar j = 0; j < 4; j++) begin : g_drain_out
    assign drain_out[32*j +: 32] = sums[j+4];
  end

endmodule
