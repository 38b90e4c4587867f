diff -ru a/rtl/xei.sv b/rtl/xei.sv
--- a/rtl/xei.sv
+++ b/rtl/xei.sv
@@ -101,6 +101,7 @@
   logic                  replaying;
   logic                  done;
   logic                  aborted;
+  logic                  saturated;
   logic [3:0]            pass;
   logic [15:0]           last_pass_cycles;
   logic [15:0]           longest_pass_cycles;
@@ -146,6 +147,7 @@
   logic [1:0]            normalized_pair;
   logic                  normalized_last;
   logic                  normalizer_idle;
+  logic                  normalizer_clipped;
   logic                  queue_high;
   logic                  streamer_idle;
   logic [3:0]            coef_access;
@@ -228,6 +230,7 @@
     .replaying           (replaying),
     .done                (done),
     .aborted             (aborted),
+    .saturated           (saturated),
     .victim              (victim),
     .pass                (pass),
     .last_pass_cycles    (last_pass_cycles),
@@ -256,6 +259,7 @@
     .queue_high          (queue_high),
     .normalizer_idle     (normalizer_idle),
     .streamer_idle       (streamer_idle),
+    .clipped             (normalizer_clipped),
     .replay_start        (replay_start),
     .stop                (stop),
     .busy                (busy),
@@ -282,6 +286,7 @@
     .replaying           (replaying),
     .done                (done),
     .aborted             (aborted),
+    .saturated           (saturated),
     .pass                (pass),
     .last_pass_cycles    (last_pass_cycles),
     .longest_pass_cycles (longest_pass_cycles),
@@ -449,6 +454,7 @@
     .out_address  (normalized_address),
     .out_pair     (normalized_pair),
     .out_last     (normalized_last),
+    .clipped      (normalizer_clipped),
     .idle         (normalizer_idle)
   );
 
diff -ru a/rtl/xei_axi_regs.sv b/rtl/xei_axi_regs.sv
--- a/rtl/xei_axi_regs.sv
+++ b/rtl/xei_axi_regs.sv
@@ -48,6 +48,7 @@
   input  logic        replaying,
   input  logic        done,
   input  logic        aborted,
+  input  logic        saturated,
   input  logic [1:0]  victim,
   input  logic [3:0]  pass,
   input  logic [15:0] last_pass_cycles,
@@ -213,6 +214,7 @@
       status[2]     = replaying;
       status[3]     = done;
       status[4]     = aborted;
+      status[5]     = saturated;
       status[9:8]   = victim;
       status[13:10] = pass;
     end
diff -ru a/rtl/xei_normalizer.sv b/rtl/xei_normalizer.sv
--- a/rtl/xei_normalizer.sv
+++ b/rtl/xei_normalizer.sv
@@ -21,6 +21,7 @@
   output logic [7:0]   out_address,
   output logic [1:0]   out_pair,
   output logic         out_last,
+  output logic         clipped,
   output logic         idle
 );
 
@@ -32,6 +33,7 @@
   logic        increment [4];
   logic        above [4];
   logic        below [4];
+  logic [3:0]  clip;
 
   // Bits 30:15+shift of a sum must all equal its sign, or the shifted sum
   // leaves 16 bits. The test runs beside the shifter, not behind it.
@@ -95,6 +97,13 @@
     end
   end
 
+  // Coefficients clipped in stage 2
+  for (genvar j = 0; j < 4; j++) begin : g_clip
+    assign clip[j] = above[j] | below[j] | (increment[j] & (quotient[j] == 16'h7FFF));
+  end
+
+  assign clipped = shift_valid & |clip;
+
   // Valid bits
   always_ff @(posedge clk) begin
     if (!rst_n || stop) begin
diff -ru a/rtl/xei_pass_sequencer.sv b/rtl/xei_pass_sequencer.sv
--- a/rtl/xei_pass_sequencer.sv
+++ b/rtl/xei_pass_sequencer.sv
@@ -27,6 +27,7 @@
   input  logic                 queue_high,
   input  logic                 normalizer_idle,
   input  logic                 streamer_idle,
+  input  logic                 clipped,
   output logic                 replay_start,
   output logic                 stop,
 
@@ -61,6 +62,7 @@
   output logic                 replaying,
   output logic                 done,
   output logic                 aborted,
+  output logic                 saturated,
   output logic [3:0]           pass,
   output logic [15:0]          last_pass_cycles,
   output logic [15:0]          longest_pass_cycles,
@@ -364,6 +366,17 @@
     end
   end
 
+  // Saturation since the last START, cleared by a START or a REPLAY
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (take_start || take_replay) begin
+      saturated <= 1'b0;
+    end else if (clipped) begin
+      saturated <= 1'b1;
+    end
+  end
+
   // Stall cycles and passes since START
   always_ff @(posedge clk) begin
     if (!rst_n) begin
