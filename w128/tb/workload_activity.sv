// ============================================================================
// workload_activity.sv : SRAM pin activity of the wide-word derivative
// ============================================================================

`timescale 1ns/1ps

module workload_activity;

  xei_tb bench ();

  // The scopes are the SRAM instances of the flat netlist, whose names keep
  // the RTL path with dots. The power report reads their pins' activity.
  initial begin
    string path;
    if (!$value$plusargs("activity=%s", path))
      $fatal(1, "no +activity=FILE");
    $dumpfile(path);
    $dumpvars(1, bench.dut.\u_tx.u_macro , bench.dut.\u_rx.u_macro ,
                 bench.dut.\u_coef0.u_macro , bench.dut.\u_coef1.u_macro );
  end

endmodule
