Slice log ECO (LF-24): a READ's log record is held until the next entry, its own pop or seven cycles, and a flush drops it.

--- a/rtl/slice/lrc_slice.sv
+++ b/rtl/slice/lrc_slice.sv
@@ -243,6 +243,7 @@
   // The burst takes the higher verdict and class of its two words.
   logic         entry_write;
   slice_entry_t entry;
+  logic         last_popped;
 
   assign entry_write = stage5_valid & (stage5_op != OP_LOAD);
 
@@ -268,18 +269,17 @@
     .out_check   (out_check),
     .out_verdict (out_verdict),
     .out_class_a (out_class_a),
-    .out_class_b (out_class_b)
+    .out_class_b (out_class_b),
+    .last_popped (last_popped)
   );
 
   // LOG
-  logic log_decode_valid;
-
-  assign log_decode_valid = compare_low_enable | compare_high_enable;
-
   lrc_slice_log u_log (
     .clk               (clk_core),
     .rst_n             (rst_n),
-    .decode_valid      (log_decode_valid),
+    .flush             (flush),
+    .low_decode        (compare_low_enable),
+    .high_decode       (compare_high_enable),
     .class_a           (class_a),
     .class_b           (class_b),
     .syndrome_a        (syndrome_a),
@@ -288,6 +288,11 @@
     .entry_vote        (stage5_op == OP_VOTE),
     .entry_verdict     (entry.verdict),
     .entry_tag         (stage5_tag),
+    .entry_popped      (last_popped),
+    .low_class_a       (low_class_a),
+    .low_class_b       (low_class_b),
+    .high_class_a      (high_class_a),
+    .high_class_b      (high_class_b),
     .log_corrected     (log_corrected),
     .log_uncorrectable (log_uncorrectable),
     .log_retry         (log_retry),
--- a/rtl/slice/lrc_slice_fifo.sv
+++ b/rtl/slice/lrc_slice_fifo.sv
@@ -15,7 +15,8 @@
   output logic [CHECK_WIDTH-1:0] out_check,
   output logic [2:0]             out_verdict,
   output logic [1:0]             out_class_a,
-  output logic [1:0]             out_class_b
+  output logic [1:0]             out_class_b,
+  output logic                   last_popped       // the only entry left has gone
 );
 
   slice_entry_t [3:0] entries;
@@ -41,6 +42,7 @@
   assign accept = write & ~flush;
   assign pop_word = head_pop & ~flush;
   assign pop_entry = pop_word & out_half;
