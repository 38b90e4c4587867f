// ============================================================================
// xei.sv : Veszprem-XEI echo and crosstalk channel identifier
// ============================================================================

module xei #(
  parameter int LANES = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  output logic        axi_phase,

  // Capture stream
  input  logic        cap_valid,
  input  logic [15:0] cap_tx,
  input  logic [63:0] cap_rx,

  // Seed link
  output logic        seed_valid,
  input  logic        seed_ready,
  output logic [63:0] seed_data,
  output logic [1:0]  seed_pair,
  output logic [1:0]  seed_resp,
  output logic [7:0]  seed_tap,
  output logic        seed_last,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Scan, stitched after placement
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CLUSTERS = LANES / 8;

  // Clocks and resets
  logic                  core_rst_n;
  logic                  core_rst_n_clk;
  logic                  axi_rst_n_clk;
  logic                  axi_clk;
  logic                  axi_domain_rst_n;
  logic                  core_rst_n_axi;
  logic                  phase;

  // Register file to core
  logic                  start;
  logic                  replay;
  logic                  abort;
  logic [1:0]            command_victim;
  logic                  command_all;
  logic [3:0]            command_shift;
  logic                  window_request;
  logic [1:0]            window_victim;
  logic [7:0]            window_word;
  logic                  window_half;
  logic                  window_done;
  logic [31:0]           window_data;

  // Sequencer
  logic                  busy;
  logic                  stall_next;
  logic                  clear;
  logic                  run;
  logic                  drain;
  logic                  live;
  logic [CLUSTERS-1:0]   active;
  logic [1:0]            victim;
  logic [1:0]            pair;
  logic [3:0]            shift;
  logic                  arm;
  logic                  stop;
  logic                  replay_start;
  logic                  read;
  logic [7:0]            tx_read_address;
  logic [7:0]            rx_read_address;
  logic                  stored_valid;
  logic                  stored_first;
  logic [2:0]            stored_select;
  logic                  word_valid;
  logic [7:0]            word_address;
  logic                  word_last;
  logic                  replaying;
  logic                  done;
  logic                  aborted;
  logic                  saturated;
  logic [3:0]            pass;
  logic [15:0]           last_pass_cycles;
  logic [15:0]           longest_pass_cycles;
  logic [31:0]           stall_cycles;
  logic [31:0]           pass_count;

  // Capture writer
  logic                  capturing;
  logic                  capture_gap;
  logic                  first_beat;
  logic                  last_beat;
  logic [15:0]           live_codes;
  logic                  live_valid;
  logic [15:0]           sample;
  logic                  sample_valid;
  logic                  sample_first;

  // Transmit and receive buffers
  logic                  tx_access;
  logic                  rx_access;
  logic                  buffer_write_enable;
  logic [7:0]            tx_address;
  logic [7:0]            rx_address;
  logic [127:0]          tx_write_data;
  logic [127:0]          rx_write_data;
  logic [127:0]          tx_data;
  logic [127:0]          rx_data;
  logic [7:0]            buffer_store;
  logic [127:0]          tx_store_data;
  logic [127:0]          rx_store_data;

  // Lane array
  logic [4*LANES-1:0]    codes;
  logic [LANES-1:0]      code_valids;
  logic [CLUSTERS-1:0]   shift_enable;
  logic [127:0]          drain_chain [CLUSTERS+1];

  // Output side
  logic                  normalized_valid;
  logic [63:0]           normalized_data;
  logic [7:0]            normalized_address;
  logic [1:0]            normalized_pair;
  logic                  normalized_last;
  logic                  normalizer_idle;
  logic                  normalizer_clipped;
  logic                  queue_high;
  logic                  streamer_idle;
  logic [1:0]            coef_access;
  logic [1:0]            coef_write_enable;
  logic [7:0]            coef_address;
  logic [127:0]          coef_write_data;
  logic [15:0]           coef_store;
  logic [127:0]          coef_store_data;
  logic [255:0]          coef_read_data;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Resets
  xei_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n_clk)
  );

  xei_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .rst_n_sync (axi_domain_rst_n)
  );

  xei_reset_sync u_axi_reset_clk_sync (
    .clk        (clk),
    .rst_n      (axi_rst_n),
    .rst_n_sync (axi_rst_n_clk)
  );

  // The core reset reaches the AXI side at an axi_clk edge, so that the
  // readies and every other AXI output change only on that clock. The core
  // leaves its reset only after the AXI side has, so a command taken on the
  // edges before the readies fall finds the core in reset.
  xei_synchronizer u_core_reset_axi_sync (
    .clk       (axi_clk),
    .data      (core_rst_n_clk),
    .data_sync (core_rst_n_axi)
  );

  xei_reset_sync_held u_core_reset_held_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold_n     (core_rst_n_axi),
    .rst_n_sync (core_rst_n)
  );

  // AXI clock
  xei_clock_divider u_clock_divider (
    .clk        (clk),
    .core_rst_n (core_rst_n_clk),
    .axi_rst_n  (axi_rst_n_clk),
    .scan_mode  (scan_mode),
    .axi_clk    (axi_clk),
    .phase      (phase),
    .axi_phase  (axi_phase)
  );

  // Register file
  xei_axi_regs #(
    .LANES (LANES)
  ) u_axi_regs (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_domain_rst_n),
    .core_rst_n          (core_rst_n_axi),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .start               (start),
    .replay              (replay),
    .abort               (abort),
    .command_victim      (command_victim),
    .command_all         (command_all),
    .command_shift       (command_shift),
    .window_request      (window_request),
    .window_victim       (window_victim),
    .window_word         (window_word),
    .window_half         (window_half),
    .window_done         (window_done),
    .window_data         (window_data),
    .core_busy           (busy),
    .capturing           (capturing),
    .replaying           (replaying),
    .done                (done),
    .aborted             (aborted),
    .saturated           (saturated),
    .victim              (victim),
    .pass                (pass),
    .last_pass_cycles    (last_pass_cycles),
    .longest_pass_cycles (longest_pass_cycles),
    .stall_cycles        (stall_cycles),
    .pass_count          (pass_count)
  );

  // Pass sequencer
  xei_pass_sequencer #(
    .LANES (LANES)
  ) u_pass_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .phase               (phase),
    .start               (start),
    .replay              (replay),
    .abort               (abort),
    .command_victim      (command_victim),
    .command_all         (command_all),
    .command_shift       (command_shift),
    .capture_gap         (capture_gap),
    .first_beat          (first_beat),
    .last_beat           (last_beat),
    .arm                 (arm),
    .queue_high          (queue_high),
    .normalizer_idle     (normalizer_idle),
    .streamer_idle       (streamer_idle),
    .clipped             (normalizer_clipped),
    .replay_start        (replay_start),
    .stop                (stop),
    .busy                (busy),
    .stall_next          (stall_next),
    .clear               (clear),
    .run                 (run),
    .drain               (drain),
    .live                (live),
    .active              (active),
    .victim              (victim),
    .pair                (pair),
    .shift               (shift),
    .read                (read),
    .tx_read_address     (tx_read_address),
    .rx_read_address     (rx_read_address),
    .stored_valid        (stored_valid),
    .stored_first        (stored_first),
    .stored_select       (stored_select),
    .word_valid          (word_valid),
    .word_address        (word_address),
    .word_last           (word_last),
    .replaying           (replaying),
    .done                (done),
    .aborted             (aborted),
    .saturated           (saturated),
    .pass                (pass),
    .last_pass_cycles    (last_pass_cycles),
    .longest_pass_cycles (longest_pass_cycles),
    .stall_cycles        (stall_cycles),
    .pass_count          (pass_count)
  );

  // Capture writer and broadcast root
  xei_capture_writer u_capture_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .busy            (busy),
    .cap_valid       (cap_valid),
    .cap_tx          (cap_tx),
    .cap_rx          (cap_rx),
    .victim          (victim),
    .arm             (arm),
    .stop            (stop),
    .capturing       (capturing),
    .capture_gap     (capture_gap),
    .first_beat      (first_beat),
    .last_beat       (last_beat),
    .live_codes      (live_codes),
    .live_valid      (live_valid),
    .read            (read),
    .tx_read_address (tx_read_address),
    .rx_read_address (rx_read_address),
    .tx_data         (tx_data),
    .rx_data         (rx_data),
    .stall_next      (stall_next),
    .clear           (clear),
    .run             (run),
    .live            (live),
    .stored_valid    (stored_valid),
    .stored_first    (stored_first),
    .stored_select   (stored_select),
    .sample          (sample),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .tx_access       (tx_access),
    .rx_access       (rx_access),
    .write_enable    (buffer_write_enable),
    .tx_address      (tx_address),
    .rx_address      (rx_address),
    .tx_write_data   (tx_write_data),
    .rx_write_data   (rx_write_data),
    .store           (buffer_store),
    .tx_store_data   (tx_store_data),
    .rx_store_data   (rx_store_data)
  );

  // Transmit and receive buffers, eight symbol times a word
  xei_sram_256x128 u_tx (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (tx_access),
    .write_enable (buffer_write_enable),
    .address      (tx_address),
    .write_data   (tx_write_data),
    .store        (buffer_store),
    .store_data   (tx_store_data),
    .read_data    (tx_data)
  );

  xei_sram_256x128 u_rx (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (rx_access),
    .write_enable (buffer_write_enable),
    .address      (rx_address),
    .write_data   (rx_write_data),
    .store        (buffer_store),
    .store_data   (rx_store_data),
    .read_data    (rx_data)
  );

  // Delay line
  xei_delay_line #(
    .LANES (LANES)
  ) u_delay_line (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .busy          (busy),
    .stall_next    (stall_next),
    .clear         (clear),
    .run           (run),
    .live          (live),
    .pair          (pair),
    .live_codes    (live_codes),
    .live_valid    (live_valid),
    .stored_word   (tx_data),
    .stored_valid  (stored_valid),
    .stored_select (stored_select),
    .shift_enable  (shift_enable),
    .codes         (codes),
    .code_valids   (code_valids)
  );

  // Lane clusters, chained for the drain from west to east
  assign drain_chain[0] = 128'd0;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    xei_lane_cluster u_cluster (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .busy         (busy),
      .stall_next   (stall_next),
      .clear        (clear),
      .run          (run),
      .drain        (drain),
      .active       (active[c]),
      .sample       (sample),
      .sample_valid (sample_valid),
      .sample_first (sample_first),
      .codes        (codes[32*c +: 32]),
      .code_valids  (code_valids[8*c +: 8]),
      .drain_in     (drain_chain[c]),
      .drain_out    (drain_chain[c+1]),
      .shift_enable (shift_enable[c])
    );
  end

  // A cluster whose taps all lie beyond 255 takes no shift clock while its
  // pass streams. The pass number gives the base independently of the
  // cluster's own active copy.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_tail_check
    assert property (@(posedge clk) disable iff (!core_rst_n)
      run && !clear && (LANES * int'(pass[1:0]) + 8 * c > 255) |-> !shift_enable[c]);
  end

  // Normalizer
  xei_normalizer u_normalizer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stop         (stop),
    .shift        (shift),
    .sums         (drain_chain[CLUSTERS]),
    .word_valid   (word_valid),
    .word_address (word_address),
    .word_pair    (victim),
    .word_last    (word_last),
    .out_valid    (normalized_valid),
    .out_data     (normalized_data),
    .out_address  (normalized_address),
    .out_pair     (normalized_pair),
    .out_last     (normalized_last),
    .clipped      (normalizer_clipped),
    .idle         (normalizer_idle)
  );

  // Seed streamer
  xei_seed_streamer u_seed_streamer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .phase             (phase),
    .stop              (stop),
    .in_valid          (normalized_valid),
    .in_data           (normalized_data),
    .in_address        (normalized_address),
    .in_pair           (normalized_pair),
    .in_last           (normalized_last),
    .replay_start      (replay_start),
    .replay_victim     (victim),
    .queue_high        (queue_high),
    .idle              (streamer_idle),
    .window_request    (window_request),
    .window_victim     (window_victim),
    .window_word       (window_word),
    .window_half       (window_half),
    .window_done       (window_done),
    .window_data       (window_data),
    .seed_valid        (seed_valid),
    .seed_ready        (seed_ready),
    .seed_data         (seed_data),
    .seed_pair         (seed_pair),
    .seed_resp         (seed_resp),
    .seed_tap          (seed_tap),
    .seed_last         (seed_last),
    .coef_access       (coef_access),
    .coef_write_enable (coef_write_enable),
    .coef_address      (coef_address),
    .coef_write_data   (coef_write_data),
    .coef_store        (coef_store),
    .coef_store_data   (coef_store_data),
    .coef_read_data    (coef_read_data)
  );

  // Coefficient buffers, two victims each
  xei_sram_256x128 u_coef0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (coef_access[0]),
    .write_enable (coef_write_enable[0]),
    .address      (coef_address),
    .write_data   (coef_write_data),
    .store        (coef_store[7:0]),
    .store_data   (coef_store_data),
    .read_data    (coef_read_data[127:0])
  );

  xei_sram_256x128 u_coef1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .access       (coef_access[1]),
    .write_enable (coef_write_enable[1]),
    .address      (coef_address),
    .write_data   (coef_write_data),
    .store        (coef_store[15:8]),
    .store_data   (coef_store_data),
    .read_data    (coef_read_data[255:128])
  );

endmodule
