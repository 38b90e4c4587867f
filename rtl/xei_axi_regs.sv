// ============================================================================
// xei_axi_regs.sv : AXI4-Lite slave and register file on axi_clk
// ============================================================================

module xei_axi_regs #(
  parameter int LANES = 64
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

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

  // Requests to the core, each held for one axi_clk cycle
  output logic        start,
  output logic        replay,
  output logic        abort,
  output logic [1:0]  command_victim,
  output logic        command_all,
  output logic [3:0]  command_shift,
  output logic        window_request,
  output logic [1:0]  window_victim,
  output logic [7:0]  window_word,
  output logic        window_half,

  // Core status, read directly because both clocks share their edges
  input  logic        window_done,
  input  logic [31:0] window_data,
  input  logic        core_busy,
  input  logic        capturing,
  input  logic        replaying,
  input  logic        done,
  input  logic        aborted,
  input  logic [1:0]  victim,
  input  logic [3:0]  pass,
  input  logic [15:0] last_pass_cycles,
  input  logic [15:0] longest_pass_cycles,
  input  logic [31:0] stall_cycles,
  input  logic [31:0] pass_count
);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID     = 32'h5845_4901;

  logic        ready_gate;
  logic        address_ready;
  logic        data_ready;
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic        address_have;
  logic        data_have;
  logic        address_wait;
  logic        data_wait;
  logic        held_config;
  logic        held_command;
  logic [2:0]  held_low;
  logic [3:0]  held_shift;
  logic [1:0]  held_strobe;
  logic        write_response_next;
  logic [2:0]  data_low;
  logic [3:0]  data_shift;
  logic [1:0]  data_strobe;
  logic        write_accept;
  logic        read_accept;
  logic        window_wait;
  logic [1:0]  config_victim;
  logic        config_all;
  logic [3:0]  config_shift;
  logic [1:0]  config_victim_next;
  logic        config_all_next;
  logic [3:0]  config_shift_next;
  logic        busy;
  logic        write_config;
  logic        write_command;
  logic        command_active;
  logic        command_abort;
  logic        command_start;
  logic        command_replay;
  logic        command_error;
  logic        write_okay;
  logic        starting;
  logic        pending;
  logic [1:0]  pending_victim;
  logic        pending_replay;
  logic        pending_start;
  logic [31:0] status;
  logic        read_aligned;
  logic        read_window;
  logic        read_known;
  logic [31:0] read_value;

  // Every ready is a register, gated only by the reset synchronizers, so no
  // AXI input reaches an AXI output. No transfer is accepted while either
  // domain is in reset.
  assign ready_gate    = axi_rst_n & core_rst_n;
  assign s_axi_awready = address_ready & ready_gate;
  assign s_axi_wready  = data_ready & ready_gate;
  assign s_axi_arready = !s_axi_rvalid & !window_wait & ready_gate;
  assign read_accept   = s_axi_arvalid & s_axi_arready;

  // Write channels, taken apart. The first one taken is held until the other
  // arrives, and the write is accepted on the edge that takes the second.
  // Acceptance also needs a take on its own edge, so that both channels held
  // at once, which scan shift can leave, write nothing and clear.
  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take    = s_axi_wvalid & s_axi_wready;
  assign address_have = address_held | address_take;
  assign data_have    = data_held | data_take;
  assign write_accept = (address_take | data_take) & address_have & data_have;
  assign address_wait = address_have & !data_have;
  assign data_wait    = data_have & !address_have;

  assign write_response_next = write_accept | (s_axi_bvalid & !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      address_ready <= 1'b1;
      data_ready    <= 1'b1;
    end else begin
      address_held  <= address_wait;
      data_held     <= data_wait;
      address_ready <= !address_wait & !write_response_next;
      data_ready    <= !data_wait & !write_response_next;
    end
  end

  // Held channel contents
  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      held_config  <= s_axi_awaddr == 16'h0008;
      held_command <= s_axi_awaddr == 16'h000C;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (data_take) begin
      held_low    <= s_axi_wdata[2:0];
      held_shift  <= s_axi_wdata[11:8];
      held_strobe <= s_axi_wstrb[1:0];
    end
  end

  assign data_low    = data_held ? held_low : s_axi_wdata[2:0];
  assign data_shift  = data_held ? held_shift : s_axi_wdata[11:8];
  assign data_strobe = data_held ? held_strobe : s_axi_wstrb[1:0];

  // Busy from acceptance of a command until the core ends it
  assign busy = core_busy | start | replay;

  // Write decode
  assign write_config   = address_held ? held_config : s_axi_awaddr == 16'h0008;
  assign write_command  = address_held ? held_command : s_axi_awaddr == 16'h000C;
  assign command_active = data_strobe[0] & (data_low != 3'b000);
  assign command_abort  = command_active & data_low[2];
  assign command_error  = command_active & !data_low[2] & ((data_low[1:0] == 2'b11) | busy);
  assign command_start  = command_active & !data_low[2] & !command_error & data_low[0];
  assign command_replay = command_active & !data_low[2] & !command_error & data_low[1];
  assign write_okay     = write_config | (write_command & !command_error);

  assign config_victim_next = data_strobe[0] ? data_low[1:0] : config_victim;
  assign config_all_next    = data_strobe[0] ? data_low[2] : config_all;
  assign config_shift_next  = data_strobe[1] ? data_shift : config_shift;

  // A write accepted on the same edge as a read takes effect first
  assign starting       = write_accept & write_command & (command_start | command_replay);
  assign pending        = start | replay | starting;
  assign pending_replay = starting ? data_low[1] : replay;

  // The core clears its counters when it takes a START, one axi_clk cycle
  // after acceptance, so until then they read as cleared.
  assign pending_start  = pending & !pending_replay;

  always_comb begin
    if (starting) begin
      pending_victim = (command_start & config_all) ? 2'd0 : config_victim;
    end else begin
      pending_victim = (start & command_all) ? 2'd0 : command_victim;
    end
  end

  always_comb begin
    status = 32'd0;
    if (pending) begin
      status[0]     = 1'b1;
      status[2]     = pending_replay;
      status[9:8]   = pending_victim;
      status[13:10] = pending_replay ? pass : 4'd0;
    end else begin
      status[0]     = core_busy;
      status[1]     = capturing;
      status[2]     = replaying;
      status[3]     = done;
      status[4]     = aborted;
      status[9:8]   = victim;
      status[13:10] = pass;
    end
  end

  // Read decode
  assign read_aligned = s_axi_araddr[1:0] == 2'b00;
  assign read_window  = read_aligned & (s_axi_araddr[15:13] == 3'b001);

  always_comb begin
    read_known = read_aligned;
    read_value = 32'd0;
    case (s_axi_araddr)
      16'h0000: read_value = ID;
      16'h0004: read_value = {16'd0, 8'd16, 8'(LANES)};
      16'h0008: begin
        if (write_accept && write_config) begin
          read_value = {20'd0, config_shift_next, 5'd0, config_all_next, config_victim_next};
        end else begin
          read_value = {20'd0, config_shift, 5'd0, config_all, config_victim};
        end
      end
      16'h000C: read_value = 32'd0;
      16'h0010: read_value = status;
      16'h0014: read_value = pending_start ? 32'd0 : {longest_pass_cycles, last_pass_cycles};
      16'h0018: read_value = pending_start ? 32'd0 : stall_cycles;
      16'h001C: read_value = pending_start ? 32'd0 : pass_count;
      default:  read_known = 1'b0;
    endcase
  end

  // CONFIG
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      config_victim <= 2'd0;
      config_all    <= 1'b0;
      config_shift  <= 4'd0;
    end else if (write_accept && write_config) begin
      config_victim <= config_victim_next;
      config_all    <= config_all_next;
      config_shift  <= config_shift_next;
    end
  end

  // Write response and commands
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= OKAY;
      start          <= 1'b0;
      replay         <= 1'b0;
      abort          <= 1'b0;
      command_victim <= 2'd0;
      command_all    <= 1'b0;
      command_shift  <= 4'd0;
    end else begin
      start  <= 1'b0;
      replay <= 1'b0;
      abort  <= 1'b0;
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_okay ? OKAY : SLVERR;
        if (write_command) begin
          start  <= command_start;
          replay <= command_replay;
          abort  <= command_abort & busy;
        end
        if (starting) begin
          command_victim <= config_victim;
          command_all    <= config_all;
          command_shift  <= config_shift;
        end
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Read response and window requests
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid   <= 1'b0;
      s_axi_rdata    <= 32'd0;
      s_axi_rresp    <= OKAY;
      window_wait    <= 1'b0;
      window_request <= 1'b0;
      window_victim  <= 2'd0;
      window_word    <= 8'd0;
      window_half    <= 1'b0;
    end else begin
      window_request <= 1'b0;
      if (read_accept) begin
        if (read_window && !busy && !starting) begin
          window_wait    <= 1'b1;
          window_request <= 1'b1;
          window_victim  <= s_axi_araddr[12:11];
          window_word    <= s_axi_araddr[10:3];
          window_half    <= s_axi_araddr[2];
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rdata  <= read_known ? read_value : 32'd0;
          s_axi_rresp  <= read_known ? OKAY : SLVERR;
        end
      end else if (window_wait && window_done) begin
        window_wait  <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= window_data;
        s_axi_rresp  <= OKAY;
      end else if (window_wait && !core_rst_n) begin
        window_wait  <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= 32'd0;
        s_axi_rresp  <= SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
