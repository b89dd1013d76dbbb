Sequencer fix (issue 33): the resync drain covers the highest DEADLINE in force over the last 32 units, a channel owes the settle wait until its valid run has ended on a burst boundary (RV-33), and a deadline on a copy logs the missing copy's tag.

diff --git a/rtl/top/lrc_framing_channel.sv b/rtl/top/lrc_framing_channel.sv
index f927190..d7aee0f 100644
--- a/rtl/top/lrc_framing_channel.sv
+++ b/rtl/top/lrc_framing_channel.sv
@@ -22,7 +22,7 @@ module lrc_framing_channel #(
   output logic [1:0]  frame_position,
   output logic [7:0]  frame_tag,
 
-  output logic        stream_owed,        // a descriptor's burst has not started yet
+  output logic        stream_owed,        // a descriptor's burst has not started, or the run has not ended on a burst boundary
   output logic        fault
 );
 
@@ -42,6 +42,8 @@ module lrc_framing_channel #(
   logic       frame_keep;
   logic       short_run;
   logic       orphan;
+  logic       run_idle;
+  logic [1:0] run_busy_q;
 
   // POSITION IN THE BURST
   // frame_position is the position of the cycle now in the pin register, so a
@@ -116,7 +118,23 @@ module lrc_framing_channel #(
   assign frame_valid = pin_valid & frame_keep & ~drop;
   assign frame_tag = frame_position == 2'd0 ? upcoming_tag : current_tag;
 
-  assign stream_owed = upcoming_known;
+  // A loss of one to three cycles inside a run shows only as the framing
+  // error at the run's end, since framing starts a burst every four valid
+  // cycles. The channel is therefore owing until its run has ended on a
+  // burst boundary, and for two cycles more: a framing error reaches the
+  // sequencer's trigger at least one clk_core cycle before the end of the
+  // run does.
+  assign run_idle = ~pin_valid & (frame_position == 2'd0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      run_busy_q <= '0;
+    end else begin
+      run_busy_q <= {run_busy_q[0], ~run_idle};
+    end
+  end
+
+  assign stream_owed = upcoming_known | ~run_idle | (|run_busy_q);
 
   // FRAMING ERRORS
   assign short_run = ~pin_valid & (frame_position != 2'd0);
diff --git a/rtl/top/lrc_sequencer.sv b/rtl/top/lrc_sequencer.sv
index b9b8b1d..427722a 100644
--- a/rtl/top/lrc_sequencer.sv
+++ b/rtl/top/lrc_sequencer.sv
@@ -132,6 +132,10 @@ module lrc_sequencer
   logic [5:0]  retry_stamp;
   logic [5:0]  prescale;
   logic [5:0]  drain_units;
+  logic [4:0]  deadline_q;              // DEADLINE as read in the last cycle
+  logic [4:0]  deadline_high;           // the highest DEADLINE in force over the last 32 units
+  logic [5:0]  deadline_units;          // unit boundaries since DEADLINE last changed, up to 32
+  logic [4:0]  drain_deadline;
   logic        release_half;            // next beat of the head burst
   logic        burst_error;             // a beat of the head burst already left with SLVERR
   logic        emit;                    // a blank SLVERR beat this cycle
@@ -257,7 +261,7 @@ module lrc_sequencer
   logic       force_now;
   logic       resyncing;
   logic       settling;
-  logic       trigger;
+  (* keep *) logic trigger;    // kept as a net for the layout ECO, which takes it from the start
   logic [2:0] trigger_kind;
   logic [7:0] trigger_tag;
 
@@ -272,12 +276,14 @@ module lrc_sequencer
   // checks are registered before they act, which moves the deadline by one
   // cycle of its 64-cycle unit.
   logic overdue_channel_next;
+  (* keep *) logic overdue_channel_hit;  // the overdue flag's next state, which the layout ECO takes from the start
   logic overdue_retry_next;
   logic overdue_settle_next;
 
   assign overdue_channel_next = watch_owed_q
                                 & (watch_b_q ? channel_b_pointer == watch_tag_q : channel_a_pointer == watch_tag_q)
                                 & watch_age >= 6'(deadline);
+  assign overdue_channel_hit = overdue_channel_next & ~trigger & ~resyncing;
   assign overdue_retry_next = mode == RETRY_WAIT & ~both_in & retry_age >= 6'(deadline);
 
   // The channel watch sees only missing new reads. A settle wait whose
@@ -461,11 +467,16 @@ module lrc_sequencer
   end
 
   // TIME
+  assign drain_deadline = deadline > deadline_high ? deadline : deadline_high;
+
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       prescale <= '0;
       tick <= '0;
       drain_units <= '0;
+      deadline_q <= '0;
+      deadline_high <= '0;
+      deadline_units <= '0;
       watch_b <= 1'b0;
       watch_b_q <= 1'b0;
       watch_tag_q <= '0;
@@ -480,18 +491,34 @@ module lrc_sequencer
       if (prescale == 6'd63) begin
         tick <= tick + 6'd1;
       end
-      // one unit more than DEADLINE, so the drain covers DEADLINE whole units
+      // One unit more than the highest DEADLINE in force over the last 32
+      // units, so the drain covers every read issued before the resync under
+      // the DEADLINE of its own stamp. A value is kept until the field has
+      // held a lower one unchanged for 32 unit boundaries.
+      deadline_q <= deadline;
+      if (deadline != deadline_q) begin
+        deadline_units <= '0;
+      end else if (prescale == 6'd63 & deadline_units != 6'd32) begin
+        deadline_units <= deadline_units + 6'd1;
+      end
+      if (deadline >= deadline_high | deadline == deadline_q & deadline_units == 6'd32) begin
+        deadline_high <= deadline;
+      end
       if (trigger) begin
-        drain_units <= 6'(deadline) + 6'd1;
+        drain_units <= 6'(drain_deadline) + 6'd1;
       end else if (prescale == 6'd63 & ~drain_over) begin
         drain_units <= drain_units - 6'd1;
       end
       watch_b <= ~watch_b;
       watch_b_q <= watch_b;
-      watch_tag_q <= watch_tag;
+      // A watch that is about to act keeps its tag for the trigger, since
+      // the watch moves to the other channel in the same cycle.
+      if (~overdue_channel_hit) begin
+        watch_tag_q <= watch_tag;
+      end
       watch_stamp_q <= watch_stamp;
       watch_owed_q <= (watch_b ? owed_b != 9'd0 & ~new_b : owed_a != 9'd0 & ~new_a) & ~done_go;
-      overdue_channel <= overdue_channel_next & ~trigger & ~resyncing;
+      overdue_channel <= overdue_channel_hit;
       overdue_retry_held <= overdue_retry_next & ~trigger;
       overdue_settle <= overdue_settle_next & ~trigger;
       if (~settle_unframed) begin
