// ============================================================================
// xei_delay_line.sv : transmit symbol head and delay stages
// ============================================================================

module xei_delay_line #(
  parameter int LANES = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 busy,
  input  logic                 stall_next,
  input  logic                 clear,
  input  logic                 run,
  input  logic                 live,
  input  logic [1:0]           pair,
  input  logic [15:0]          live_codes,
  input  logic                 live_valid,
  input  logic [127:0]         stored_word,
  input  logic                 stored_valid,
  input  logic [2:0]           stored_select,
  input  logic [LANES/8-1:0]   shift_enable,
  output logic [4*LANES-1:0]   codes,
  output logic [LANES-1:0]     code_valids
);

  localparam int CLUSTERS = LANES / 8;

  logic        stall_clk;
  logic        stall_copy;
  logic        head_clk;
  logic [15:0] stored_symbol;
  logic [3:0]  head_code_next;
  logic        head_valid_next;
  logic [3:0]  head_code;
  logic        head_valid;

  // Stall copy beside the head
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

  // Code select for pair d
  assign stored_symbol   = stored_word[16*stored_select +: 16];
  assign head_code_next  = live ? live_codes[4*pair +: 4] : stored_symbol[4*pair +: 4];
  assign head_valid_next = live ? live_valid : stored_valid;

  // Head register
  xei_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (clear | (run & !stall_copy)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_code <= head_code_next;
  end

  always_ff @(posedge head_clk) begin
    if (clear) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  // Stages, gated by the enable of the cluster they feed
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_group
    logic [31:0] code_in;
    logic [7:0]  valid_in;
    logic [31:0] code_stage;
    logic [7:0]  valid_stage;
    logic [1:0]  code_clk;
    logic        valid_clk;

    if (c == 0) begin : g_from_head
      assign code_in  = {codes[27:0], head_code};
      assign valid_in = {code_valids[6:0], head_valid};
    end else begin : g_from_west
      assign code_in  = codes[32*c-4 +: 32];
      assign valid_in = code_valids[8*c-1 +: 8];
    end

    for (genvar g = 0; g < 2; g++) begin : g_code
      logic [15:0] code_half;

      xei_clock_gate u_gate (
        .clk       (clk),
        .enable    (shift_enable[c]),
        .scan_en   (scan_en),
        .gated_clk (code_clk[g])
      );

      always_ff @(posedge code_clk[g]) begin
        code_half <= code_in[16*g +: 16];
      end

      assign code_stage[16*g +: 16] = code_half;
    end

    xei_clock_gate u_valid_gate (
      .clk       (clk),
      .enable    (shift_enable[c]),
      .scan_en   (scan_en),
      .gated_clk (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (clear) begin
        valid_stage <= 8'd0;
      end else begin
        valid_stage <= valid_in;
      end
    end

    assign codes[32*c +: 32]     = code_stage;
    assign code_valids[8*c +: 8] = valid_stage;
  end

endmodule
