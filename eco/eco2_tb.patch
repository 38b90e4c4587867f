diff -ru a/tb/xei_tb.sv b/tb/xei_tb.sv
--- a/tb/xei_tb.sv
+++ b/tb/xei_tb.sv
@@ -1802,19 +1802,16 @@
       return int'(rounded);
     endfunction
 
-    // The shifted sum is below the range before the rounding, or the
-    // rounded sum above it
+    // The rounded sum leaves 16 bits
     function bit clipped(longint total, int shift);
       longint rounded;
-      longint shifted;
-      shifted = total >>> shift;
       if (shift == 0)
         rounded = total;
       else if (total >= 0)
         rounded = (total + (longint'(1) << (shift - 1))) >>> shift;
       else
         rounded = (total + (longint'(1) << (shift - 1)) - 1) >>> shift;
-      return rounded > 32767 || shifted < -32768;
+      return rounded > 32767 || rounded < -32768;
     endfunction
 
     // Live pass of the impulse capture built by the capture driver
@@ -1988,6 +1985,32 @@
         u_seed.shadow_valid[pair] = 1;
     endtask
 
+    // Identification of one victim with STATUS polled, ended by ABORT after
+    // the pass that holds the first clip, or after the first pass without one
+    task identify_to_clip(string capture, int victim, int shift);
+      bit flags [0:BEATS-1];
+      int stop = pass_start(1);
+
+      $readmemh(flag_path(case_name(capture, victim, shift)), flags);
+      for (int index = BEATS - 1; index >= 0; index--)
+        if (flags[index])
+          stop = pass_start(beat_pass(index) + 1);
+      set_feeds(capture, GAP_NONE);
+      identify_polled(victim, 0, shift, stop, case_name(capture, victim, shift));
+    endtask
+
+    // A group for each victim, so that every case shows in the log. The
+    // last STATUS read of a case is judged on a later axi_clk edge, so the
+    // group ends a few cycles after it.
+    task limit_cases(string capture, int shift, string what);
+      for (int victim = 0; victim < 4; victim++) begin
+        begin_group($sformatf("saturation, %s, %s", what, case_name(capture, victim, shift)));
+        identify_to_clip(capture, victim, shift);
+        step(8);
+        end_group();
+      end
+    endtask
+
     // Live pass of clip_above_v1_s0, ended by ABORT. With aim zero or more a
     // STATUS read is accepted on the first axi_clk edge from that many cycles
     // after the first capture beat. Gives the edge that first offered the
@@ -2083,17 +2106,37 @@
       bit          flag;
       bit          hit;
 
+      // Victims 0 to 3 reach -32,768.25, -32,768.5, -32,768.75 and exactly
+      // -32,768 after the shift, in beat 10 at shift 2 and in beat 12 at
+      // shift 14. Only the two that round to -32,769 clip.
+      limit_cases("low_limit", 2, "low limit");
+      limit_cases("low_limit_large", 14, "low limit");
+
+      // Victims 0 to 3 reach -98,304.25, -98,304.5, -98,304.75 and exactly
+      // -98,304 in beat 14, all clipped. The first three have the low 16
+      // bits of -32,769 before the rounding.
+      limit_cases("low_alias", 2, "far below the range");
+
+      // Victims 0 to 3 reach -32,768.25 at shift 10 in beat 8, where bit 15
+      // of the quotient is bit 25 of the sum, and -98,304.25 at shift 9 in
+      // beat 16, whose only zero bit above the quotient is bit 25. Only the
+      // second clips. Victim v has the sum in coefficient v of the beat.
+      limit_cases("low_limit_bit25", 10, "low limit");
+      limit_cases("low_alias_bit25", 9, "far below the range");
+
       // Every response of the captures is alike, so one response shows
-      // each limit. The clips lie in beat 74 (pass 4) above the range, in
-      // beat 29 (pass 1) below it and in beat 253 (pass 15) by rounding.
+      // each limit. Victim v meets the clip above the range in response
+      // (1 - v) mod 4 and the clip by rounding in response (2 - v) mod 4,
+      // so each victim finds them in other passes. The clip below the range
+      // lies in beat 29 (pass 1).
       begin_group("saturation, limits reached exactly and no clip");
       set_feeds("clip_exact", GAP_NONE);
       identify_polled(0, 0, 0, pass_start(RESPONSE_PASSES), "exact limits");
       end_group();
 
       begin_group("saturation, clip above the range");
-      set_feeds("clip_above", GAP_NONE);
-      identify_polled(0, 0, 0, pass_start(6), "clip above");
+      for (int victim = 0; victim < 4; victim++)
+        identify_to_clip("clip_above", victim, 0);
       end_group();
 
       begin_group("saturation, clip below the range");
@@ -2101,16 +2144,24 @@
       identify_polled(2, 0, 0, pass_start(3), "clip below");
       end_group();
 
-      // The shifted sum is -32,769 and rounds to -32,768, which the
-      // normalizer takes as below the range
+      // The shifted sum is -32,769 and rounds to -32,768, which is not
+      // saturated
       begin_group("saturation, below the range before the rounding");
       set_feeds("clip_band", GAP_NONE);
       identify_polled(2, 0, 3, pass_start(3), "below before rounding");
       end_group();
 
+      begin_group("saturation, largest positive sums at shifts 0, 14 and 15");
+      for (int victim = 0; victim < 4; victim++) begin
+        identify_to_clip("sat_pos", victim, 0);
+        identify_to_clip("sat_pos", victim, 14);
+        identify_to_clip("sat_pos", victim, 15);
+      end
+      end_group();
+
       begin_group("saturation, clip by rounding up past the limit");
-      set_feeds("clip_round", GAP_NONE);
-      identify_polled(3, 0, 1, BEATS, "rounding up");
+      for (int victim = 0; victim < 4; victim++)
+        identify_to_clip("clip_round", victim, 1);
       end_group();
 
       // Victim 3 holds the words of the last identification
@@ -2342,7 +2393,7 @@
       "all_victims":   cycle_limit = 200_000;
       "normalizer":    cycle_limit = 40_000;
       "capture_gaps":  cycle_limit = 160_000;
-      "saturation":    cycle_limit = 280_000;
+      "saturation":    cycle_limit = 530_000;
       default:         cycle_limit = 70_000;
     endcase
 
diff -ru a/tb/xei_tb_pkg.sv b/tb/xei_tb_pkg.sv
--- a/tb/xei_tb_pkg.sv
+++ b/tb/xei_tb_pkg.sv
@@ -186,6 +186,11 @@
     return $sformatf("%s_v%0d_s%0d", capture, victim, shift);
   endfunction
 
+  // Saturation flags of a case by the exact rule of release 1.6
+  function automatic string flag_path(string name);
+    return case_path("flag", {"eco2_", name});
+  endfunction
+
   // --------------------------------------------------------------------------
   // Random numbers
   // --------------------------------------------------------------------------
diff -ru a/tb/xei_tb_seed.sv b/tb/xei_tb_seed.sv
--- a/tb/xei_tb_seed.sv
+++ b/tb/xei_tb_seed.sv
@@ -109,7 +109,7 @@
       expected_store.push_back(store);
     end
     if (kind == "seed") begin
-      $readmemh(case_path("flag", name), flag_image);
+      $readmemh(flag_path(name), flag_image);
       foreach (flag_image[index])
         saturated_ahead.push_back(flag_image[index]);
     end
