// =============================================================================
// eco3_cones.v : read data next states of engineering change 3
// =============================================================================
// Each port names the net of the routed layout that it stands for: the next
// state (D) or the inverted output (QN) of a register, or a block port.
// Outputs are the new next states. Kept wires are looked for in the layout
// by their function and are built only where the layout lacks them.

module eco3_cones (
  (* layout = "D:u_axi_regs.s_axi_rdata[0]$_DFFE_PP_" *)   input  logic        data_0_before,
  (* layout = "D:u_axi_regs.s_axi_rdata[1]$_DFFE_PP_" *)   input  logic        data_1_before,
  (* layout = "D:u_axi_regs.s_axi_rdata[5]$_DFFE_PP_" *)   input  logic        data_5_before,
  (* layout = "port:s_axi_arvalid" *)                      input  logic        arvalid,
  (* layout = "port:s_axi_arready" *)                      input  logic        arready,
  (* layout = "port:s_axi_araddr" *)                       input  logic [15:0] araddr,
  (* layout = "port:s_axi_awvalid" *)                      input  logic        awvalid,
  (* layout = "port:s_axi_awready" *)                      input  logic        awready,
  (* layout = "port:s_axi_awaddr" *)                       input  logic [15:0] awaddr,
  (* layout = "port:s_axi_wvalid" *)                       input  logic        wvalid,
  (* layout = "port:s_axi_wready" *)                       input  logic        wready,
  (* layout = "port:s_axi_wdata" *)                        input  logic [2:0]  wdata,
  (* layout = "port:s_axi_wstrb" *)                        input  logic [0:0]  wstrb,
  (* layout = "QN:u_axi_regs.address_held$_DFF_P_" *)      input  logic        address_held_n,
  (* layout = "QN:u_axi_regs.data_held$_DFF_P_" *)         input  logic        data_held_n,
  (* layout = "QN:u_axi_regs.held_command$_DFFE_PP_" *)    input  logic        held_command_n,
  (* layout = "QN:u_axi_regs.held_low" *)                  input  logic [2:0]  held_low_n,
  (* layout = "QN:u_axi_regs.held_strobe" *)               input  logic [0:0]  held_strobe_n,
  (* layout = "QN:u_axi_regs.start$_DFF_P_" *)             input  logic        start_n,
  (* layout = "QN:u_axi_regs.replay$_DFF_P_" *)            input  logic        replay_n,
  (* layout = "QN:u_pass_sequencer.busy$_DFFE_PP_" *)      input  logic        core_busy_n,
  (* layout = "QN:u_pass_sequencer.saturated$_DFFE_PP_" *) input  logic        saturated_n,
  (* layout = "D:u_axi_regs.s_axi_rdata[0]$_DFFE_PP_" *)   output logic        data_0_after,
  (* layout = "D:u_axi_regs.s_axi_rdata[1]$_DFFE_PP_" *)   output logic        data_1_after,
  (* layout = "D:u_axi_regs.s_axi_rdata[5]$_DFFE_PP_" *)   output logic        data_5_after
);

  (* keep *) logic read_take;
  (* keep *) logic address_id;
  (* keep *) logic address_status;
  (* keep *) logic pending_replay;

  logic       address_take;
  logic       data_take;
  logic       address_have;
  logic       data_have;
  logic       write_accept;
  logic       write_command;
  logic [2:0] data_low;
  logic       data_strobe;
  logic       command_active;
  logic       command_taken;
  logic       starting;

  // Read of a register
  assign read_take      = arvalid & arready;
  assign address_id     = araddr == 16'h0000;
  assign address_status = araddr == 16'h0010;

  // START or REPLAY accepted, or waiting for the core
  assign address_take   = awvalid & awready;
  assign data_take      = wvalid & wready;
  assign address_have   = !address_held_n | address_take;
  assign data_have      = !data_held_n | data_take;
  assign write_accept   = (address_take | data_take) & address_have & data_have;
  assign write_command  = !address_held_n ? !held_command_n : awaddr == 16'h000C;
  assign data_low       = !data_held_n ? ~held_low_n : wdata;
  assign data_strobe    = !data_held_n ? !held_strobe_n[0] : wstrb[0];
  assign command_active = data_strobe & (data_low != 3'b000);
  assign command_taken  = command_active & !data_low[2] & (data_low[1:0] != 2'b11) & (data_low[1:0] != 2'b00)
                          & core_busy_n & start_n & replay_n;
  assign starting       = write_accept & write_command & command_taken;
  assign pending_replay = starting ? data_low[1] : !replay_n;

  // ID revision 0x02 and the flag kept through a waiting REPLAY
  assign data_0_after   = data_0_before & !(read_take & address_id);
  assign data_1_after   = data_1_before | (read_take & address_id);
  assign data_5_after   = data_5_before | (read_take & address_status & pending_replay & !saturated_n);

endmodule
