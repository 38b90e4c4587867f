diff -ru a/rtl/xei_normalizer.sv b/rtl/xei_normalizer.sv
--- a/rtl/xei_normalizer.sv
+++ b/rtl/xei_normalizer.sv
@@ -52,6 +52,7 @@
     logic        [31:0] half_mask;
     logic               half_bit;
     logic               rest_nonzero;
+    logic               far_below;
 
     assign sum          = sums[32*j +: 32];
     assign shifted      = 16'(sum >>> shift);
@@ -59,9 +60,16 @@
     assign half_bit     = |(sum & half_mask);
     assign rest_nonzero = |(sum & (half_mask - 32'd1));
 
+    // The shifted sum lies below -65,536 when a bit of 30:16+shift differs
+    // from its sign.
+    assign far_below    = sum[31] & |(~sum[30:16] & range_mask[14:0]);
+
     always_ff @(posedge clk) begin
       if (word_valid) begin
-        quotient[j]  <= shifted;
+        // Below the range the output is 0x8000 whatever the quotient, so
+        // far below it bit 15 is set. Stage 2 can then tell -32,769, which
+        // rounds up into the range, from a lower sum with the same low bits.
+        quotient[j]  <= {shifted[15] | far_below, shifted[14:0]};
         increment[j] <= half_bit & (!sum[31] | rest_nonzero);
         above[j]     <= !sum[31] & |(sum[30:15] & range_mask);
         below[j]     <= sum[31] & |(~sum[30:15] & range_mask);
@@ -97,9 +105,14 @@
     end
   end
 
-  // Coefficients clipped in stage 2
+  // Coefficients whose rounded value leaves 16 bits. Only 0x7FFF carries
+  // into bit 15 when rounded up, which leaves the range above it and comes
+  // back into it from -32,769.
   for (genvar j = 0; j < 4; j++) begin : g_clip
-    assign clip[j] = above[j] | below[j] | (increment[j] & (quotient[j] == 16'h7FFF));
+    logic [15:0] rounded;
+
+    assign rounded = quotient[j] + 16'(increment[j]);
+    assign clip[j] = above[j] | (below[j] ^ (rounded[15] & !quotient[j][15]));
   end
 
   assign clipped = shift_valid & |clip;
