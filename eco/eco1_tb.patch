diff -ru a/tb/xei_tb.sv b/tb/xei_tb.sv
--- a/tb/xei_tb.sv
+++ b/tb/xei_tb.sv
@@ -210,6 +210,7 @@
   endfunction
 
   task automatic finish_run();
+    $display("STATUS.saturated judged on %0d reads", flag_reads);
     $display("RUN %s: %0d checks, %0d errors, %0d cycles", test_name, all_checks(),
              all_errors(), cycle);
     if (all_errors() == 0)
@@ -234,6 +235,159 @@
     end
   end
 
+  // ==========================================================================
+  // STATUS.saturated against the model
+  // ==========================================================================
+  // Every STATUS read is judged by the edge that accepted it. A START or
+  // REPLAY answered OKAY clears the flag on its edge, as the core reset does.
+  // In an identification the flag must be set once a beat with a clip has
+  // been offered, and may be set only by words that can have left the
+  // normalizer: the beats offered and the next few. An ABORT fixes that
+  // bound at its edge, and a replay keeps the flag at 0.
+  localparam int CONTEXT_RESET   = 0;
+  localparam int CONTEXT_START   = 1;
+  localparam int CONTEXT_REPLAY  = 2;
+  localparam int CONTEXT_UNKNOWN = 3;
+
+  longint      context_cycles [$];
+  int          context_kinds [$];
+  longint      abort_cycles [$];
+  bit          core_in_reset = 0;
+
+  bit          flag_write_open = 0;
+  longint      flag_write_cycle;
+  logic [15:0] flag_write_address;
+  logic [31:0] flag_write_data;
+  logic [3:0]  flag_write_strobe;
+  bit          flag_read_open = 0;
+  longint      flag_read_cycle;
+  logic [15:0] flag_read_address;
+  longint      judge_cycles [$];
+  logic [31:0] judge_data [$];
+  int          flag_reads = 0;
+  longint      status_read_cycle = -1;
+
+  function automatic void add_context(longint at, int kind);
+    int index = context_cycles.size();
+    while (index > 0 && context_cycles[index - 1] > at)
+      index--;
+    context_cycles.insert(index, at);
+    context_kinds.insert(index, kind);
+  endfunction
+
+  function automatic bit command_write();
+    return flag_write_address == ADDR_COMMAND && flag_write_strobe[0] && flag_write_data[2:0] != 0;
+  endfunction
+
+  function automatic void command_answered(logic [1:0] resp);
+    if (!command_write() || resp != OKAY)
+      return;
+    if (flag_write_data[2])
+      abort_cycles.push_back(flag_write_cycle);
+    else if (flag_write_data[1:0] == 2'b01)
+      add_context(flag_write_cycle, CONTEXT_START);
+    else if (flag_write_data[1:0] == 2'b10)
+      add_context(flag_write_cycle, CONTEXT_REPLAY);
+  endfunction
+
+  function automatic bit aborted_between(longint first, longint last, output longint at);
+    foreach (abort_cycles[index])
+      if (abort_cycles[index] >= first && abort_cycles[index] <= last) begin
+        at = abort_cycles[index];
+        return 1;
+      end
+    return 0;
+  endfunction
+
+  function automatic void judge_saturated(longint at, logic [31:0] status);
+    int     index = context_cycles.size() - 1;
+    longint start;
+    longint abort_at;
+    bit     low = 0;
+    bit     high = 0;
+    string  model;
+
+    while (index >= 0 && context_cycles[index] > at)
+      index--;
+    if (index >= 0 && context_kinds[index] == CONTEXT_UNKNOWN)
+      return;
+    if (index >= 0 && context_kinds[index] == CONTEXT_START) begin
+      start = context_cycles[index];
+      low   = u_seed.clip_offered(start, at);
+      if (u_seed.flags_emptied(start, at))
+        high = low;
+      else if (aborted_between(start, at, abort_at))
+        high = low | u_seed.ahead_at(abort_at);
+      else
+        high = low | u_seed.ahead_at(at);
+    end
+    flag_reads++;
+    if (low)
+      model = "1";
+    else if (high)
+      model = "0 or 1";
+    else
+      model = "0";
+    check(status[ST_SATURATED] >= low && status[ST_SATURATED] <= high,
+          $sformatf("STATUS read at cycle %0d: saturated %0d, the model gives %s", at, status[ST_SATURATED], model));
+  endfunction
+
+  function automatic void saturation_edge();
+    longint at = u_axi.cycle;
+
+    // An AXI reset drops the transfers in progress, so a command whose
+    // response is lost leaves the flag unknown until the next one.
+    if (!u_axi.s_axi_rst_n) begin
+      if (flag_write_open && command_write())
+        add_context(flag_write_cycle, CONTEXT_UNKNOWN);
+      flag_write_open = 0;
+      flag_read_open  = 0;
+      return;
+    end
+
+    if (u_axi.b_fire && flag_write_open) begin
+      flag_write_open = 0;
+      command_answered(u_axi.b_resp);
+    end
+    if (u_axi.write_fire) begin
+      flag_write_open    = 1;
+      flag_write_cycle   = at;
+      flag_write_address = u_axi.write_address;
+      flag_write_data    = u_axi.write_data;
+      flag_write_strobe  = u_axi.write_strobe;
+    end
+    if (u_axi.r_fire && flag_read_open) begin
+      flag_read_open = 0;
+      if (flag_read_address == ADDR_STATUS && u_axi.r_resp == OKAY) begin
+        judge_cycles.push_back(flag_read_cycle);
+        judge_data.push_back(u_axi.r_data);
+      end
+    end
+    if (u_axi.ar_fire) begin
+      flag_read_open    = 1;
+      flag_read_cycle   = at;
+      flag_read_address = u_axi.s_araddr;
+      if (u_axi.s_araddr == ADDR_STATUS)
+        status_read_cycle = at;
+    end
+
+    // A read waits for the response of a command accepted up to its edge
+    while (judge_cycles.size() > 0 && !(flag_write_open && command_write() && flag_write_cycle <= judge_cycles[0]))
+      judge_saturated(judge_cycles.pop_front(), judge_data.pop_front());
+  endfunction
+
+  always @(u_axi.axi_tick)
+    if (u_axi.judging)
+      saturation_edge();
+
+  // A read accepted on the edge before the core reset asserts still sees
+  // the flag, so the reset counts from the next edge.
+  always @(negedge clk) begin
+    if (u_axi.judging && rst_n === 1'b0 && !core_in_reset)
+      add_context(u_axi.cycle + 1, CONTEXT_RESET);
+    core_in_reset = rst_n === 1'b0;
+  end
+
   // Tasks of a class become procedures of their own in the simulator, so the
   // runs, which call the bus tasks many times, compile quickly.
   class run_steps;
@@ -1648,23 +1802,42 @@
       return int'(rounded);
     endfunction
 
+    // The shifted sum is below the range before the rounding, or the
+    // rounded sum above it
+    function bit clipped(longint total, int shift);
+      longint rounded;
+      longint shifted;
+      shifted = total >>> shift;
+      if (shift == 0)
+        rounded = total;
+      else if (total >= 0)
+        rounded = (total + (longint'(1) << (shift - 1))) >>> shift;
+      else
+        rounded = (total + (longint'(1) << (shift - 1)) - 1) >>> shift;
+      return rounded > 32767 || shifted < -32768;
+    endfunction
+
     // Live pass of the impulse capture built by the capture driver
     task normalizer_impulse(int victim, int shift, logic [15:0] value);
       logic [63:0] data;
       int          pair;
       int          code;
       int          tap;
+      bit          clip;
 
       u_seed.begin_command();
       pair = victim;
       for (int group = PASS_BEATS - 1; group >= 0; group--) begin
         tap = 4 * group;
+        clip = 0;
         for (int j = 0; j < 4; j++) begin
           code = (SYMBOLS - 1 - (tap + j) + 7 * pair) % 16;
           data[16*j +: 16] = 16'(normalize(longint'(2 * code - 15) * longint'($signed(value)), shift));
+          clip |= clipped(longint'(2 * code - 15) * longint'($signed(value)), shift);
         end
         u_seed.expected.push_back(seed_beat(0, 2'(victim), 2'd0, 8'(tap), data));
         u_seed.expected_store.push_back(0);
+        u_seed.expect_saturation(clip);
       end
 
       write_config(victim, 0, shift);
@@ -1726,6 +1899,426 @@
             $sformatf("STATUS %s after the replay", status_text(status)));
       end_group();
     endtask
+
+    // ------------------------------------------------------------------------
+    // Run: saturation flag
+    // ------------------------------------------------------------------------
+    // The clip captures hold one sample on every pair at the last symbol and
+    // codes of level 1, with one code of level 3 that clips one coefficient
+    // of each victim. clip_above_v1_s0 has it in beat 10, in the live pass.
+    task expect_flag(bit expected, string what);
+      logic [31:0] status;
+      read_status(status);
+      check(status[ST_SATURATED] == expected,
+            $sformatf("%s: saturated %0d, expected %0d (STATUS %s)", what, status[ST_SATURATED], expected,
+                      status_text(status)));
+    endtask
+
+    // STATUS read back to back until count beats of the command are taken.
+    // Beat clip carries the command's first clip. A read offered after that
+    // beat was taken must see the flag set, and a read that returns while it
+    // is still FLIGHT_BEATS beats away must see it clear.
+    task poll_flag(int count, int clip, int limit_cycles, string what);
+      logic [31:0] status;
+      int          taken;
+      longint      start = cycle;
+      while (u_seed.command_beats < count && cycle - start < limit_cycles) begin
+        taken = u_seed.command_beats;
+        read_status(status);
+        if (clip >= 0 && taken > clip)
+          check(status[ST_SATURATED], $sformatf("%s: saturated 0 with beat %0d, the first clip, taken", what, clip));
+        else if (clip < 0 || u_seed.command_beats + u_seed.FLIGHT_BEATS <= clip)
+          check(!status[ST_SATURATED], $sformatf("%s: saturated 1 with %0d beats taken, first clip in beat %0d",
+                                                 what, u_seed.command_beats, clip));
+      end
+      check(u_seed.command_beats >= count,
+            $sformatf("%s: %0d of %0d seed beats after %0d cycles", what, u_seed.command_beats, count,
+                      limit_cycles));
+    endtask
+
+    // Identification of the feeds with STATUS read back to back while the
+    // passes drain. Below all its beats it is ended by ABORT once stop beats
+    // are taken, which is at a pass start, with no word left to drain. The
+    // flag then reads as the model gives it for those beats.
+    task identify_polled(int victim, bit all, int shift, int stop, string what);
+      logic [31:0] status;
+      int          first = all ? 0 : victim;
+      int          last  = all ? 3 : victim;
+      int          total = BEATS * (last - first + 1);
+      int          count;
+      int          clip;
+
+      u_seed.begin_command();
+      for (int pair = first; pair <= last; pair++) begin
+        count = stop - BEATS * (pair - first);
+        u_seed.expect_file("seed", case_name(feed_capture[pair], pair, shift), stop >= total,
+                           count > BEATS ? BEATS : (count < 0 ? 0 : count));
+      end
+      clip = u_seed.first_clip();
+      write_config(victim, all, shift);
+      command(CMD_START, OKAY);
+      step(2);
+      for (int pair = first; pair <= last && BEATS * (pair - first) < stop; pair++) begin
+        if (pair != first) begin
+          poll_flag(BEATS * (pair - first), clip, 20 * PASSES * PASS_LIMIT, what);
+          wait_status(32'h1 << ST_CAPTURING, 32'h1 << ST_CAPTURING, 400,
+                      $sformatf("%s, capture of victim %0d armed", what, pair), status);
+        end
+        u_capture.load(feed_capture[pair]);
+        u_capture.send(GAP_NONE, pair + 1, 0, 0);
+      end
+      poll_flag(stop < total ? stop : total, clip, 20 * PASSES * PASS_LIMIT, what);
+
+      if (stop < total) begin
+        abort_command(what);
+        for (int pair = first; pair <= last; pair++)
+          u_seed.shadow_valid[pair] = 0;
+        expect_flag(clip >= 0 && clip < stop, $sformatf("%s, ABORT after %0d beats, first clip in beat %0d", what,
+                                                        stop, clip));
+        return;
+      end
+
+      wait_command_end(8 * PASS_LIMIT, what);
+      read_status(status);
+      check((status & STATUS_MASK) == ((32'h1 << ST_DONE) | (32'(last) << 8) | (32'd15 << 10)) &&
+            status[ST_SATURATED] == (clip >= 0),
+            $sformatf("%s: STATUS %s saturated %0d at the end, first clip in beat %0d", what, status_text(status),
+                      status[ST_SATURATED], clip));
+      for (int pair = first; pair <= last; pair++)
+        u_seed.shadow_valid[pair] = 1;
+    endtask
+
+    // Live pass of clip_above_v1_s0, ended by ABORT. With aim zero or more a
+    // STATUS read is accepted on the first axi_clk edge from that many cycles
+    // after the first capture beat. Gives the edge that first offered the
+    // clip, the capture's first cycle, the read's edge and its flag.
+    task clip_live_pass(longint aim, int delay, output longint offer, output longint first,
+                        output longint read_at, output bit flag);
+      logic [31:0] status;
+      logic [1:0]  resp;
+      longint      accepted;
+      longint      target;
+
+      u_seed.begin_command();
+      u_seed.expect_file("seed", "clip_above_v1_s0", 0, pass_start(1));
+      write_config(1, 0, 0);
+      command(CMD_START, OKAY);
+      step(2 + delay);
+      u_capture.load("clip_above");
+      u_capture.send(GAP_NONE, 1, 0, 0);
+      first   = u_capture.first_cycle;
+      read_at = -1;
+      flag    = 0;
+      // axi_phase is high in a cycle that ends on an axi_clk edge
+      if (aim >= 0) begin
+        target = first + aim;
+        if ((target - u_axi.cycle) % 2 != 0 && !axi_phase)
+          target++;
+        else if ((target - u_axi.cycle) % 2 == 0 && axi_phase)
+          target++;
+        if (u_axi.cycle < target - 4) begin
+          while (u_axi.cycle < target - 4)
+            @(u_axi.axi_tick);
+          u_axi.read(ADDR_STATUS, status, resp, accepted);
+          read_at = status_read_cycle;
+          flag    = status[ST_SATURATED];
+        end
+      end
+      wait_beats(pass_start(1), 4 * PASS_LIMIT, "clip in the live pass");
+      offer = u_seed.saturated_offers.size() > 0 ? u_seed.saturated_offers[$] : -1;
+      check(offer >= first, "clip in the live pass: no offer of beat 10 logged");
+      abort_command("clip in the live pass");
+      u_seed.shadow_valid[1] = 0;
+    endtask
+
+    task set_flag(string what);
+      longint offer;
+      longint first;
+      longint read_at;
+      bit     flag;
+      clip_live_pass(-1, 0, offer, first, read_at, flag);
+      expect_flag(1, what);
+    endtask
+
+    // STATUS read against a command in one of the orders of
+    // status_against_start, with the flag set before. A command that takes
+    // effect clears it on its edge.
+    task flag_against_command(logic [31:0] bits, int order, logic [1:0] expected, string what);
+      logic [31:0] status;
+      logic [1:0]  resp;
+      logic [1:0]  read_resp;
+      longint      accepted;
+      longint      read_accepted;
+
+      fork
+        begin
+          if (order == 2)
+            @(u_axi.axi_tick);
+          u_axi.read(ADDR_STATUS, status, read_resp, read_accepted);
+        end
+        begin
+          if (order == 1)
+            @(u_axi.axi_tick);
+          u_axi.write(ADDR_COMMAND, bits, 4'hF, resp, accepted);
+        end
+      join
+      check(resp == expected && read_resp == OKAY &&
+            read_accepted - accepted == (order == 0 ? 0 : (order == 1 ? -1 : 1)),
+            $sformatf("%s: responses %0d and %0d, read accepted %0d axi_clk cycles after the command", what,
+                      resp, read_resp, read_accepted - accepted));
+      check(status[ST_SATURATED] == (read_accepted < accepted || expected != OKAY),
+            $sformatf("%s: read %0d axi_clk cycles after the command gave saturated %0d", what,
+                      read_accepted - accepted, status[ST_SATURATED]));
+    endtask
+
+    task run_saturation();
+      logic [31:0] status;
+      logic [31:0] held;
+      logic [1:0]  resp;
+      longint      accepted;
+      longint      offer;
+      longint      first;
+      longint      read_at;
+      longint      aim;
+      bit          flag;
+      bit          hit;
+
+      // Every response of the captures is alike, so one response shows
+      // each limit. The clips lie in beat 74 (pass 4) above the range, in
+      // beat 29 (pass 1) below it and in beat 253 (pass 15) by rounding.
+      begin_group("saturation, limits reached exactly and no clip");
+      set_feeds("clip_exact", GAP_NONE);
+      identify_polled(0, 0, 0, pass_start(RESPONSE_PASSES), "exact limits");
+      end_group();
+
+      begin_group("saturation, clip above the range");
+      set_feeds("clip_above", GAP_NONE);
+      identify_polled(0, 0, 0, pass_start(6), "clip above");
+      end_group();
+
+      begin_group("saturation, clip below the range");
+      set_feeds("clip_below", GAP_NONE);
+      identify_polled(2, 0, 0, pass_start(3), "clip below");
+      end_group();
+
+      // The shifted sum is -32,769 and rounds to -32,768, which the
+      // normalizer takes as below the range
+      begin_group("saturation, below the range before the rounding");
+      set_feeds("clip_band", GAP_NONE);
+      identify_polled(2, 0, 3, pass_start(3), "below before rounding");
+      end_group();
+
+      begin_group("saturation, clip by rounding up past the limit");
+      set_feeds("clip_round", GAP_NONE);
+      identify_polled(3, 0, 1, BEATS, "rounding up");
+      end_group();
+
+      // Victim 3 holds the words of the last identification
+      begin_group("saturation, REPLAY clears on its edge");
+      for (int order = 0; order < 3; order++) begin
+        if (order > 0)
+          set_flag($sformatf("REPLAY order %0d, before", order));
+        write_config(3, 0, 0);
+        u_seed.begin_command();
+        u_seed.expect_replay(3);
+        flag_against_command(CMD_REPLAY, order, OKAY, $sformatf("REPLAY order %0d", order));
+        read_status(status);
+        check(status[ST_REPLAYING] && !status[ST_SATURATED],
+              $sformatf("REPLAY order %0d: STATUS %s saturated %0d while replaying", order, status_text(status),
+                        status[ST_SATURATED]));
+        wait_command_end(4 * BEATS, $sformatf("REPLAY order %0d", order));
+        expect_flag(0, $sformatf("REPLAY order %0d, after", order));
+      end
+      end_group();
+
+      begin_group("saturation, START clears on its edge");
+      for (int order = 0; order < 3; order++) begin
+        set_flag($sformatf("START order %0d, before", order));
+        flag_against_command(CMD_START, order, OKAY, $sformatf("START order %0d", order));
+        abort_command($sformatf("START order %0d", order));
+        expect_flag(0, $sformatf("START order %0d, after ABORT", order));
+      end
+      end_group();
+
+      // The offer edge of the clip is measured once, then aimed at. The
+      // capture starts one cycle later in each further try, so that the edge
+      // falls on an axi_clk edge in one of them.
+      begin_group("saturation, set by the edge that first offers the clip");
+      clip_live_pass(-1, 0, offer, first, read_at, flag);
+      aim = offer - first;
+      hit = 0;
+      for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
+        clip_live_pass(aim, attempt, offer, first, read_at, flag);
+        check(read_at < offer || flag,
+              $sformatf("read accepted %0d cycles after the first offer of the clip: saturated 0", read_at - offer));
+        hit = read_at == offer;
+      end
+      $display("clip first offered %0d cycles after the first capture beat, read on that edge: %0d", aim, hit);
+      check(hit, "no STATUS read accepted on the edge that first offered the clip");
+      end_group();
+
+      begin_group("saturation, rejected commands");
+      u_seed.begin_command();
+      u_seed.expect_file("seed", "clip_above_v1_s0", 0, pass_start(1));
+      write_config(1, 0, 0);
+      command(CMD_START, OKAY);
+      step(2);
+      u_capture.load("clip_above");
+      u_capture.send(GAP_NONE, 1, 0, 0);
+      wait_beats(11, 4 * PASS_LIMIT, "rejected commands");
+      expect_flag(1, "clip taken");
+      command(CMD_START, SLVERR);
+      expect_flag(1, "START while busy");
+      command(CMD_REPLAY, SLVERR);
+      expect_flag(1, "REPLAY while busy");
+      command(CMD_START | CMD_REPLAY, SLVERR);
+      expect_flag(1, "START and REPLAY while busy");
+      flag_against_command(CMD_START, 0, SLVERR, "START while busy, read on its edge");
+      flag_against_command(CMD_REPLAY, 0, SLVERR, "REPLAY while busy, read on its edge");
+      wait_beats(pass_start(1), 4 * PASS_LIMIT, "rejected commands");
+      abort_command("rejected commands");
+      u_seed.shadow_valid[1] = 0;
+      expect_flag(1, "after ABORT");
+      flag_against_command(CMD_START | CMD_REPLAY, 0, SLVERR, "START and REPLAY while idle, read on its edge");
+      command(CMD_ABORT, OKAY);
+      expect_flag(1, "ABORT while idle");
+      command(CMD_ABORT | CMD_START, OKAY);
+      expect_flag(1, "START with ABORT while idle");
+      u_axi.write_expect(ADDR_COMMAND, CMD_START, 4'hE, OKAY);
+      expect_flag(1, "START without its strobe");
+      command(CMD_START, OKAY);
+      expect_flag(0, "START accepted");
+      abort_command("START with no capture");
+      expect_flag(0, "ABORT with no capture");
+      end_group();
+
+      begin_group("saturation, ABORT");
+      set_feeds("clip_exact", GAP_NONE);
+      identify(0, 0, 0, 2, "exact limits, ABORT");
+      expect_flag(0, "exact limits, ABORT");
+
+      // The clip on offer when the ABORT is taken
+      u_seed.begin_command();
+      u_seed.expect_file("seed", "clip_above_v1_s0", 0, 11);
+      u_seed.hold_at = 10;
+      write_config(1, 0, 0);
+      command(CMD_START, OKAY);
+      step(2);
+      u_capture.load("clip_above");
+      u_capture.send(GAP_NONE, 1, 0, 0);
+      hold_beat(10, 2 * PASS_LIMIT, "clip on offer");
+      command(CMD_ABORT, OKAY);
+      expect_flag(1, "clip on offer, ABORT taken");
+      u_seed.hold_at = -1;
+      while (seed_valid)
+        step();
+      step(64);
+      read_status(status);
+      check(!status[ST_BUSY] && status[ST_ABORTED] && status[ST_SATURATED],
+            $sformatf("clip on offer: STATUS %s saturated %0d after the ABORT", status_text(status),
+                      status[ST_SATURATED]));
+      void'(u_seed.drop_expected());
+
+      // The clip still in the queue or the normalizer, which may set the
+      // flag or not. Either way it then holds.
+      u_seed.begin_command();
+      u_seed.expect_file("seed", "clip_above_v1_s0", 0, 9);
+      u_seed.hold_at = 8;
+      command(CMD_START, OKAY);
+      step(2);
+      u_capture.send(GAP_NONE, 1, 0, 0);
+      hold_beat(8, 2 * PASS_LIMIT, "clip behind the beat on offer");
+      command(CMD_ABORT, OKAY);
+      step(16);
+      u_seed.hold_at = -1;
+      while (seed_valid)
+        step();
+      step(64);
+      read_status(held);
+      check(!held[ST_BUSY] && held[ST_ABORTED],
+            $sformatf("clip behind the beat on offer: STATUS %s after the ABORT", status_text(held)));
+      $display("clip behind the beat on offer at the ABORT: saturated %0d", held[ST_SATURATED]);
+      command(CMD_ABORT, OKAY);
+      step(300);
+      expect_flag(held[ST_SATURATED], "clip behind the beat on offer, 300 cycles later");
+      void'(u_seed.drop_expected());
+      u_seed.shadow_valid[1] = 0;
+      end_group();
+
+      // Only victim 1 clips, in its live pass. The command is ended in the
+      // live pass of victim 3.
+      begin_group("saturation, clip in one victim of four");
+      set_feeds("clip_exact", GAP_NONE);
+      feed_capture[1] = "clip_above";
+      identify_polled(3, 1, 0, 3 * BEATS + pass_start(1), "clip in victim 1");
+      end_group();
+
+      // A STATUS read offered during the reset is accepted in the first
+      // axi_clk cycle after it
+      begin_group("saturation, core reset in mid-traffic");
+      u_seed.begin_command();
+      u_seed.expect_file("seed", "clip_above_v1_s0", 0, pass_start(1));
+      write_config(1, 0, 0);
+      command(CMD_START, OKAY);
+      step(2);
+      u_capture.load("clip_above");
+      u_capture.send(GAP_NONE, 1, 0, 0);
+      wait_beats(12, 4 * PASS_LIMIT, "core reset");
+      fork
+        core_reset_pulse(16);
+        begin
+          step(4);
+          u_axi.read(ADDR_STATUS, status, resp, accepted);
+        end
+      join
+      check(resp == OKAY && accepted - release_tick <= 4 && (status & STATUS_MASK) == 0 && !status[ST_SATURATED],
+            $sformatf("STATUS read offered during the core reset: STATUS %s saturated %0d, accepted %0d axi_clk cycles after its end",
+                      status_text(status), status[ST_SATURATED], accepted - release_tick));
+      void'(u_seed.drop_expected());
+      u_seed.shadow_valid[1] = 0;
+      expect_flag(0, "after the core reset");
+      end_group();
+
+      // clip_below_v2_s0 has its clip in beat 29, in pass 1
+      begin_group("saturation, AXI reset in mid-traffic");
+      u_seed.begin_command();
+      u_seed.expect_file("seed", "clip_below_v2_s0", 0, pass_start(3));
+      write_config(2, 0, 0);
+      command(CMD_START, OKAY);
+      step(2);
+      u_capture.load("clip_below");
+      u_capture.send(GAP_NONE, 1, 0, 0);
+      wait_beats(5, 4 * PASS_LIMIT, "AXI reset before the clip");
+      fork
+        axi_reset_pulse(8);
+        begin
+          step(3);
+          u_axi.read(ADDR_STATUS, status, resp, accepted);
+        end
+      join
+      check(resp == OKAY && accepted - release_tick == 3 && status[ST_BUSY] && !status[ST_SATURATED],
+            $sformatf("STATUS read offered during an AXI reset before the clip: STATUS %s saturated %0d, accepted %0d axi_clk cycles after its end",
+                      status_text(status), status[ST_SATURATED], accepted - release_tick));
+      wait_beats(pass_start(2) + 3, 4 * PASS_LIMIT, "AXI reset after the clip");
+      fork
+        axi_reset_pulse(8);
+        begin
+          step(3);
+          u_axi.read(ADDR_STATUS, status, resp, accepted);
+        end
+      join
+      check(resp == OKAY && accepted - release_tick == 3 && status[ST_BUSY] && status[ST_SATURATED],
+            $sformatf("STATUS read offered during an AXI reset after the clip: STATUS %s saturated %0d, accepted %0d axi_clk cycles after its end",
+                      status_text(status), status[ST_SATURATED], accepted - release_tick));
+      wait_beats(pass_start(3), 4 * PASS_LIMIT, "AXI reset");
+      abort_command("AXI reset");
+      u_seed.shadow_valid[2] = 0;
+      expect_flag(1, "AXI resets, after ABORT");
+      axi_reset_pulse(6);
+      u_axi.wait_ticks(4);
+      expect_flag(1, "AXI reset while idle");
+      end_group();
+    endtask
   endclass
 
   run_steps runs = new;
@@ -1749,6 +2342,7 @@
       "all_victims":   cycle_limit = 200_000;
       "normalizer":    cycle_limit = 40_000;
       "capture_gaps":  cycle_limit = 160_000;
+      "saturation":    cycle_limit = 280_000;
       default:         cycle_limit = 70_000;
     endcase
 
@@ -1765,6 +2359,7 @@
       "normalizer":    runs.run_normalizer();
       "back_to_back":  runs.run_back_to_back();
       "command_edges": runs.run_command_edges();
+      "saturation":    runs.run_saturation();
       default:         fail($sformatf("no run named %s", test_name));
     endcase
     runs.step(50);
diff -ru a/tb/xei_tb_pkg.sv b/tb/xei_tb_pkg.sv
--- a/tb/xei_tb_pkg.sv
+++ b/tb/xei_tb_pkg.sv
@@ -82,6 +82,7 @@
   localparam int ST_REPLAYING  = 2;
   localparam int ST_DONE       = 3;
   localparam int ST_ABORTED    = 4;
+  localparam int ST_SATURATED  = 5;
 
   // --------------------------------------------------------------------------
   // Stream patterns
diff -ru a/tb/xei_tb_seed.sv b/tb/xei_tb_seed.sv
--- a/tb/xei_tb_seed.sv
+++ b/tb/xei_tb_seed.sv
@@ -82,6 +82,24 @@
   longint      valid_fall_cycle = 0;
   int          taken_total = 0;
 
+  // --------------------------------------------------------------------------
+  // Saturation flags of the expected beats
+  // --------------------------------------------------------------------------
+  // One flag a beat of the command in link order, 1 where the model clips a
+  // coefficient. The queue covers every beat of an identification even when
+  // fewer are checked, because the flags of the beats after the one on offer
+  // tell which words may already have left the normalizer. The output
+  // queue holds five words, the one on offer included, and one more is
+  // allowed for.
+  localparam int FLIGHT_BEATS = 6;
+
+  bit          flag_image [0:BEATS-1];
+  bit          saturated_ahead [$];
+  longint      saturated_offers [$];
+  longint      ahead_cycles [$];
+  bit          ahead_values [$];
+  longint      emptied_cycles [$];
+
   // store marks the beats of an identification, which the coefficient SRAM
   // keeps for the window and for replays
   task automatic expect_file(string kind, string name, bit store, int count = BEATS);
@@ -90,8 +108,63 @@
       expected.push_back(image[index]);
       expected_store.push_back(store);
     end
+    if (kind == "seed") begin
+      $readmemh(case_path("flag", name), flag_image);
+      foreach (flag_image[index])
+        saturated_ahead.push_back(flag_image[index]);
+    end
   endtask
 
+  function automatic void expect_saturation(bit flag);
+    saturated_ahead.push_back(flag);
+  endfunction
+
+  // Index of the first beat still to come that carries a clip, -1 for none
+  function automatic int first_clip();
+    foreach (saturated_ahead[index])
+      if (saturated_ahead[index])
+        return index;
+    return -1;
+  endfunction
+
+  function automatic bit ahead_flag();
+    for (int index = 0; index < FLIGHT_BEATS && index < saturated_ahead.size(); index++)
+      if (saturated_ahead[index])
+        return 1;
+    return 0;
+  endfunction
+
+  // Flags of the next beats still to be taken, as they stood at the end of
+  // a clk cycle
+  function automatic bit ahead_at(longint at);
+    for (int index = ahead_cycles.size() - 1; index >= 0; index--)
+      if (ahead_cycles[index] <= at)
+        return ahead_values[index];
+    return 0;
+  endfunction
+
+  // A beat with a clip first offered at a clk edge from first to last
+  function automatic bit clip_offered(longint first, longint last);
+    for (int index = saturated_offers.size() - 1; index >= 0; index--) begin
+      if (saturated_offers[index] < first)
+        return 0;
+      if (saturated_offers[index] <= last)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // A take that emptied the flags, at a clk edge from first to last
+  function automatic bit flags_emptied(longint first, longint last);
+    for (int index = emptied_cycles.size() - 1; index >= 0; index--) begin
+      if (emptied_cycles[index] < first)
+        return 0;
+      if (emptied_cycles[index] <= last)
+        return 1;
+    end
+    return 0;
+  endfunction
+
   function automatic void expect_replay(int victim);
     for (int word = 0; word < BEATS; word++) begin
       expected.push_back(seed_beat(word == BEATS - 1, 2'(victim), 2'(word / 64),
@@ -103,6 +176,7 @@
   function automatic void begin_command();
     command_beats  = 0;
     offered_cycles = 0;
+    saturated_ahead.delete();
     for (int pair = 0; pair < 4; pair++)
       for (int resp = 0; resp < 4; resp++)
         for (int group = 0; group < 64; group++)
@@ -125,6 +199,7 @@
     int count = expected.size();
     expected.delete();
     expected_store.delete();
+    saturated_ahead.delete();
     return count;
   endfunction
 
@@ -149,6 +224,11 @@
     offered_cycles   = 0;
     last_taken_cycle = cycle + 1;
     checks++;
+    if (saturated_ahead.size() > 0) begin
+      void'(saturated_ahead.pop_front());
+      if (saturated_ahead.size() == 0)
+        emptied_cycles.push_back(cycle + 1);
+    end
 
     if (beat_tap(beat) % 4 != 0)
       fail($sformatf("tap %0d is not a multiple of 4", beat_tap(beat)));
@@ -205,11 +285,20 @@
         fail($sformatf("beat on offer changed from %s to %s", beat_text(prev_beat), beat_text(beat_now)));
     end
 
+    // First offer of a beat that carries a clip
+    if (seed_valid && !(prev_valid && !prev_ready) && saturated_ahead.size() > 0 && saturated_ahead[0])
+      saturated_offers.push_back(cycle);
+
     if (seed_valid && seed_ready)
       take(beat_now);
     else if (seed_valid)
       offered_cycles++;
 
+    if (ahead_values.size() == 0 || ahead_values[$] != ahead_flag()) begin
+      ahead_cycles.push_back(cycle);
+      ahead_values.push_back(ahead_flag());
+    end
+
     if (prev_valid && !seed_valid)
       valid_fall_cycle = cycle;
 
