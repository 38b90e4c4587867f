diff -ru a/tb/xei_tb.sv b/tb/xei_tb.sv
--- a/tb/xei_tb.sv
+++ b/tb/xei_tb.sv
@@ -238,16 +238,16 @@
   // ==========================================================================
   // STATUS.saturated against the model
   // ==========================================================================
-  // Every STATUS read is judged by the edge that accepted it. A START or
-  // REPLAY answered OKAY clears the flag on its edge, as the core reset does.
-  // In an identification the flag must be set once a beat with a clip has
-  // been offered, and may be set only by words that can have left the
+  // Every STATUS read is judged by the edge that accepted it. A START
+  // answered OKAY clears the flag on its edge, as the core reset does. A
+  // REPLAY leaves it as it was, so it opens no context. In an
+  // identification the flag must be set once a beat with a clip has been
+  // offered, and may be set only by words that can have left the
   // normalizer: the beats offered and the next few. An ABORT fixes that
-  // bound at its edge, and a replay keeps the flag at 0.
+  // bound at its edge.
   localparam int CONTEXT_RESET   = 0;
   localparam int CONTEXT_START   = 1;
-  localparam int CONTEXT_REPLAY  = 2;
-  localparam int CONTEXT_UNKNOWN = 3;
+  localparam int CONTEXT_UNKNOWN = 2;
 
   longint      context_cycles [$];
   int          context_kinds [$];
@@ -286,8 +286,6 @@
       abort_cycles.push_back(flag_write_cycle);
     else if (flag_write_data[1:0] == 2'b01)
       add_context(flag_write_cycle, CONTEXT_START);
-    else if (flag_write_data[1:0] == 2'b10)
-      add_context(flag_write_cycle, CONTEXT_REPLAY);
   endfunction
 
   function automatic bit aborted_between(longint first, longint last, output longint at);
@@ -685,7 +683,9 @@
       end
       end_group();
 
-      // Replays of victims 1 to 3 meet pauses and random backpressure
+      // Replays of victims 1 to 3 meet pauses and random backpressure. The
+      // identification clipped coefficients of victim 0, and the replays
+      // keep the flag set.
       begin_group("all victims, replay of each victim");
       for (int victim = 0; victim < 4; victim++) begin
         u_seed.ready_mode = victim == 0 ? READY_HIGH : (victim == 2 ? READY_PAUSE : READY_RANDOM);
@@ -694,12 +694,15 @@
         write_config(victim, 1, 3);
         command(CMD_REPLAY, OKAY);
         read_status(status);
-        check(status[ST_BUSY] && status[ST_REPLAYING] && status_victim(status) == victim,
-              $sformatf("replay of victim %0d: STATUS %s while running", victim, status_text(status)));
+        check(status[ST_BUSY] && status[ST_REPLAYING] && status_victim(status) == victim && status[ST_SATURATED],
+              $sformatf("replay of victim %0d: STATUS %s saturated %0d while running", victim, status_text(status),
+                        status[ST_SATURATED]));
         wait_command_end(16 * BEATS, $sformatf("replay of victim %0d", victim));
         read_status(status);
-        check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'(victim) << 8) | (32'd15 << 10)),
-              $sformatf("replay of victim %0d: STATUS %s at the end", victim, status_text(status)));
+        check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'(victim) << 8) | (32'd15 << 10)) &&
+              status[ST_SATURATED],
+              $sformatf("replay of victim %0d: STATUS %s saturated %0d at the end", victim, status_text(status),
+                        status[ST_SATURATED]));
       end
       u_seed.ready_mode = READY_HIGH;
       end_group();
@@ -865,7 +868,9 @@
       logic [31:0] status;
       logic [31:0] value;
       logic [1:0]  resp;
+      logic [1:0]  read_resp;
       longint      accepted;
+      longint      read_accepted;
       int          word;
 
       // The reset comes 0 to 2 axi_clk cycles after acceptance, before the
@@ -923,6 +928,8 @@
       check(u_seed.taken_total == 0, "seed beats after a core reset in the live pass");
       end_group();
 
+      // chan2_v2_s10 clips in beat 17, so the flag is set before the reset.
+      // An ID read is offered with the START.
       begin_group("core reset with a seed beat on offer");
       u_seed.begin_command();
       u_seed.expect_file("seed", "chan2_v2_s10", 0);
