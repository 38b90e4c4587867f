// ============================================================================
// xei_pass_sequencer.sv : commands, pass order, drain, status and counters
// ============================================================================

module xei_pass_sequencer #(
  parameter int LANES = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,

  // Commands from the register file
  input  logic                 start,
  input  logic                 replay,
  input  logic                 abort,
  input  logic [1:0]           command_victim,
  input  logic                 command_all,
  input  logic [3:0]           command_shift,

  // Capture writer
  input  logic                 capture_gap,
  input  logic                 first_beat,
  input  logic                 last_beat,
  output logic                 arm,

  // Output side
  input  logic                 queue_high,
  input  logic                 normalizer_idle,
  input  logic                 streamer_idle,
  input  logic                 clipped,
  output logic                 replay_start,
  output logic                 stop,

  // Pass pipeline control
  output logic                 busy,
  output logic                 stall_next,
  output logic                 clear,
  output logic                 run,
  output logic                 drain,
  output logic                 live,
  output logic [LANES/8-1:0]   active,
  output logic [1:0]           victim,
  output logic [1:0]           pair,
  output logic [3:0]           shift,

  // Stored pass reads and root select
  output logic                 read,
  output logic [7:0]           tx_read_address,
  output logic [7:0]           rx_read_address,
  output logic                 stored_valid,
  output logic                 stored_first,
  output logic [2:0]           stored_select,

  // Drained words
  output logic                 word_valid,
  output logic [7:0]           word_address,
  output logic                 word_last,

  // Status and counters
  output logic                 replaying,
  output logic                 done,
  output logic                 aborted,
  output logic                 saturated,
  output logic [3:0]           pass,
  output logic [15:0]          last_pass_cycles,
  output logic [15:0]          longest_pass_cycles,
  output logic [31:0]          stall_cycles,
  output logic [31:0]          pass_count
);

  localparam int CLUSTERS     = LANES / 8;
  localparam int DRAIN_STEPS  = LANES / 4;
  localparam int STORED_FLUSH = 4;
  localparam int LIVE_FLUSH   = 2;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    LIVE,
    STREAM,
    FLUSH,
    DRAIN,
    NEXT,
    FINISH,
    REPLAY,
    ABORT
  } state_t;

  state_t      state;
  logic        take_start;
  logic        take_replay;
  logic        take_abort;
  logic        stall_copy;
  logic        identify_all;
  logic [7:0]  base;
  logic [10:0] rx_index;
  logic [10:0] tx_index;
  logic [2:0]  flush_count;
  logic [4:0]  drain_count;
  logic [8:0]  drain_tap;
  logic        drain_step;
  logic        drain_end;
  logic        begin_pass;
  logic [3:0]  pass_next;
  logic [1:0]  victim_next;
  logic [4:0]  first_stage;
  logic [4:0]  second_stage;
  logic        timing;
  logic        timing_now;
  logic [15:0] timer;
  logic [15:0] timer_next;

  // Commands are taken in the cycle before a rising edge of axi_clk
  assign take_start  = start & phase & !busy;
  assign take_replay = replay & phase & !busy;
  assign take_abort  = abort & phase & busy;
  assign stop        = (state == ABORT) | (abort & busy);

  // Stall, one cycle ahead of its registered copies
  assign stall_next = capture_gap | (drain & queue_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_copy <= 1'b0;
    end else begin
      stall_copy <= stall_next;
    end
  end

  // Drain steps
  assign drain_step = drain & !stall_copy;
  assign drain_end  = drain_step & (drain_count == 5'(DRAIN_STEPS - 1));

  // Pass order
  always_comb begin
    begin_pass  = 1'b0;
    pass_next   = pass;
    victim_next = victim;
    if (state == IDLE && take_start) begin
      begin_pass  = 1'b1;
      pass_next   = 4'd0;
      victim_next = command_all ? 2'd0 : command_victim;
    end else if (state == NEXT && pass != 4'd15) begin
      begin_pass = 1'b1;
      pass_next  = pass + 4'd1;
    end else if (state == NEXT && identify_all && victim != 2'd3) begin
      begin_pass  = 1'b1;
      pass_next   = 4'd0;
      victim_next = victim + 2'd1;
    end
  end

  // State machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      busy         <= 1'b0;
      replaying    <= 1'b0;
      done         <= 1'b0;
      aborted      <= 1'b0;
      identify_all <= 1'b0;
      victim       <= 2'd0;
      pass         <= 4'd0;
      shift        <= 4'd0;
      base         <= 8'd0;
      pair         <= 2'd0;
      clear        <= 1'b1;
      run          <= 1'b0;
      drain        <= 1'b0;
      live         <= 1'b0;
      arm          <= 1'b0;
      replay_start <= 1'b0;
      rx_index     <= 11'd0;
      tx_index     <= 11'd0;
      flush_count  <= 3'd0;
      drain_count  <= 5'd0;
      drain_tap    <= 9'd0;
    end else begin
      arm          <= 1'b0;
      replay_start <= 1'b0;
      clear        <= 1'b0;

      if (begin_pass && !take_abort) begin
        state  <= SETUP;
        pass   <= pass_next;
        victim <= victim_next;
        base   <= 8'(LANES * int'(pass_next[1:0]));
        pair   <= victim_next + pass_next[3:2];
        live   <= pass_next == 4'd0;
        arm    <= pass_next == 4'd0;
        clear  <= 1'b1;
      end

      if (take_abort) begin
        state <= ABORT;
        run   <= 1'b0;
        drain <= 1'b0;
        live  <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (take_start) begin
              busy         <= 1'b1;
              done         <= 1'b0;
              aborted      <= 1'b0;
              identify_all <= command_all;
              shift        <= command_shift;
            end else if (take_replay) begin
              state        <= REPLAY;
              busy         <= 1'b1;
              replaying    <= 1'b1;
              done         <= 1'b0;
              aborted      <= 1'b0;
              victim       <= command_victim;
              replay_start <= 1'b1;
            end
          end

          SETUP: begin
            run      <= 1'b1;
            rx_index <= 11'(base);
            tx_index <= 11'd0;
            state    <= live ? LIVE : STREAM;
          end

          LIVE: begin
            if (last_beat) begin
              flush_count <= 3'(LIVE_FLUSH);
              state       <= FLUSH;
            end
          end

          STREAM: begin
            rx_index <= rx_index + 11'd1;
            tx_index <= tx_index + 11'd1;
            if (rx_index == 11'd2047) begin
              flush_count <= 3'(STORED_FLUSH);
              state       <= FLUSH;
            end
          end

          FLUSH: begin
            flush_count <= flush_count - 3'd1;
            if (flush_count == 3'd0) begin
              run         <= 1'b0;
              drain       <= 1'b1;
              drain_count <= 5'd0;
              drain_tap   <= 9'(base) + 9'(LANES - 4);
              state       <= DRAIN;
            end
          end

          DRAIN: begin
            if (drain_step) begin
              drain_count <= drain_count + 5'd1;
              drain_tap   <= drain_tap - 9'd4;
            end
            if (drain_end) begin
              drain <= 1'b0;
              state <= NEXT;
            end
          end

          NEXT: begin
            if (!begin_pass) begin
              state <= FINISH;
            end
          end

          FINISH: begin
            if (normalizer_idle && streamer_idle) begin
              state <= IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end
          end

          REPLAY: begin
            if (!replay_start && streamer_idle) begin
              state     <= IDLE;
              busy      <= 1'b0;
              replaying <= 1'b0;
              done      <= 1'b1;
            end
          end

          ABORT: begin
            if (normalizer_idle && streamer_idle) begin
              state     <= IDLE;
              busy      <= 1'b0;
              replaying <= 1'b0;
              aborted   <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Clusters with a tap below 256, taken by each cluster while clear is high
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_active
    assign active[c] = 9'(base) + 9'(8 * c) < 9'd256;
  end

  // Stored pass reads, one word every eighth step. The base is a multiple
  // of 8, so both indices share their low bits and one select serves both.
  assign read            = (state == STREAM) & (rx_index[2:0] == 3'd0);
  assign tx_read_address = tx_index[10:3];
  assign rx_read_address = rx_index[10:3];

  // Select pipeline to the root, two cycles behind the read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage  <= 5'd0;
      second_stage <= 5'd0;
    end else begin
      first_stage  <= {state == STREAM, tx_index == 11'd0, rx_index[2:0]};
      second_stage <= first_stage;
    end
  end

  assign stored_valid  = second_stage[4];
  assign stored_first  = second_stage[3];
  assign stored_select = second_stage[2:0];

  // Drained words, taps above 255 dropped
  assign word_valid   = drain_step & !drain_tap[8];
  assign word_address = {pass[3:2], drain_tap[7:2]};
  assign word_last    = (pass == 4'd15) & drain_end;

  // Pass cycles, from the first stream cycle to the last drain step
  assign timing_now = timing | ((state == STREAM) & (tx_index == 11'd0)) | ((state == LIVE) & first_beat);
  assign timer_next = (timer == 16'hFFFF) ? timer : timer + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing              <= 1'b0;
      timer               <= 16'd0;
      last_pass_cycles    <= 16'd0;
      longest_pass_cycles <= 16'd0;
    end else begin
      if (begin_pass || take_abort) begin
        timing <= 1'b0;
        timer  <= 16'd0;
      end else if (timing_now) begin
        timing <= !drain_end;
        timer  <= timer_next;
      end

      if (state == IDLE && take_start) begin
        last_pass_cycles    <= 16'd0;
        longest_pass_cycles <= 16'd0;
      end else if (drain_end) begin
        last_pass_cycles <= timer_next;
        if (timer_next > longest_pass_cycles) begin
          longest_pass_cycles <= timer_next;
        end
      end
    end
  end

  // Saturation since the last START. A REPLAY normalizes nothing and
  // leaves the flag as it was.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (take_start) begin
      saturated <= 1'b0;
    end else if (clipped) begin
      saturated <= 1'b1;
    end
  end

  // Stall cycles and passes since START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_cycles <= 32'd0;
      pass_count   <= 32'd0;
    end else if (state == IDLE && take_start) begin
      stall_cycles <= 32'd0;
      pass_count   <= 32'd0;
    end else begin
      if (stall_copy && (run || drain) && stall_cycles != 32'hFFFF_FFFF) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
      if (drain_end) begin
        pass_count <= pass_count + 32'd1;
      end
    end
  end

endmodule
