// ============================================================================
// xei_capture_writer.sv : capture registers, buffer writes, broadcast root
// ============================================================================

module xei_capture_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        busy,

  // Capture stream
  input  logic        cap_valid,
  input  logic [15:0] cap_tx,
  input  logic [63:0] cap_rx,

  // Capture control
  input  logic [1:0]  victim,
  input  logic        arm,
  input  logic        stop,
  output logic        capturing,
  output logic        capture_gap,
  output logic        first_beat,
  output logic        last_beat,
  output logic [15:0] live_codes,
  output logic        live_valid,

  // Stored pass reads
  input  logic         read,
  input  logic [7:0]   tx_read_address,
  input  logic [7:0]   rx_read_address,
  input  logic [127:0] tx_data,
  input  logic [127:0] rx_data,

  // Broadcast root
  input  logic        stall_next,
  input  logic        clear,
  input  logic        run,
  input  logic        live,
  input  logic        stored_valid,
  input  logic        stored_first,
  input  logic [2:0]  stored_select,
  output logic [15:0] sample,
  output logic        sample_valid,
  output logic        sample_first,

  // Transmit and receive buffer ports
  output logic         tx_access,
  output logic         rx_access,
  output logic         write_enable,
  output logic [7:0]   tx_address,
  output logic [7:0]   rx_address,
  output logic [127:0] tx_write_data,
  output logic [127:0] rx_write_data,
  output logic [7:0]   store,
  output logic [127:0] tx_store_data,
  output logic [127:0] rx_store_data
);

  logic        control_clk;
  logic        input_valid;
  logic        taken;
  logic [10:0] beat_count;
  logic        second_taken;
  logic [4:0]  input_clk;
  logic [79:0] input_data;
  logic [79:0] input_data_next;
  logic [15:0] victim_sample;
  logic [2:0]  second_clk;
  logic [15:0] second_sample;
  logic [15:0] second_codes;
  logic [10:0] second_index;
  logic        write;
  logic [7:0]  write_word;
  logic        stall_clk;
  logic        stall_copy;
  logic        root_enable;
  logic        root_data_clk;
  logic        root_flag_clk;
  logic [15:0] sample_next;
  logic        valid_next;
  logic        first_next;

  // Capture control and valid bits
  xei_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (busy | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign taken = input_valid & capturing;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      second_taken <= 1'b0;
      capturing    <= 1'b0;
      beat_count   <= 11'd0;
    end else begin
      input_valid  <= cap_valid;
      second_taken <= taken;
      if (stop) begin
        capturing <= 1'b0;
      end else if (arm) begin
        capturing  <= 1'b1;
        beat_count <= 11'd0;
      end else if (taken) begin
        capturing  <= beat_count != 11'd2047;
        beat_count <= beat_count + 11'd1;
      end
    end
  end

  assign capture_gap = capturing & !input_valid;
  assign first_beat  = taken & (beat_count == 11'd0);

  // Capture input register, never frozen
  assign input_data_next = {cap_rx, cap_tx};

  for (genvar g = 0; g < 5; g++) begin : g_input
    logic [15:0] input_part;

    xei_clock_gate u_gate (
      .clk       (clk),
      .enable    (arm | capturing),
      .scan_en   (scan_en),
      .gated_clk (input_clk[g])
    );

    always_ff @(posedge input_clk[g]) begin
      input_part <= input_data_next[16*g +: 16];
    end

    assign input_data[16*g +: 16] = input_part;
  end

  // Second capture register keeps the victim sample and all codes
  assign victim_sample = input_data[16 + 16*victim +: 16];

  for (genvar g = 0; g < 3; g++) begin : g_second
    xei_clock_gate u_gate (
      .clk       (clk),
      .enable    (taken),
      .scan_en   (scan_en),
      .gated_clk (second_clk[g])
    );
  end

  always_ff @(posedge second_clk[0]) begin
    second_codes <= input_data[15:0];
  end

  always_ff @(posedge second_clk[1]) begin
    second_sample <= victim_sample;
  end

  always_ff @(posedge second_clk[2]) begin
    second_index <= beat_count;
  end

  assign live_codes = second_codes;
  assign live_valid = second_taken;
  assign last_beat  = second_taken & (second_index == 11'd2047);

  // Beats 0 to 6 of a word wait in the buffers' output registers, which no
  // read uses during a live pass.
  for (genvar j = 0; j < 7; j++) begin : g_store
    assign store[j] = second_taken & (second_index[2:0] == j);
  end

  assign store[7] = 1'b0;

  assign tx_store_data = {8{second_codes}};
  assign rx_store_data = {8{second_sample}};

  // Buffer ports, written every eighth beat, read by stored passes
  assign write      = second_taken & (second_index[2:0] == 3'd7);
  assign write_word = second_index[10:3];

  assign tx_access    = write | read;
  assign rx_access    = write | read;
  assign write_enable = write;
  assign tx_address   = write ? write_word : tx_read_address;
  assign rx_address   = write ? write_word : rx_read_address;

  assign tx_write_data = {second_codes, tx_data[111:0]};
  assign rx_write_data = {second_sample, rx_data[111:0]};

  // Stall copy at the root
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

  // Broadcast root
  assign sample_next = live ? second_sample : rx_data[16*stored_select +: 16];
  assign valid_next  = live ? second_taken : stored_valid;
  assign first_next  = live ? second_taken & (second_index == 11'd0) : stored_first;
  assign root_enable = clear | (run & !stall_copy);

  xei_clock_gate u_root_data_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_data_clk)
  );

  xei_clock_gate u_root_flag_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_flag_clk)
  );

  always_ff @(posedge root_data_clk) begin
    sample <= sample_next;
  end

  always_ff @(posedge root_flag_clk) begin
    if (clear) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= valid_next;
      sample_first <= first_next;
    end
  end

endmodule