@@ -931,18 +938,26 @@
       u_capture.send(GAP_NONE, 2, 0, 0);
       hold_beat(pass_start(2) + 5, 4 * PASS_LIMIT, "core reset");
       step(10);
+      expect_flag(1, "clip taken before the core reset");
       fork
         core_reset_pulse(12);
         begin
           step(2);
           u_axi.write(ADDR_COMMAND, CMD_START, 4'hF, resp, accepted);
         end
+        begin
+          step(2);
+          u_axi.read(ADDR_ID, data, read_resp, read_accepted);
+        end
       join
       u_seed.hold_at = -1;
       check(resp == OKAY, $sformatf("START offered during the core reset: response %0d", resp));
       check(accepted - release_tick <= 4,
             $sformatf("START offered during the core reset accepted %0d axi_clk cycles after its end",
                       accepted - release_tick));
+      check(read_resp == OKAY && data == ID_VALUE && read_accepted - release_tick <= 4,
+            $sformatf("ID read offered during the core reset: %08h response %0d, accepted %0d axi_clk cycles after its end",
+                      data, read_resp, read_accepted - release_tick));
       check(u_seed.drop_expected() == BEATS - pass_start(2) - 5, "beats taken before the core reset");
       end_group();
 
@@ -953,20 +968,31 @@
       u_capture.send(GAP_NONE, 3, 0, 0);
       wait_command_end(8 * PASSES * PASS_LIMIT, "after the core reset");
       read_status(status);
-      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'd2 << 8) | (32'd15 << 10)),
-            $sformatf("STATUS %s at the end", status_text(status)));
+      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'd2 << 8) | (32'd15 << 10)) && status[ST_SATURATED],
+            $sformatf("STATUS %s saturated %0d at the end", status_text(status), status[ST_SATURATED]));
       read_register(ADDR_PASS_COUNT, data);
       check(data == PASSES, $sformatf("PASS_COUNT %0d, expected %0d", data, PASSES));
       end_group();
 
+      // The identification left the flag set. A STATUS read offered during
+      // the reset is the first access after it.
       begin_group("core reset while idle, coefficients kept");
-      core_reset_pulse(8);
-      u_axi.wait_ticks(4);
+      fork
+        core_reset_pulse(8);
+        begin
+          step(2);
+          u_axi.read(ADDR_STATUS, status, resp, accepted);
+        end
+      join
+      check(resp == OKAY && accepted - release_tick <= 4 && (status & STATUS_MASK) == 0 && !status[ST_SATURATED],
+            $sformatf("STATUS read offered during the core reset: STATUS %s saturated %0d, accepted %0d axi_clk cycles after its end",
+                      status_text(status), status[ST_SATURATED], accepted - release_tick));
       u_axi.read_expect(window_address(2, 131, 1), 32'(u_seed.shadow[2][131] >> 32), OKAY);
       u_seed.begin_command();
       u_seed.expect_replay(2);
       command(CMD_REPLAY, OKAY);
       wait_command_end(4 * BEATS, "replay after the core reset");
+      expect_flag(0, "replay after the core reset");
       end_group();
 
       // The held channel is kept through the reset. Its partner comes after
@@ -1048,19 +1074,37 @@
             $sformatf("read offered during the AXI reset accepted %0d axi_clk cycles after its end",
                       accepted - release_tick));
 
-      // Word q of pass q waits on the link while the AXI reset pulses
+      // Word q of pass q waits on the link while the AXI reset pulses. A
+      // read offered during each pulse is accepted in the first cycle after
+      // it, STATUS in even passes and ID in odd ones. chan3_v3_s10 clips in
+      // beat 18, in pass 0, so from pass 1 on the flag is set.
       for (int pass = 0; pass < PASSES; pass++) begin
         word = pass % pass_beats(pass);
         hold_beat(pass_start(pass) + word, 4 * PASS_LIMIT, "AXI reset");
