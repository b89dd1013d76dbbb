Log rule ECO (RV-12, RV-13): a resync in the cycle of a head's first word or between a burst's two words pops the second word once, and a resync with a VOTE in the slice pipeline flushes at once.

--- a/rtl/top/lrc_sequencer.sv
+++ b/rtl/top/lrc_sequencer.sv
@@ -342,6 +342,17 @@
   assign reread_go = mode == SETTLE_WAIT & ~(wait_a & stream_owed_a) & ~(wait_b & stream_owed_b)
                      & ~cmd_valid & ~trigger;
   assign resync_flush = mode == RESYNC_DRAIN & drained;
+
+  // A VOTE on a short retried copy is still in the slice pipeline when its
+  // resync starts, and a VOTE's log record is committed right after its
+  // entry. An extra flush drops it first; the drained flush follows as usual.
+  logic vote_in_flight;
+  logic vote_flush;
+  (* keep *) logic flush_next;          // release 1.5's flush, which the layout ECO takes from the start
+
+  assign vote_in_flight = cmd_op == OP_VOTE & (cmd_valid | quiet < 3'd4);
+  assign vote_flush = mode == RESYNC_DRAIN & vote_in_flight;
+  assign flush_next = head_flush | resync_flush;
   // The retry request leaves with the LOAD command, ahead of the drain. The
   // LOAD has read the head's copies two cycles later, and a retried copy
   // needs its descriptor lead and the gearbox, at least six cycles, to reach
@@ -572,7 +583,7 @@
         cmd_tag <= release_pointer;
         cmd_slot <= vote_slot;
       end
-      flush <= head_flush | resync_flush;
+      flush <= flush_next | vote_flush;
       if (cmd_valid) begin
         quiet <= '0;
       end else if (quiet != QUIET_CYCLES) begin
@@ -588,12 +599,19 @@
   end
 
   // BEATS OUT
-  logic pop_next;
+  (* keep *) logic pop_next;            // release 1.5's pop, which the layout ECO takes from the start
+  logic pop_second;
   logic emit_next;
 
   assign pop_next = release_mode & ~trigger & ~head_stop & room_next & id_ready_next;
   assign emit_next = mode == RESYNC_END & room_next & id_ready_next;
 
+  // A resync in the cycle of a head's first word, or between the two words
+  // of a burst, still pops the second word once, which commits the entry's
+  // log record in the slices. That word is not pushed; a burst whose first
+  // beat has left ends with a blank beat from the resync.
+  assign pop_second = trigger & (release_half & ~pop | pop & all_valid & ~out_half[0]);
+
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       pop <= 1'b0;
@@ -601,7 +619,7 @@
       release_half <= 1'b0;
       burst_error <= 1'b0;
     end else begin
-      pop <= pop_next;
+      pop <= pop_next | pop_second;
       emit <= emit_next;
       if (push) begin
         release_half <= ~push_last;
