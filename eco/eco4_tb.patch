diff -ru a/tb/xei_tb_axi.sv b/tb/xei_tb_axi.sv
--- a/tb/xei_tb_axi.sv
+++ b/tb/xei_tb_axi.sv
@@ -223,6 +223,7 @@
   longint      release_tick = 0;
   int          ready_ticks = 0;
   int          axi_reset_ticks = 0;
+  int          core_reset_ticks = 0;
 
   bit          b_held = 0;
   bit          r_held = 0;
@@ -264,15 +265,19 @@
 
     axi_reset_ticks = 0;
 
-    // Core reset holds the ready outputs low
+    // Core reset holds the ready outputs low from the second axi_clk edge
+    // after rst_n falls, at which it reaches the AXI side
     if (!s_rst_n) begin
-      if (s_awready || s_wready || s_arready)
+      if (core_reset_ticks >= 2 && (s_awready || s_wready || s_arready))
         fail($sformatf("ready high during the core reset (awready %0d wready %0d arready %0d)",
                        s_awready, s_wready, s_arready));
+      if (core_reset_ticks < 2)
+        core_reset_ticks++;
       if (read_pending && !s_rvalid && read_address >= ADDR_WINDOW)
         read_reset_hit = 1;
       ready_ticks = 0;
     end else begin
+      core_reset_ticks = 0;
       if (ready_ticks == 0)
         release_tick = tick;
       if (ready_ticks < 1000)