-        axi_reset_pulse(6);
+        fork
+          axi_reset_pulse(6);
+          begin
+            step(3);
+            u_axi.read(pass % 2 ? ADDR_ID : ADDR_STATUS, data, resp, accepted);
+          end
+        join
+        check(resp == OKAY && accepted - release_tick == 3,
+              $sformatf("pass %0d: read offered during the AXI reset, response %0d, accepted %0d axi_clk cycles after its end",
+                        pass, resp, accepted - release_tick));
+        if (pass % 2)
+          check(data == ID_VALUE, $sformatf("pass %0d: ID %08h in the first cycle after the AXI reset", pass, data));
+        else
+          check(data[ST_BUSY] && data[ST_SATURATED] == (pass > 0),
+                $sformatf("pass %0d: STATUS %s saturated %0d in the first cycle after the AXI reset", pass,
+                          status_text(data), data[ST_SATURATED]));
         step(4);
         u_seed.hold_at = -1;
       end
       u_axi.write_expect(ADDR_CONFIG, config_value(1, 1, 7), 4'hF, OKAY);
       wait_command_end(4 * PASS_LIMIT, "AXI reset");
       read_status(status);
-      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'd3 << 8) | (32'd15 << 10)),
-            $sformatf("STATUS %s at the end", status_text(status)));
+      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'd3 << 8) | (32'd15 << 10)) && status[ST_SATURATED],
+            $sformatf("STATUS %s saturated %0d at the end", status_text(status), status[ST_SATURATED]));
       read_register(ADDR_PASS_COUNT, data);
       check(data == PASSES, $sformatf("PASS_COUNT %0d after AXI resets, expected %0d", data, PASSES));
       u_axi.read_expect(ADDR_CONFIG, config_value(1, 1, 7), OKAY);
@@ -1124,9 +1168,9 @@
         u_axi.read_expect(ADDR_CONFIG, value, OKAY);
       end
       read_status(status);
-      check(!status[ST_BUSY] && u_seed.taken_total == beats,
-            $sformatf("STATUS %s and %0d seed beats after the AXI resets with a write channel held",
-                      status_text(status), u_seed.taken_total - beats));
+      check(!status[ST_BUSY] && status[ST_SATURATED] && u_seed.taken_total == beats,
+            $sformatf("STATUS %s saturated %0d and %0d seed beats after the AXI resets with a write channel held",
+                      status_text(status), status[ST_SATURATED], u_seed.taken_total - beats));
       end_group();
     endtask
 
@@ -1612,8 +1656,9 @@
     // ------------------------------------------------------------------------
     // STATUS read against a REPLAY in one of the orders of command_against_read.
     // From the edge of the REPLAY on, the pass field still gives the pass of
-    // the last identification.
-    task status_against_replay(int order, int victim, int last_pass, string what);
+    // the last identification, and in every order the flag reads as the
+    // identification left it.
+    task status_against_replay(int order, int victim, int last_pass, bit saturated, string what);
       logic [31:0] status;
       logic [1:0]  resp;
       logic [1:0]  read_resp;
@@ -1643,6 +1688,9 @@
       else
         check(!status[ST_BUSY] && status_pass(status) == last_pass,
               $sformatf("%s: read before REPLAY gave STATUS %s", what, status_text(status)));
+      check(status[ST_SATURATED] == saturated,
+            $sformatf("%s: read %0d axi_clk cycles after REPLAY gave saturated %0d, expected %0d", what,
+                      read_accepted - accepted, status[ST_SATURATED], saturated));
       wait_command_end(4 * BEATS, what);
     endtask
 
@@ -1685,8 +1733,19 @@
       identify(0, 0, 11, 1, "first pass");
       u_seed.skip_data = 1;
       for (int order = 0; order < 3; order++)
-        status_against_replay(order, 0, 1, $sformatf("STATUS order %0d", order));
+        status_against_replay(order, 0, 1, 0, $sformatf("STATUS order %0d", order));
+      u_seed.skip_data = 0;
+      end_group();
+
+      // clip_above_v1_s0 clips in beat 10, in the live pass
+      begin_group("STATUS read with a REPLAY, flag set");
+      set_feeds("clip_above", GAP_NONE);
+      identify(1, 0, 0, 1, "first pass with a clip");
+      u_seed.skip_data = 1;
+      for (int order = 0; order < 3; order++)
+        status_against_replay(order, 1, 1, 1, $sformatf("STATUS order %0d, flag set", order));
       u_seed.skip_data = 0;
