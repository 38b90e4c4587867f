// ============================================================================
// pass_windows.sv : testbench wrapper that prints the pass boundaries
// ============================================================================

`timescale 1ns/1ps

module pass_windows;

  xei_tb bench ();

  // A pass begins in the cycle in which the sequencer clears the array and
  // ends with the next one. Times are those of the rising clock edge.
  logic [3:0] pass_seen;

  initial pass_seen = 4'd0;

  always @(posedge bench.dut.clk) begin
    if (bench.dut.u_pass_sequencer.clear && bench.dut.u_pass_sequencer.busy) begin
      $display("WINDOW pass %0d victim %0d begins %0.3f", bench.dut.u_pass_sequencer.pass,
               bench.dut.u_pass_sequencer.victim, $realtime);
      pass_seen = pass_seen + 4'd1;
    end
    if (bench.dut.u_pass_sequencer.stop && bench.dut.u_pass_sequencer.busy)
      $display("WINDOW stop %0.3f", $realtime);
  end

  final $display("WINDOW end %0.3f", $realtime);

endmodule
