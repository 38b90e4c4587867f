// ============================================================================
// xei_normalizer.sv : shift, round half away from zero, saturate
// ============================================================================

module xei_normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stop,
  input  logic [3:0]   shift,

  // Drained sums, lowest tap in bits 31:0
  input  logic [127:0] sums,
  input  logic         word_valid,
  input  logic [7:0]   word_address,
  input  logic [1:0]   word_pair,
  input  logic         word_last,

  // Normalized word
  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [7:0]   out_address,
  output logic [1:0]   out_pair,
  output logic         out_last,
  output logic         idle
);

  logic        shift_valid;
  logic [7:0]  shift_address;
  logic [1:0]  shift_pair;
  logic        shift_last;
  logic [15:0] quotient [4];
  logic        increment [4];
  logic        above [4];
  logic        below [4];

  // Bits 30:15+shift of a sum must all equal its sign, or the shifted sum
  // leaves 16 bits. The test runs beside the shifter, not behind it.
  logic [15:0] range_mask;

  for (genvar b = 0; b < 15; b++) begin : g_range
    assign range_mask[b] = 4'(b) >= shift;
  end

  assign range_mask[15] = 1'b1;

  // Stage 1: arithmetic shift, rounding decision and range
  for (genvar j = 0; j < 4; j++) begin : g_shift
    logic signed [31:0] sum;
    logic        [15:0] shifted;
    logic        [31:0] half_mask;
    logic               half_bit;
    logic               rest_nonzero;

    assign sum          = sums[32*j +: 32];
    assign shifted      = 16'(sum >>> shift);
    assign half_mask    = (32'd1 << shift) >> 1;
    assign half_bit     = |(sum & half_mask);
    assign rest_nonzero = |(sum & (half_mask - 32'd1));

    always_ff @(posedge clk) begin
      if (word_valid) begin
        quotient[j]  <= shifted;
        increment[j] <= half_bit & (!sum[31] | rest_nonzero);
        above[j]     <= !sum[31] & |(sum[30:15] & range_mask);
        below[j]     <= sum[31] & |(~sum[30:15] & range_mask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      shift_address <= word_address;
      shift_pair    <= word_pair;
      shift_last    <= word_last;
    end
  end

  // Stage 2: increment and saturation
  always_ff @(posedge clk) begin
    if (shift_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (above[j]) begin
          out_data[16*j +: 16] <= 16'h7FFF;
        end else if (below[j]) begin
          out_data[16*j +: 16] <= 16'h8000;
        end else if (increment[j] && quotient[j] == 16'h7FFF) begin
          out_data[16*j +: 16] <= 16'h7FFF;
        end else begin
          out_data[16*j +: 16] <= quotient[j] + 16'(increment[j]);
        end
      end
      out_address <= shift_address;
      out_pair    <= shift_pair;
      out_last    <= shift_last;
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      shift_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      shift_valid <= word_valid;
      out_valid   <= shift_valid;
    end
  end

  assign idle = !shift_valid & !out_valid;

endmodule