+      set_feeds("rand0", GAP_NONE);
       end_group();
 
       begin_group("counters read with a START");
@@ -2054,24 +2113,16 @@
       u_seed.shadow_valid[1] = 0;
     endtask
 
-    task set_flag(string what);
-      longint offer;
-      longint first;
-      longint read_at;
-      bit     flag;
-      clip_live_pass(-1, 0, offer, first, read_at, flag);
-      expect_flag(1, what);
-    endtask
-
     // STATUS read against a command in one of the orders of
-    // status_against_start, with the flag set before. A command that takes
-    // effect clears it on its edge.
-    task flag_against_command(logic [31:0] bits, int order, logic [1:0] expected, string what);
+    // status_against_start, with the flag equal to held before. Only a
+    // START answered OKAY clears it, on the edge that accepts it.
+    task flag_against_command(logic [31:0] bits, int order, logic [1:0] expected, bit held, string what);
       logic [31:0] status;
       logic [1:0]  resp;
       logic [1:0]  read_resp;
       longint      accepted;
       longint      read_accepted;
+      bit          cleared;
 
       fork
         begin
@@ -2089,9 +2140,32 @@
             read_accepted - accepted == (order == 0 ? 0 : (order == 1 ? -1 : 1)),
             $sformatf("%s: responses %0d and %0d, read accepted %0d axi_clk cycles after the command", what,
                       resp, read_resp, read_accepted - accepted));
-      check(status[ST_SATURATED] == (read_accepted < accepted || expected != OKAY),
-            $sformatf("%s: read %0d axi_clk cycles after the command gave saturated %0d", what,
-                      read_accepted - accepted, status[ST_SATURATED]));
+      cleared = bits == CMD_START && expected == OKAY && read_accepted >= accepted;
+      check(status[ST_SATURATED] == (held && !cleared),
+            $sformatf("%s: read %0d axi_clk cycles after the command gave saturated %0d, expected %0d", what,
+                      read_accepted - accepted, status[ST_SATURATED], held && !cleared));
+    endtask
+
+    // REPLAY of victim 3 against a STATUS read in each order, with the flag
+    // at held. The flag keeps that value on the REPLAY's edge, while the
+    // replay runs and after it.
+    task replay_keeps_flag(bit held, string what);
+      logic [31:0] status;
+      string       name;
+
+      for (int order = 0; order < 3; order++) begin
+        name = $sformatf("%s, REPLAY order %0d", what, order);
+        write_config(3, 0, 0);
+        u_seed.begin_command();
+        u_seed.expect_replay(3);
+        flag_against_command(CMD_REPLAY, order, OKAY, held, name);
+        read_status(status);
+        check(status[ST_REPLAYING] && status[ST_SATURATED] == held,
+              $sformatf("%s: STATUS %s saturated %0d while replaying, expected %0d", name, status_text(status),
+                        status[ST_SATURATED], held));
+        wait_command_end(4 * BEATS, name);
+        expect_flag(held, {name, ", after"});
+      end
     endtask
 
     task run_saturation();
@@ -2164,33 +2238,35 @@
         identify_to_clip("clip_round", victim, 1);
       end_group();
 
-      // Victim 3 holds the words of the last identification
-      begin_group("saturation, REPLAY clears on its edge");
-      for (int order = 0; order < 3; order++) begin
-        if (order > 0)
-          set_flag($sformatf("REPLAY order %0d, before", order));
-        write_config(3, 0, 0);
-        u_seed.begin_command();
-        u_seed.expect_replay(3);
-        flag_against_command(CMD_REPLAY, order, OKAY, $sformatf("REPLAY order %0d", order));
-        read_status(status);
-        check(status[ST_REPLAYING] && !status[ST_SATURATED],
-              $sformatf("REPLAY order %0d: STATUS %s saturated %0d while replaying", order, status_text(status),
-                        status[ST_SATURATED]));
-        wait_command_end(4 * BEATS, $sformatf("REPLAY order %0d", order));
-        expect_flag(0, $sformatf("REPLAY order %0d, after", order));
-      end
+      // Victim 3 holds the words of clip_round_v3_s1, whose clip in beat 253
+      // set the flag
+      begin_group("saturation, REPLAY after an identification with a clip");
+      replay_keeps_flag(1, "after a clip");
       end_group();
 
