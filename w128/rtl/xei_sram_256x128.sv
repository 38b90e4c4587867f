// ============================================================================
// xei_sram_256x128.sv : 256 x 128 SRAM with gated clock and output register
// ============================================================================

module xei_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  input  logic [7:0]   store,
  input  logic [127:0] store_data,
  output logic [127:0] read_data
);

  logic         macro_clk;
  logic [127:0] macro_data;
  logic         read_pending;
  logic [7:0]   output_clk;

  // Macro clocked only on an access
  xei_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Output register, loaded in the cycle after a read. Between reads its
  // parts hold what the store inputs give, the words that wait for a write.
  always_ff @(posedge clk) begin
    read_pending <= access & !write_enable;
  end

  for (genvar g = 0; g < 8; g++) begin : g_output
    logic [15:0] output_part;

    xei_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_pending | store[g]),
      .scan_en   (scan_en),
      .gated_clk (output_clk[g])
    );

    always_ff @(posedge output_clk[g]) begin
      output_part <= (store[g] && !read_pending) ? store_data[16*g +: 16] : macro_data[16*g +: 16];
    end

    assign read_data[16*g +: 16] = output_part;
  end

endmodule
