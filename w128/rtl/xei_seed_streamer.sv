// ============================================================================
// xei_seed_streamer.sv : coefficient writes, replay, window, seed link
// ============================================================================

module xei_seed_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,
  input  logic         stop,

  // Normalized words
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic [7:0]   in_address,
  input  logic [1:0]   in_pair,
  input  logic         in_last,

  // Replay
  input  logic         replay_start,
  input  logic [1:0]   replay_victim,
  output logic         queue_high,
  output logic         idle,

  // Coefficient window
  input  logic         window_request,
  input  logic [1:0]   window_victim,
  input  logic [7:0]   window_word,
  input  logic         window_half,
  output logic         window_done,
  output logic [31:0]  window_data,

  // Seed link
  output logic         seed_valid,
  input  logic         seed_ready,
  output logic [63:0]  seed_data,
  output logic [1:0]   seed_pair,
  output logic [1:0]   seed_resp,
  output logic [7:0]   seed_tap,
  output logic         seed_last,

  // Coefficient buffer ports, two victims an SRAM
  output logic [1:0]   coef_access,
  output logic [1:0]   coef_write_enable,
  output logic [7:0]   coef_address,
  output logic [127:0] coef_write_data,
  output logic [15:0]  coef_store,
  output logic [127:0] coef_store_data,
  input  logic [255:0] coef_read_data
);

  localparam int DEPTH     = 5;
  localparam int THRESHOLD = 2;

  logic        replay_active;
  logic [8:0]  replay_count;
  logic        replay_issue;
  logic        replay_read;
  logic        first_valid;
  logic [7:0]  first_address;
  logic        second_valid;
  logic [7:0]  second_address;
  logic [63:0] replay_data;
  logic        push_word;
  logic        push_replay;
  logic        push;
  logic [74:0] push_entry;
  logic [74:0] entries [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]  count;
  logic        advance;
  logic        pop;
  logic [74:0] head;
  logic [7:0]  seed_address;
  logic        window_read;
  logic [1:0]  window_read_victim;
  logic [7:0]  window_read_word;
  logic        window_read_half;
  logic        window_wait_1;
  logic        window_wait_2;
  logic [63:0] window_word_data;
  logic        high_half;

  // Replay reads, issued while the queue has room for every read in flight
  assign replay_issue = replay_active & !stop & (32'(count) + 32'(first_valid) + 32'(second_valid) < DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      replay_active <= 1'b0;
      replay_count  <= 9'd0;
      first_valid   <= 1'b0;
      second_valid  <= 1'b0;
    end else begin
      if (replay_start) begin
        replay_active <= 1'b1;
        replay_count  <= 9'd0;
      end else if (replay_issue) begin
        replay_active <= replay_count != 9'd255;
        replay_count  <= replay_count + 9'd1;
      end
      first_valid  <= replay_issue;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_address  <= replay_count[7:0];
    second_address <= first_address;
  end

  // An even beat reads the SRAM word. The odd beat after it takes the high
  // half from the wrapper's output register, which nothing else loads while
  // the block is busy.
  assign replay_read = replay_issue & !replay_count[0];
  assign replay_data = coef_read_data[128*replay_victim[1] + 64*second_address[0] +: 64];

  // Queue input
  assign push_word   = in_valid & !stop;
  assign push_replay = second_valid & !stop;
  assign push        = push_word | push_replay;
  assign push_entry  = push_word ? {in_last, in_pair, in_address, in_data}
                                 : {second_address == 8'd255, replay_victim, second_address, replay_data};

  // Output queue with one-hot pointers
  assign advance = !seed_valid | seed_ready;
  assign pop     = advance & !stop & (count != 3'd0);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_select[i]) begin
        entries[i] <= push_entry;
      end
    end
  end

  always_comb begin
    head = 75'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entries[i] & {75{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 3'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign queue_high = count >= 3'(THRESHOLD);
  assign idle       = !replay_active & !first_valid & !second_valid & (count == 3'd0) & !seed_valid;

  // Seed link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else if (advance) begin
      seed_valid <= pop;
    end
  end

  // The tag fields are reset and load only with a beat, so that no control
  // output is unknown after reset while the queue's storage is. The
  // coefficients are data and follow the queue head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_last    <= 1'b0;
      seed_pair    <= 2'd0;
      seed_address <= 8'd0;
    end else if (pop) begin
      seed_last    <= head[74];
      seed_pair    <= head[73:72];
      seed_address <= head[71:64];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      seed_data <= head[63:0];
    end
  end

  assign seed_resp = seed_address[7:6];
  assign seed_tap  = {seed_address[5:0], 2'b00};

  // Window reads, answered in the phase cycle two axi_clk cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_read   <= 1'b0;
      window_wait_1 <= 1'b0;
      window_wait_2 <= 1'b0;
      window_done   <= 1'b0;
    end else begin
      window_read   <= window_request & phase;
      window_wait_1 <= window_read;
      window_wait_2 <= window_wait_1;
      window_done   <= window_wait_2;
    end
  end

  always_ff @(posedge clk) begin
    if (window_request && phase) begin
      window_read_victim <= window_victim;
      window_read_word   <= window_word;
      window_read_half   <= window_half;
    end
  end

  assign window_word_data = coef_read_data[128*window_read_victim[1] + 64*window_read_word[0] +: 64];
  assign window_data      = window_read_half ? window_word_data[63:32] : window_word_data[31:0];

  // Write gathering. The drain gives taps 8m+4 to 8m+7 first. They wait in
  // the high half of the buffer's output register, which no read uses while
  // an identification runs, and are written with taps 8m to 8m+3.
  assign high_half = in_address[0];

  // Coefficient buffer ports
  for (genvar i = 0; i < 2; i++) begin : g_port
    assign coef_write_enable[i] = push_word & !high_half & (in_pair[1] == i);
    assign coef_access[i]       = coef_write_enable[i] | (replay_read & (replay_victim[1] == i)) | (window_read & (window_read_victim[1] == i));
    assign coef_store[8*i +: 8] = {{4{push_word & high_half & (in_pair[1] == i)}}, 4'b0000};
  end

  assign coef_address    = window_read ? {window_read_victim[0], window_read_word[7:1]}
                                       : (replay_issue ? {replay_victim[0], replay_count[7:1]} : {in_pair[0], in_address[7:1]});
  assign coef_write_data = {coef_read_data[128*in_pair[1] + 64 +: 64], in_data};
  assign coef_store_data = {in_data, in_data};

  // Queue bound and link rule
  assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> count < 3'(DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n)
    seed_valid && !seed_ready |=> seed_valid && $stable({seed_data, seed_pair, seed_resp, seed_tap, seed_last}));

endmodule
