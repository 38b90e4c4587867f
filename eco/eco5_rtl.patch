diff -ruN a/rtl/xei.sv b/rtl/xei.sv
--- a/rtl/xei.sv
+++ b/rtl/xei.sv
@@ -59,6 +59,7 @@
   logic                  axi_clk;
   logic                  axi_domain_rst_n;
   logic                  core_rst_n_axi;
+  logic                  axi_divided;
   logic                  phase;
 
   // Register file to core
@@ -168,9 +169,13 @@
     .rst_n_sync (core_rst_n_clk)
   );
 
-  xei_reset_sync u_axi_reset_sync (
+  // The AXI side leaves its reset only after the copy of axi_rst_n on clk
+  // has, so that while the divider can still see both resets, and set the
+  // phase, the AXI side is held in reset.
+  xei_reset_sync_gated u_axi_reset_sync (
     .clk        (axi_clk),
     .rst_n      (axi_rst_n),
+    .hold_n     (axi_rst_n_clk),
     .rst_n_sync (axi_domain_rst_n)
   );
 
@@ -199,13 +204,14 @@
 
   // AXI clock
   xei_clock_divider u_clock_divider (
-    .clk        (clk),
-    .core_rst_n (core_rst_n_clk),
-    .axi_rst_n  (axi_rst_n_clk),
-    .scan_mode  (scan_mode),
-    .axi_clk    (axi_clk),
-    .phase      (phase),
-    .axi_phase  (axi_phase)
+    .clk         (clk),
+    .core_rst_n  (core_rst_n_clk),
+    .axi_rst_n   (axi_rst_n_clk),
+    .scan_mode   (scan_mode),
+    .axi_clk     (axi_clk),
+    .phase       (phase),
+    .axi_phase   (axi_phase),
+    .axi_divided (axi_divided)
   );
 
   // Register file
@@ -215,6 +221,7 @@
     .axi_clk             (axi_clk),
     .axi_rst_n           (axi_domain_rst_n),
     .core_rst_n          (core_rst_n_axi),
+    .axi_divided         (axi_divided),
     .s_axi_awvalid       (s_axi_awvalid),
     .s_axi_awready       (s_axi_awready),
     .s_axi_awaddr        (s_axi_awaddr),
diff -ruN a/rtl/xei_axi_regs.sv b/rtl/xei_axi_regs.sv
--- a/rtl/xei_axi_regs.sv
+++ b/rtl/xei_axi_regs.sv
@@ -8,6 +8,7 @@
   input  logic        axi_clk,
   input  logic        axi_rst_n,
   input  logic        core_rst_n,
+  input  logic        axi_divided,
 
   // AXI4-Lite slave
   input  logic        s_axi_awvalid,
@@ -110,11 +111,14 @@
   logic        read_known;
   logic [31:0] read_value;
 
-  // Every ready is a register, gated only by the reset synchronizers, so no
-  // AXI input reaches an AXI output. No transfer is accepted while either
-  // domain is in reset. The core reset comes from a register on axi_clk, so
-  // the readies fall at an axi_clk edge, where the master sees them fall too.
-  assign ready_gate    = axi_rst_n & core_rst_n;
+  // Every ready is a register, gated only by the reset synchronizers and by
+  // the divider's start, so no AXI input reaches an AXI output. No transfer
+  // is accepted while either domain is in reset, nor on an axi_clk edge
+  // that follows the one before it by a single clk cycle, as the edges after
+  // both resets do until axi_clk divides. The core reset comes from a
+  // register on axi_clk, so the readies fall at an axi_clk edge, where the
+  // master sees them fall too.
+  assign ready_gate    = axi_rst_n & core_rst_n & axi_divided;
   assign s_axi_awready = address_ready & ready_gate;
   assign s_axi_wready  = data_ready & ready_gate;
   assign s_axi_arready = !s_axi_rvalid & !window_wait & ready_gate;
diff -ruN a/rtl/xei_clock_divider.sv b/rtl/xei_clock_divider.sv
--- a/rtl/xei_clock_divider.sv
+++ b/rtl/xei_clock_divider.sv
@@ -9,7 +9,8 @@
   input  logic scan_mode,
   output logic axi_clk,
   output logic phase,
-  output logic axi_phase
+  output logic axi_phase,
+  output logic axi_divided
 );
 
   logic divided;
@@ -17,11 +18,12 @@
   logic started;
 
   // The phase is set only while both domains are in reset, as at power-up,
-  // so that a reset of one domain alone never moves axi_clk. Until the
-  // first release axi_clk follows every edge of clk, which lets the AXI
-  // synchronizers take the core reset before the core leaves it. Both
-  // resets are asserted asynchronously, so their meeting passes two flops
-  // before it reaches the clock gate's enable.
+  // so that a reset of one domain alone never moves axi_clk. From the fourth
+  // edge of clk after both resets are asserted together until the fifth
+  // after the first of them is released, axi_clk follows every edge of clk,
+  // which lets the AXI synchronizers take the core reset before the core
+  // leaves it. Both resets are asserted asynchronously, so their meeting
+  // passes two flops before it reaches the clock gate's enable.
   always_ff @(posedge clk) begin
     both_released <= core_rst_n | axi_rst_n;
     started       <= both_released;
@@ -47,6 +49,18 @@
     end
   end
 
+  // The AXI side takes no transfer on an edge of axi_clk that follows the
+  // one before it by a single clk cycle. This register on axi_clk rises on
+  // the first axi_clk edge after started, the last undivided one, and falls
+  // on the first after started falls, while the AXI side is in reset. The
+  // readies wait for it, so the first transfer after both resets falls on a
+  // divided edge. Like the divider's other registers it has no reset:
+  // axi_clk runs on every clk edge while both resets are low, which clears
+  // it.
+  always_ff @(posedge axi_clk) begin
+    axi_divided <= started;
+  end
+
   // The divided clock is clk gated in the phase cycle, not the register
   // itself. Its edges then come from clk as the core's do, so registers on
   // both clocks take values from before a shared edge in simulation too.
diff -ruN a/rtl/xei_reset_sync_gated.sv b/rtl/xei_reset_sync_gated.sv
--- a/rtl/xei_reset_sync_gated.sv
+++ b/rtl/xei_reset_sync_gated.sv
@@ -0,0 +1,27 @@
+// ============================================================================
+// xei_reset_sync_gated.sv : reset synchronizer with a gated release
+// ============================================================================
+
+module xei_reset_sync_gated (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic hold_n,
+  output logic rst_n_sync
+);
+
+  logic first_stage;
+
+  // Asynchronous assert. The release also waits for hold_n, a copy of the
+  // same reset on another clock that the same pin clears, so the output
+  // rises only once both copies have left the reset, in either order.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_stage <= 1'b0;
+      rst_n_sync  <= 1'b0;
+    end else begin
+      first_stage <= 1'b1;
+      rst_n_sync  <= first_stage & hold_n;
+    end
+  end
+
+endmodule
