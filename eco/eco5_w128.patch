diff -ruN a/w128/rtl/xei.sv b/w128/rtl/xei.sv
--- a/w128/rtl/xei.sv
+++ b/w128/rtl/xei.sv
@@ -59,6 +59,7 @@
   logic                  axi_clk;
   logic                  axi_domain_rst_n;
   logic                  core_rst_n_axi;
+  logic                  axi_divided;
   logic                  phase;
 
   // Register file to core
@@ -167,9 +168,13 @@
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
 
@@ -198,13 +203,14 @@
 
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
@@ -214,6 +220,7 @@
     .axi_clk             (axi_clk),
     .axi_rst_n           (axi_domain_rst_n),
     .core_rst_n          (core_rst_n_axi),
+    .axi_divided         (axi_divided),
     .s_axi_awvalid       (s_axi_awvalid),
     .s_axi_awready       (s_axi_awready),
     .s_axi_awaddr        (s_axi_awaddr),