+      // The first START meets the flag that the replays kept. Before each
+      // later one, the live pass of clip_above_v1_s0 is polled from its
+      // START. The flag must read 0 until the clip in beat 10 comes near
+      // and 1 once that beat is taken.
       begin_group("saturation, START clears on its edge");
       for (int order = 0; order < 3; order++) begin
-        set_flag($sformatf("START order %0d, before", order));
-        flag_against_command(CMD_START, order, OKAY, $sformatf("START order %0d", order));
+        if (order > 0) begin
+          set_feeds("clip_above", GAP_NONE);
+          identify_polled(1, 0, 0, pass_start(1), $sformatf("START order %0d, before", order));
+        end
+        flag_against_command(CMD_START, order, OKAY, 1, $sformatf("START order %0d", order));
+        expect_flag(0, $sformatf("START order %0d, no capture", order));
         abort_command($sformatf("START order %0d", order));
         expect_flag(0, $sformatf("START order %0d, after ABORT", order));
       end
       end_group();
 
+      begin_group("saturation, REPLAY after an identification without a clip");
+      set_feeds("clip_exact", GAP_NONE);
+      identify_polled(0, 0, 0, pass_start(1), "exact limits, live pass");
+      replay_keeps_flag(0, "no clip");
+      end_group();
+
       // The offer edge of the clip is measured once, then aimed at. The
       // capture starts one cycle later in each further try, so that the edge
       // falls on an axi_clk edge in one of them.
@@ -2224,13 +2300,13 @@
       expect_flag(1, "REPLAY while busy");
       command(CMD_START | CMD_REPLAY, SLVERR);
       expect_flag(1, "START and REPLAY while busy");
-      flag_against_command(CMD_START, 0, SLVERR, "START while busy, read on its edge");
-      flag_against_command(CMD_REPLAY, 0, SLVERR, "REPLAY while busy, read on its edge");
+      flag_against_command(CMD_START, 0, SLVERR, 1, "START while busy, read on its edge");
+      flag_against_command(CMD_REPLAY, 0, SLVERR, 1, "REPLAY while busy, read on its edge");
       wait_beats(pass_start(1), 4 * PASS_LIMIT, "rejected commands");
       abort_command("rejected commands");
       u_seed.shadow_valid[1] = 0;
       expect_flag(1, "after ABORT");
-      flag_against_command(CMD_START | CMD_REPLAY, 0, SLVERR, "START and REPLAY while idle, read on its edge");
+      flag_against_command(CMD_START | CMD_REPLAY, 0, SLVERR, 1, "START and REPLAY while idle, read on its edge");
       command(CMD_ABORT, OKAY);
       expect_flag(1, "ABORT while idle");
       command(CMD_ABORT | CMD_START, OKAY);
@@ -2239,8 +2315,11 @@
       expect_flag(1, "START without its strobe");
       command(CMD_START, OKAY);
       expect_flag(0, "START accepted");
+      flag_against_command(CMD_REPLAY, 0, SLVERR, 0, "REPLAY while busy, flag clear, read on its edge");
       abort_command("START with no capture");
       expect_flag(0, "ABORT with no capture");
+      flag_against_command(CMD_START | CMD_REPLAY, 0, SLVERR, 0,
+                           "START and REPLAY while idle, flag clear, read on its edge");
       end_group();
 
       begin_group("saturation, ABORT");
diff -ru a/tb/xei_tb_pkg.sv b/tb/xei_tb_pkg.sv
--- a/tb/xei_tb_pkg.sv
+++ b/tb/xei_tb_pkg.sv
@@ -64,7 +64,8 @@
   localparam logic [15:0] ADDR_PASS_COUNT   = 16'h001C;
   localparam logic [15:0] ADDR_WINDOW       = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE          = 32'h5845_4901;
+  // Revision 2 in bits 7:0 from release 1.8
+  localparam logic [31:0] ID_VALUE          = 32'h5845_4902;
   localparam logic [31:0] CONFIG_MASK       = 32'h0000_0F07;
 
   localparam logic [31:0] CMD_START         = 32'h1;
