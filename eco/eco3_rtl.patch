diff -ru a/rtl/xei_axi_regs.sv b/rtl/xei_axi_regs.sv
--- a/rtl/xei_axi_regs.sv
+++ b/rtl/xei_axi_regs.sv
@@ -59,7 +59,7 @@
 
   localparam logic [1:0]  OKAY   = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
-  localparam logic [31:0] ID     = 32'h5845_4901;
+  localparam logic [31:0] ID     = 32'h5845_4902;
 
   logic        ready_gate;
   logic        address_ready;
@@ -206,6 +206,7 @@
     if (pending) begin
       status[0]     = 1'b1;
       status[2]     = pending_replay;
+      status[5]     = pending_replay & saturated;
       status[9:8]   = pending_victim;
       status[13:10] = pending_replay ? pass : 4'd0;
     end else begin
diff -ru a/rtl/xei_pass_sequencer.sv b/rtl/xei_pass_sequencer.sv
--- a/rtl/xei_pass_sequencer.sv
+++ b/rtl/xei_pass_sequencer.sv
@@ -366,11 +366,12 @@
     end
   end
 
-  // Saturation since the last START, cleared by a START or a REPLAY
+  // Saturation since the last START. A REPLAY normalizes nothing and
+  // leaves the flag as it was.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       saturated <= 1'b0;
-    end else if (take_start || take_replay) begin
+    end else if (take_start) begin
       saturated <= 1'b0;
     end else if (clipped) begin
       saturated <= 1'b1;