+  assign last_popped = pop_entry & (count == 3'd1);
 
   // STORAGE
   for (genvar e = 0; e < 4; e++) begin : g_entry
--- a/rtl/slice/lrc_slice_log.sv
+++ b/rtl/slice/lrc_slice_log.sv
@@ -4,7 +4,9 @@
 (
   input  logic                 clk,
   input  logic                 rst_n,
-  input  logic                 decode_valid,     // a decoded pair of a READ or VOTE
+  input  logic                 flush,
+  input  logic                 low_decode,       // beat k of a READ or VOTE is decoded
+  input  logic                 high_decode,      // beat k+4 is decoded
   input  logic [1:0]           class_a,
   input  logic [1:0]           class_b,
   input  logic [7:0]           syndrome_a,
@@ -13,6 +15,11 @@
   input  logic                 entry_vote,
   input  logic [2:0]           entry_verdict,
   input  logic [TAG_WIDTH-1:0] entry_tag,
+  input  logic                 entry_popped,     // the youngest entry leaves the FIFO
+  input  logic [1:0]           low_class_a,      // classes of the entry's two words
+  input  logic [1:0]           low_class_b,
+  input  logic [1:0]           high_class_a,
+  input  logic [1:0]           high_class_b,
   output logic [15:0]          log_corrected,
   output logic [15:0]          log_uncorrectable,
   output logic [15:0]          log_retry,
@@ -21,44 +28,120 @@
   output logic [7:0]           log_last_syndrome
 );
 
-  logic [1:0]  corrected_count;
-  logic [1:0]  uncorrectable_count;
-  logic        retry_seen;
-  logic        split_seen;
-  logic        retry_event;
-  logic        split_event;
-  logic        error_seen;
-  logic        syndrome_seen;
-  logic [16:0] corrected_sum;
-  logic [16:0] uncorrectable_sum;
-  logic [16:0] retry_sum;
-  logic [16:0] split_sum;
-
-  // EVENTS
-  assign corrected_count = decode_valid ? 2'(class_a == CLASS_CORRECTED) + 2'(class_b == CLASS_CORRECTED) : 2'd0;
-  assign uncorrectable_count = decode_valid ? 2'(class_a == CLASS_UNCORRECTABLE) + 2'(class_b == CLASS_UNCORRECTABLE) : 2'd0;
-  assign retry_seen = entry_valid & ~entry_vote & (entry_verdict == VERDICT_RETRY);
-  assign split_seen = entry_valid & entry_vote & (entry_verdict == VERDICT_SPLIT);
-  assign error_seen = entry_valid & (entry_verdict != VERDICT_CLEAN);
-  assign syndrome_seen = decode_valid & ((class_a != CLASS_CLEAN) | (class_b != CLASS_CLEAN));
-
-  // The retry and split events are registered before their counters, because
-  // entry_valid carries the flush input, which arrives late from the top.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      retry_event <= 1'b0;
-      split_event <= 1'b0;
-    end else begin
-      retry_event <= retry_seen;
-      split_event <= split_seen;
+  localparam logic [2:0] HOLD_LAST = 3'd6;
+
+  logic [7:0]           word_syndrome;
+  logic [7:0]           low_syndrome;
+  logic [7:0]           high_syndrome;
+  logic                 high_seen;
+  logic [2:0]           entry_corrected;
+  logic [2:0]           entry_uncorrectable;
+  logic                 entry_retry;
+  logic                 entry_split;
+  logic                 entry_error;
+  logic                 entry_syndrome_seen;
+  logic [7:0]           entry_syndrome;
+  logic                 held_valid;
+  logic                 held_vote;
+  logic [2:0]           held_age;
+  logic [2:0]           held_corrected;
+  logic [2:0]           held_uncorrectable;
+  logic                 held_retry;
+  logic                 held_split;
+  logic                 held_error;
+  logic [TAG_WIDTH-1:0] held_tag;
+  logic                 held_syndrome_seen;
+  logic [7:0]           held_syndrome;
+  logic                 commit;
+  logic [16:0]          corrected_sum;
+  logic [16:0]          uncorrectable_sum;
+  logic [16:0]          retry_sum;
+  logic [16:0]          split_sum;
+
+  // WORD SYNDROMES
+  // Channel A is logged when both copies of a word have errors.
+  assign word_syndrome = (class_a != CLASS_CLEAN) ? syndrome_a : syndrome_b;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      low_syndrome <= '0;
+    end else if (low_decode) begin
+      low_syndrome <= word_syndrome;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      high_syndrome <= '0;
+    end else if (high_decode) begin
+      high_syndrome <= word_syndrome;
+    end
+  end
+
+  // ENTRY RECORD
+  assign entry_corrected = 3'(low_class_a == CLASS_CORRECTED) + 3'(low_class_b == CLASS_CORRECTED) +
+                           3'(high_class_a == CLASS_CORRECTED) + 3'(high_class_b == CLASS_CORRECTED);
+  assign entry_uncorrectable = 3'(low_class_a == CLASS_UNCORRECTABLE) + 3'(low_class_b == CLASS_UNCORRECTABLE) +
+                               3'(high_class_a == CLASS_UNCORRECTABLE) + 3'(high_class_b == CLASS_UNCORRECTABLE);
+  assign entry_retry = ~entry_vote & (entry_verdict == VERDICT_RETRY);
+  assign entry_split = entry_vote & (entry_verdict == VERDICT_SPLIT);
+  assign entry_error = entry_verdict != VERDICT_CLEAN;
+  assign high_seen = (high_class_a != CLASS_CLEAN) | (high_class_b != CLASS_CLEAN);
+  assign entry_syndrome_seen = high_seen | (low_class_a != CLASS_CLEAN) | (low_class_b != CLASS_CLEAN);
+  assign entry_syndrome = high_seen ? high_syndrome : low_syndrome;
+
+  // HELD RECORD
+  // A READ's record waits until the next entry is written, its own entry
+  // leaves the FIFO, or for seven cycles, and a flush in that time drops it:
+  // the flush of a resync after a short valid run comes at most seven cycles
+  // after that READ's entry, and the retry flush of a head at least eight. A
+  // VOTE's record is never dropped. The flush only selects between the held
+  // and the old counts.
+  assign commit = held_valid & (held_vote | (~flush & (entry_valid | entry_popped | held_age == HOLD_LAST)));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_valid <= 1'b0;
+      held_vote <= 1'b0;
+      held_age <= '0;
+    end else if (entry_valid) begin
+      held_valid <= 1'b1;
+      held_vote <= entry_vote;
+      held_age <= '0;
+    end else if (commit | flush) begin
+      held_valid <= 1'b0;
+    end else if (held_valid) begin
+      held_age <= held_age + 3'd1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_corrected <= '0;
+      held_uncorrectable <= '0;
+      held_retry <= 1'b0;
+      held_split <= 1'b0;
+      held_error <= 1'b0;
+      held_tag <= '0;
+      held_syndrome_seen <= 1'b0;
+      held_syndrome <= '0;
+    end else if (entry_valid) begin
+      held_corrected <= entry_corrected;
+      held_uncorrectable <= entry_uncorrectable;
+      held_retry <= entry_retry;
+      held_split <= entry_split;
+      held_error <= entry_error;
+      held_tag <= entry_tag;
+      held_syndrome_seen <= entry_syndrome_seen;
+      held_syndrome <= entry_syndrome;
     end
   end
 
   // SATURATING COUNTERS
-  assign corrected_sum = {1'b0, log_corrected} + 17'(corrected_count);
-  assign uncorrectable_sum = {1'b0, log_uncorrectable} + 17'(uncorrectable_count);
-  assign retry_sum = {1'b0, log_retry} + 17'(retry_event);
-  assign split_sum = {1'b0, log_split} + 17'(split_event);
+  assign corrected_sum = {1'b0, log_corrected} + 17'(held_corrected);
+  assign uncorrectable_sum = {1'b0, log_uncorrectable} + 17'(held_uncorrectable);
+  assign retry_sum = {1'b0, log_retry} + 17'(held_retry);
+  assign split_sum = {1'b0, log_split} + 17'(held_split);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -66,7 +149,7 @@
       log_uncorrectable <= '0;
       log_retry <= '0;
       log_split <= '0;
-    end else begin
+    end else if (commit) begin
       log_corrected <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
       log_uncorrectable <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
       log_retry <= retry_sum[16] ? 16'hffff : retry_sum[15:0];
@@ -82,17 +165,16 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       log_last_tag <= '0;
-    end else if (error_seen) begin
-      log_last_tag <= entry_tag;
+    end else if (commit & held_error) begin
+      log_last_tag <= held_tag;
     end
   end
 
-  // Channel A is logged when both copies of a word have errors.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       log_last_syndrome <= '0;
-    end else if (syndrome_seen) begin
-      log_last_syndrome <= (class_a != CLASS_CLEAN) ? syndrome_a : syndrome_b;
+    end else if (commit & held_syndrome_seen) begin
+      log_last_syndrome <= held_syndrome;
     end
   end
 
