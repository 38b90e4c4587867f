// ============================================================================
// xei_lane.sv : correlator lane, product and accumulator
// ============================================================================

module xei_lane (
  input  logic               product_clk_low,
  input  logic               product_clk_high,
  input  logic               sum_clk_low,
  input  logic               sum_clk_high,
  input  logic        [3:0]  code,
  input  logic               code_valid,
  input  logic signed [15:0] sample,
  input  logic               first,
  input  logic               drain,
  input  logic        [31:0] drain_in,
  output logic        [31:0] sum
);

  logic signed [19:0] terms [4];
  logic        [19:0] product_full;
  logic        [3:0]  correction;
  logic        [19:0] product_next;
  logic        [15:0] product_low;
  logic        [3:0]  product_high;
  logic signed [19:0] product;
  logic signed [31:0] product_wide;
  logic        [31:0] sum_base;
  logic        [31:0] sum_next;
  logic        [15:0] sum_low;
  logic        [15:0] sum_high;

  // Product register. Level 2k-15 is the sum of (2k_i - 1) 2^i, so each
  // term is the sample or its negative, and ~s = -s - 1 leaves 15-k to add.
  for (genvar i = 0; i < 4; i++) begin : g_term
    logic signed [15:0] signed_term;

    assign signed_term = sample ^ {16{!code[i]}};
    assign terms[i]    = 20'(signed_term) <<< i;
  end

  assign correction   = ~code;
  assign product_full = terms[0] + terms[1] + terms[2] + terms[3] + 20'(correction);
  assign product_next = code_valid ? product_full : 20'd0;

  always_ff @(posedge product_clk_low) begin
    product_low <= product_next[15:0];
  end

  always_ff @(posedge product_clk_high) begin
    product_high <= product_next[19:16];
  end

  assign product = {product_high, product_low};

  // Accumulate or drain
  assign product_wide = 32'(product);
  assign sum_base     = first ? 32'd0 : sum;
  assign sum_next     = drain ? drain_in : sum_base + product_wide;

  always_ff @(posedge sum_clk_low) begin
    sum_low <= sum_next[15:0];
  end

  always_ff @(posedge sum_clk_high) begin
    sum_high <= sum_next[31:16];
  end

  assign sum = {sum_high, sum_low};

endmodule
