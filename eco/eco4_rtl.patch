diff -ruN a/rtl/xei.sv b/rtl/xei.sv
--- a/rtl/xei.sv
+++ b/rtl/xei.sv
@@ -54,6 +54,8 @@
 
   // Clocks and resets
   logic                  core_rst_n;
+  logic                  core_rst_n_clk;
+  logic                  axi_rst_n_clk;
   logic                  axi_clk;
   logic                  axi_domain_rst_n;
   logic                  core_rst_n_axi;
@@ -163,7 +165,7 @@
   xei_reset_sync u_core_reset_sync (
     .clk        (clk),
     .rst_n      (rst_n),
-    .rst_n_sync (core_rst_n)
+    .rst_n_sync (core_rst_n_clk)
   );
 
   xei_reset_sync u_axi_reset_sync (
@@ -172,21 +174,38 @@
     .rst_n_sync (axi_domain_rst_n)
   );
 
-  // The core reset also closes the AXI port, on the port's own clock
-  xei_reset_sync u_core_reset_axi_sync (
-    .clk        (axi_clk),
+  xei_reset_sync u_axi_reset_clk_sync (
+    .clk        (clk),
+    .rst_n      (axi_rst_n),
+    .rst_n_sync (axi_rst_n_clk)
+  );
+
+  // The core reset reaches the AXI side at an axi_clk edge, so that the
+  // readies and every other AXI output change only on that clock. The core
+  // leaves its reset only after the AXI side has, so a command taken on the
+  // edges before the readies fall finds the core in reset.
+  xei_synchronizer u_core_reset_axi_sync (
+    .clk       (axi_clk),
+    .data      (core_rst_n_clk),
+    .data_sync (core_rst_n_axi)
+  );
+
+  xei_reset_sync_held u_core_reset_held_sync (
+    .clk        (clk),
     .rst_n      (rst_n),
-    .rst_n_sync (core_rst_n_axi)
+    .hold_n     (core_rst_n_axi),
+    .rst_n_sync (core_rst_n)
   );
 
   // AXI clock
   xei_clock_divider u_clock_divider (
-    .clk       (clk),
-    .rst_n     (core_rst_n),
-    .scan_mode (scan_mode),
-    .axi_clk   (axi_clk),
-    .phase     (phase),
-    .axi_phase (axi_phase)
+    .clk        (clk),
+    .core_rst_n (core_rst_n_clk),
+    .axi_rst_n  (axi_rst_n_clk),
+    .scan_mode  (scan_mode),
+    .axi_clk    (axi_clk),
+    .phase      (phase),
+    .axi_phase  (axi_phase)
   );
 
   // Register file
diff -ruN a/rtl/xei_axi_regs.sv b/rtl/xei_axi_regs.sv
--- a/rtl/xei_axi_regs.sv
+++ b/rtl/xei_axi_regs.sv
@@ -112,7 +112,8 @@
 
   // Every ready is a register, gated only by the reset synchronizers, so no
   // AXI input reaches an AXI output. No transfer is accepted while either
-  // domain is in reset.
+  // domain is in reset. The core reset comes from a register on axi_clk, so
+  // the readies fall at an axi_clk edge, where the master sees them fall too.
   assign ready_gate    = axi_rst_n & core_rst_n;
   assign s_axi_awready = address_ready & ready_gate;
   assign s_axi_wready  = data_ready & ready_gate;
diff -ruN a/rtl/xei_clock_divider.sv b/rtl/xei_clock_divider.sv
--- a/rtl/xei_clock_divider.sv
+++ b/rtl/xei_clock_divider.sv
@@ -4,7 +4,8 @@
 
 module xei_clock_divider (
   input  logic clk,
-  input  logic rst_n,
+  input  logic core_rst_n,
+  input  logic axi_rst_n,
   input  logic scan_mode,
   output logic axi_clk,
   output logic phase,
@@ -12,28 +13,23 @@
 );
 
   logic divided;
+  logic both_released;
   logic started;
-  logic aligned;
-  logic realign;
 
-  // The divider has no reset and keeps running through a core reset.
-  // Its phase is set once in the second cycle after the reset ends,
-  // which can stretch one low phase of axi_clk to two clk cycles.
+  // The phase is set only while both domains are in reset, as at power-up,
+  // so that a reset of one domain alone never moves axi_clk. Until the
+  // first release axi_clk follows every edge of clk, which lets the AXI
+  // synchronizers take the core reset before the core leaves it. Both
+  // resets are asserted asynchronously, so their meeting passes two flops
+  // before it reaches the clock gate's enable.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      started <= 1'b0;
-      aligned <= 1'b0;
-    end else begin
-      started <= 1'b1;
-      aligned <= started;
-    end
+    both_released <= core_rst_n | axi_rst_n;
+    started       <= both_released;
   end
 
-  assign realign = started & !aligned;
-
   // Divide by two
   always_ff @(posedge clk) begin
-    if (realign) begin
+    if (!started) begin
       divided <= 1'b0;
     end else begin
       divided <= !divided;
@@ -41,12 +37,10 @@
   end
 
   // Core cycle that ends on a rising edge of axi_clk
-  assign phase = !divided & !realign;
+  assign phase = !divided;
 
   always_ff @(posedge clk) begin
-    if (rst_n && !started) begin
-      axi_phase <= 1'b0;
-    end else if (realign) begin
+    if (!started) begin
       axi_phase <= 1'b1;
     end else begin
       axi_phase <= divided;
diff -ruN a/rtl/xei_reset_sync_held.sv b/rtl/xei_reset_sync_held.sv
--- a/rtl/xei_reset_sync_held.sv
+++ b/rtl/xei_reset_sync_held.sv
@@ -0,0 +1,27 @@
+// ============================================================================
+// xei_reset_sync_held.sv : reset synchronizer with a held release
+// ============================================================================
+
+module xei_reset_sync_held (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic hold_n,
+  output logic rst_n_sync
+);
+
+  logic first_stage;
+
+  // Asynchronous assert. The first stage sets only once hold_n has been low
+  // since the reset began, so that a reset shorter than the path to hold_n
+  // and back is still held until hold_n has fallen and risen again.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_stage <= 1'b0;
+      rst_n_sync  <= 1'b0;
+    end else begin
+      first_stage <= first_stage | !hold_n;
+      rst_n_sync  <= first_stage & hold_n;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/xei_synchronizer.sv b/rtl/xei_synchronizer.sv
--- a/rtl/xei_synchronizer.sv
+++ b/rtl/xei_synchronizer.sv
@@ -0,0 +1,18 @@
+// ============================================================================
+// xei_synchronizer.sv : two-stage synchronizer without reset
+// ============================================================================
+
+module xei_synchronizer (
+  input  logic clk,
+  input  logic data,
+  output logic data_sync
+);
+
+  logic first_stage;
+
+  always_ff @(posedge clk) begin
+    first_stage <= data;
+    data_sync   <= first_stage;
+  end
+
+endmodule
