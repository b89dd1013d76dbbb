Bench for the log rule (release 1.6): the RV-12 case expects the VOTE on a short retried copy in no slice log and the RV-13 case the record logged after a resync at the first beat's push, and the lockstep run adds resyncs of every cause over each cycle of a release, with and without RREADY stalls, and around VOTEs on whole and short retried copies, each held to the log rule against the R port, IRQ_STATUS, the counters and the slice logs (also alone as +test=log_rule).

--- a/tb/lrc_tb.sv
+++ b/tb/lrc_tb.sv
@@ -27,6 +27,7 @@
   localparam int PLAN_EVERY_WORD_B  = 17;
   localparam int PLAN_EVERY_WORD_BOTH = 18;  // the same bit flipped in all eight words of both channels, first read only
   localparam int PLAN_MISMATCH_A    = 19;  // channel A differs with a valid code, first read only
+  localparam int PLAN_SPLIT_ONCE_A  = 20;  // channel A differs in the first read and the first retry
 
   localparam int RECORDS = 4096;
 
@@ -35,6 +36,7 @@
   localparam int READY_RANDOM = 1;
   localparam int READY_DROPS  = 2;   // one-cycle drops at a stride that walks over both beats
   localparam int READY_LOW    = 3;
+  localparam int READY_FROM   = 4;   // low, high for one clk_core cycle at ready_from, low for four, then high
 
   // CLOCKS
   real  period_ns;
@@ -205,6 +207,7 @@
   int window_okay_count;
   bit window_zero_data;      // no misaligned retry can end a read in this fault case
   int flushed_log_changes;   // slice log registers seen off the model after a flushed READ
+  int log_rule_disagreements; // slices, interrupts and counters seen breaking the log rule
 
   // FAILURES
   int    failures;
@@ -218,6 +221,8 @@
     r_quiet_report();
     if (test_name == "lockstep")
       $display("FIGURE flushed_log_changes %0d", flushed_log_changes);
+    if (test_name == "lockstep" || test_name == "log_rule")
+      $display("FIGURE log_rule_disagreements %0d", log_rule_disagreements);
     total = failures + protocol_failures + phase_failures;
     if (credit_excess > 0)
       $display("BENCH FAIL free tags above the unreleased reads in %0d clk_phy cycles", credit_excess);
@@ -370,6 +375,8 @@
         data[index % 64] = ~data[index % 64];
       if (b == beat && channel == 0 && plan == PLAN_MISMATCH_A && attempt == 0)
         data[index % 64] = ~data[index % 64];
+      if (b == beat && channel == 0 && plan == PLAN_SPLIT_ONCE_A && attempt <= 1)
+        data[index % 64] = ~data[index % 64];
       if (b < 4 && channel == 1 && plan == PLAN_SPLIT_SLICES)
         data[(index + b) % 64] = ~data[(index + b) % 64];
       copy[b] = ecc_encode(data);
@@ -511,6 +518,7 @@
   int short_length [2];      // clk_phy cycles of that run, 3 unless a case sets it
   int short_started [2];     // clk_phy cycle in which the channel's last short run began
   int short_retry_serial [2]; // the channel gives this read's first retried copy a short valid run
+  int short_retry_attempt [2]; // which retried copy, 1 unless a case sets it
 
   typedef struct {
     int plan;
@@ -678,7 +686,8 @@
       job.serial  = request.serial;
       job.attempt = (attempt < MAX_ATTEMPTS) ? attempt : MAX_ATTEMPTS - 1;
       job.start   = phy_cycle + latency[channel];
-      job.length  = (request.serial >= 0 && short_retry_serial[channel] == request.serial && attempt == 1) ?
+      job.length  = (request.serial >= 0 && short_retry_serial[channel] == request.serial &&
+                     attempt == short_retry_attempt[channel]) ?
                     short_length[channel] : 4;
       channel_q[channel].push_back(job);
     end
@@ -867,6 +876,8 @@
   result_t current_result;
   bit      current_settled;
   bit      rready_drive;
+  int      ready_from;         // clk_phy cycle from which READY_FROM drives RREADY high
+  int      hold_serial;        // RREADY stays low while this read's last beat is to come, -1 for none
 
   task automatic read_port_step();
     bit ready;
@@ -874,8 +885,11 @@
       READY_ALWAYS: ready = 1;
       READY_RANDOM: ready = random_below(4) != 0;
       READY_DROPS:  ready = (core_cycle % 7) != 3 && (core_cycle % 13) != 5;
+      READY_FROM:   ready = phy_cycle >= ready_from && (phy_cycle < ready_from + 2 || phy_cycle >= ready_from + 10);
       default:      ready = 0;
     endcase
+    if (hold_serial >= 0 && expect_q.size() > 0 && expect_q[0] == hold_serial && beat_index == 1)
+      ready = 0;
     // the master's R channel is reset with the block
     if (phy_reset_active)
       ready = 0;
@@ -2150,6 +2164,7 @@
     short_run_cases();
     short_retry_cases();
     forced_push_sweep();
+    log_rule_run();
     read_register(REG_CNT_LOCKSTEP, value);
     if (value != 32'(resyncs_expected))
       fail($sformatf("CNT_LOCKSTEP %0d, expected %0d", value, resyncs_expected));
@@ -2606,22 +2621,45 @@
       seed_slice_logs(values);
   endtask
 
-  // VOTE entry of a read whose first retried copy on the later channel stopped after its half-0 beat. The
-  // slices vote the first copies (slot 0, from the LOAD) against the retried ones (slot 1). The cut copy has
-  // the retried beat-k words, but the check bytes and beat-k+4 words of the first copy, which no half-1 write
-  // replaced.
-  function automatic void log_short_vote(int serial, int channel);
+  // The same in a case of the log rule, where every slice off the model is a disagreement
+  task automatic expect_rule_logs(string what);
+    logic [31:0] values [12];
+    bit          wrong [4];
+    read_slice_logs(values);
+    wrong = '{0, 0, 0, 0};
+    for (int index = 0; index < 12; index++) begin
+      logic [31:0] expected;
+      expected = log_register(slice_logs[index % 4], slice_register(index / 4, index % 4));
+      if (values[index] !== expected) begin
+        wrong[index % 4] = 1;
+        fail($sformatf("%s: %s reads %h, expected %h", what, slice_register_name(index / 4, index % 4),
+                       values[index], expected));
+      end
+    end
+    foreach (wrong[k])
+      log_rule_disagreements += int'(wrong[k]);
+    if (wrong[0] || wrong[1] || wrong[2] || wrong[3])
+      seed_slice_logs(values);
+  endtask
+
+  // VOTE entry of a read's retried copies of one attempt against those of the attempt before. A copy whose
+  // valid run stopped after its half-0 beat (channel, or -1 for none) has the new beat-k words, but the check
+  // bytes and beat-k+4 words of the copy before, which no half-1 write replaced. For the first retry the
+  // slices vote the first copies (slot 0, from the LOAD) against the retried ones (slot 1).
+  function automatic void log_vote(int serial, int attempt, int channel);
     burst_t first [2];
     burst_t retried [2];
     burst_t cut;
-    first[0] = copy_for(serial, 0, 0);
-    first[1] = copy_for(serial, 1, 0);
-    retried[0] = copy_for(serial, 0, 1);
-    retried[1] = copy_for(serial, 1, 1);
-    cut = first[channel];
-    for (int beat = 0; beat < 4; beat++)
-      cut[beat][63:0] = retried[channel][beat][63:0];
-    retried[channel] = cut;
+    first[0] = copy_for(serial, 0, attempt - 1);
+    first[1] = copy_for(serial, 1, attempt - 1);
+    retried[0] = copy_for(serial, 0, attempt);
+    retried[1] = copy_for(serial, 1, attempt);
+    if (channel >= 0) begin
+      cut = first[channel];
+      for (int beat = 0; beat < 4; beat++)
+        cut[beat][63:0] = retried[channel][beat][63:0];
+      retried[channel] = cut;
+    end
     for (int k = 0; k < 4; k++) begin
       slice_log_t  log;
       logic [63:0] word;
@@ -2638,11 +2676,34 @@
     end
   endfunction
 
+  // The VOTE records are made in this process alone, because every call of the model's decoders is expanded
+  // in place by the simulator.
+  int   vote_serial;
+  int   vote_attempt;
+  int   vote_channel;
+  bit   vote_done;
+  event vote_asked;
+
+  always @(vote_asked) begin
+    log_vote(vote_serial, vote_attempt, vote_channel);
+    vote_done = 1;
+  end
+
+  task automatic model_vote(int serial, int attempt, int channel);
+    vote_serial = serial;
+    vote_attempt = attempt;
+    vote_channel = channel;
+    vote_done = 0;
+    -> vote_asked;
+    wait (vote_done);
+  endtask
+
   // Two reads of a slice log register that the commit changes, around the clk_core cycle from which its
   // counts show (stated cycles after the command). Only one of that cycle and the one before ends on a
   // clk_cfg edge, so a case reads whichever does and, four cycles to the other side, the opposite value.
-  // Cases at both parities of the command against the clk_cfg edges read both cycles.
-  task automatic commit_reads(string what, int kind, int command, int stated, int preference);
+  // Cases at both parities of the command against the clk_cfg edges read both cycles. With shows at 0 the
+  // record must not be logged, so both reads expect the old value.
+  task automatic commit_reads(string what, int kind, int command, int stated, int preference, bit shows = 1);
     int          index;
     int          shown;
     int          load_edges [4];
@@ -2682,14 +2743,17 @@
       logic [31:0] expected;
       int          cycle;
       cycle = (loaded[j] - 2 - command) / 2;
-      expected = (cycle >= stated) ? new_value : old_value;
+      expected = (shows && cycle >= stated) ? new_value : old_value;
       if (cycle == stated - 1)
         commit_landed[kind][0]++;
       if (cycle == stated)
         commit_landed[kind][1]++;
-      if (values[j] !== expected)
+      if (values[j] !== expected && shows)
         fail($sformatf("%s: %s reads %h in cycle t+%0d, expected %h (%h from t+%0d)", what,
                        slice_register_name(index / 4, index % 4), values[j], cycle, expected, new_value, stated));
+      if (values[j] !== expected && !shows)
+        fail($sformatf("%s: %s reads %h in cycle t+%0d, expected %h unchanged (%h if the record were logged)",
+                       what, slice_register_name(index / 4, index % 4), values[j], cycle, expected, new_value));
     end
   endtask
 
@@ -2713,12 +2777,13 @@
 
   // VOTE on a short retried copy
   // The first copies of a read mismatch, and its retried copy on the later channel stops after two cycles, so
-  // the VOTE is issued on that copy's half-0 beat and the resync that follows ends the read with SLVERR. A
-  // VOTE's record commits in the cycle after its entry, before the flush, so its verdict, decodes and
-  // SLICE_LAST are logged, and they show from t+7. A mismatch on the later channel splits in its slice,
-  // because the cut copy keeps the first copy's beat-k+4 words and check bytes, and one on the other channel
-  // is outvoted. The head's READ before it has no later entry and is never popped, so it commits by age and
-  // shows from t+13.
+  // the VOTE is issued on that copy's half-0 beat and the resync that follows ends the read with SLVERR and
+  // zero data. That resync flushes the slices before the VOTE's entry is written, so no slice logs it: the
+  // register that its record would change is read around t+7, where it would show, and must keep its value.
+  // The record is still worked out to choose that register. A mismatch on the later channel would split in
+  // its slice, because the cut copy keeps the first copy's beat-k+4 words and check bytes, and one on the
+  // other channel would be outvoted. The head's READ before it has no later entry and is never popped, so it
+  // commits by age, shows from t+13 and stays logged with its RETRY.
   task automatic short_retry_case(int channel, int phase);
     string       what;
     int          serial;
@@ -2772,9 +2837,10 @@
     window_zero_data = 1;
     resyncs_expected++;
     logs_shown = slice_logs;
-    log_short_vote(serial, channel);
+    model_vote(serial, 1, channel);
     logs_after = slice_logs;
-    commit_reads({what, ", VOTE"}, 2, vote_edge, 7, 3 * phase + 5 * channel);
+    slice_logs = logs_shown;
+    commit_reads({what, ", VOTE"}, 2, vote_edge, 7, 3 * phase + 5 * channel, 0);
 
     wait_resync_end(30000, what);
     wait_left(serial, 4000, what);
@@ -2795,7 +2861,7 @@
     window_slverr_count = 0;
     window_okay_count = 0;
     window_zero_data = 0;
-    expect_slice_logs(what);
+    expect_rule_logs(what);
   endtask
 
   task automatic short_retry_cases();
@@ -2816,7 +2882,7 @@
     latency[0] = 12;
     latency[1] = 30;
     commit_landed_check(0, "READ of a retried head");
-    commit_landed_check(2, "VOTE on a short retried copy");
+    commit_landed_check(2, "VOTE on a short retried copy, not logged");
   endtask
 
   // CTRL.FORCE_RESYNC taken at a chosen clk_cfg edge
@@ -2869,10 +2935,11 @@
   // after that edge, so within a half of the sweep it meets every second cycle of the release, and the two
   // halves (phases 0 and 1) place the READ's cycle one clk_core cycle apart against the clk_cfg edges. So one
   // half starts the resync in the cycle in which the first beat is pushed, and the port then shows the first
-  // beat with OKAY and its data and the second blank with SLVERR. That record is dropped, while IRQ_STATUS
-  // shows the uncorrectable copy. A later resync leaves both beats OKAY, with the record committed by the
-  // second word's pop, and ends the half. An earlier one ends both beats with SLVERR, and since the flush
-  // cycle of a forced resync is not stated, the log may then hold the record or not.
+  // beat with OKAY and its data and the second blank with SLVERR. The second word is still popped, in the
+  // cycle after the resync starts, and that pop commits the record, so every slice logs it and SLICE_ECC
+  // counts the uncorrectable copy that IRQ_STATUS shows. A later resync leaves both beats OKAY, with the
+  // record committed by the second word's pop, and ends the half. An earlier one ends both beats with SLVERR,
+  // and since the flush cycle of a forced resync is not stated, the log may then hold the record or not.
   int forced_push_hits;
 
   task automatic forced_push_case(int phase, int step, output bit last);
@@ -2948,12 +3015,12 @@
 
     if (outcome == 1)
       forced_push_hits++;
-    if (outcome == 0) begin
+    if (outcome != 2)
       slice_logs = logs_after;
+    if (outcome == 0)
       last = 1;
-    end
     if (outcome != 2) begin
-      expect_slice_logs(what);
+      expect_rule_logs(what);
       return;
     end
     read_slice_logs(values);
@@ -4147,6 +4214,520 @@
     check_counters("retry limit");
   endtask
 
+  // LOG RULE
+  // Resyncs of each cause that land in every cycle of a burst's release, with RREADY high and behind a
+  // stall, and resyncs around VOTEs on whole and short retried copies. After each case the R port,
+  // IRQ_STATUS, the CNT_* counters and the twelve slice log registers are held to the log rule: a burst that
+  // released data has the entry that released it logged in every slice, no slice counts a short or mixed
+  // copy, an uncorrectable interrupt has an uncorrectable count in some slice and every retry request a RETRY
+  // or SPLIT count. The model gives each slice's log with the case's last entry committed and dropped, and
+  // every slice must read as one of the two, as the committed one once data has left.
+  localparam int RULE_FORCED    = 0;
+  localparam int RULE_PROTOCOL  = 1;
+  localparam int RULE_DEADLINE  = 2;
+  localparam int RULE_LONE_LOSS = 3;   // a lone lost read, whose deadline gives the phase of the deadline unit
+  localparam int RULE_VOTE      = 4;   // forced resync around a VOTE on whole copies
+  localparam int RULE_SHORT     = 5;   // VOTE on a short retried copy
+
+  // Where the causes act, in clk_phy cycles from the READ's or the VOTE's edge
+  localparam int RULE_FORCED_FIRST          = -4;
+  localparam int RULE_FORCED_LAST           = 16;
+  localparam int RULE_FORCED_FIRST_STALLED  = 0;
+  localparam int RULE_FORCED_LAST_STALLED   = 28;
+  localparam int RULE_PROTOCOL_FIRST        = 0;
+  localparam int RULE_PROTOCOL_LAST         = 14;
+  localparam int RULE_PROTOCOL_FIRST_STALLED = 4;
+  localparam int RULE_PROTOCOL_LAST_STALLED = 28;
+  localparam int RULE_DEADLINE_FIRST        = 8;
+  localparam int RULE_DEADLINE_LAST         = 22;
+  localparam int RULE_DEADLINE_FIRST_STALLED = 12;
+  localparam int RULE_DEADLINE_LAST_STALLED = 36;
+  localparam int RULE_VOTE_FIRST            = -8;
+  localparam int RULE_VOTE_LAST             = 16;
+
+  typedef struct {
+    int kind;
+    bit stall;
+    int phase;
+    int offset;
+    int channel;
+    int length;
+    int attempt;
+  } rule_case_t;
+
+  int          closed_at;              // clk_phy cycle in which sched_desc_open last fell
+  logic        open_before;
+  slice_log_t  logs_kept [4];          // the case's last entry committed
+  slice_log_t  logs_lost [4];          // and dropped
+  logic [31:0] rule_logs [12];         // slice log registers before the case
+  logic [31:0] rule_counts [4];        // CNT_BURSTS, CNT_RETRIES, CNT_SLVERR and CNT_LOCKSTEP before the case
+  logic [31:0] hold_logs [12];         // slice log registers read while the last beat was held back
+  bit          hold_read;
+  int          rule_outcomes [3][2][3]; // cause, stalled, outcome: no data, first beat only, both beats
+  int          rule_close_min [3][2];   // close offsets met per cause and stall
+  int          rule_close_max [3][2];
+  int          rule_vote_outcomes [2][3]; // VOTE not logged or logged, per outcome at the port
+  int          deadline_close;          // close of the lone lost read's deadline
+  event        rule_asked;
+  bit          rule_done;
+
+  always @(negedge clk_phy) begin
+    if (open_before === 1'b1 && sched_desc_open === 1'b0)
+      closed_at = phy_cycle;
+    open_before = sched_desc_open;
+  end
+
+  function automatic string rule_name(int kind);
+    case (kind)
+      RULE_FORCED:    return "forced";
+      RULE_PROTOCOL:  return "protocol";
+      RULE_DEADLINE:  return "deadline";
+      default:        return "";
+    endcase
+  endfunction
+
+  // Port outcome of a read: 0 no data, 1 first beat alone with data, 2 both beats, 3 neither pattern
+  function automatic int rule_outcome(int serial);
+    int first;
+    int second;
+    first = reads[slot(serial)].resp[0];
+    second = reads[slot(serial)].resp[1];
+    if (first == int'(RESP_SLVERR) && second == int'(RESP_SLVERR))
+      return 0;
+    if (first == int'(RESP_OKAY) && second == int'(RESP_SLVERR))
+      return 1;
+    if (first == int'(RESP_OKAY) && second == int'(RESP_OKAY))
+      return 2;
+    return 3;
+  endfunction
+
+  // Slices that break the rule or read as neither model log: with data out they must hold the last entry,
+  // and after a short entry they must not
+  function automatic int rule_slices(string what, logic [31:0] values [12], bit data, bit short_entry);
+    int breaches;
+    breaches = 0;
+    for (int k = 0; k < 4; k++) begin
+      bit    kept;
+      bit    lost;
+      string shown;
+      kept = 1;
+      lost = 1;
+      for (int kind = 0; kind < 3; kind++) begin
+        if (values[4 * kind + k] !== log_register(logs_kept[k], slice_register(kind, k)))
+          kept = 0;
+        if (values[4 * kind + k] !== log_register(logs_lost[k], slice_register(kind, k)))
+          lost = 0;
+      end
+      shown = $sformatf("SLICE_ECC %h SLICE_VOTE %h SLICE_LAST %h", values[k], values[4 + k], values[8 + k]);
+      if (data && !kept) begin
+        breaches++;
+        fail($sformatf("%s: data left, and slice %0d reads %s without the entry that released it (expected %h %h %h)",
+                       what, k, shown, log_register(logs_kept[k], slice_register(0, k)),
+                       log_register(logs_kept[k], slice_register(1, k)), log_register(logs_kept[k], slice_register(2, k))));
+      end else if (short_entry && !lost) begin
+        breaches++;
+        fail($sformatf("%s: slice %0d reads %s, expected %h %h %h, the entries before the short or mixed copy's alone",
+                       what, k, shown, log_register(logs_lost[k], slice_register(0, k)),
+                       log_register(logs_lost[k], slice_register(1, k)), log_register(logs_lost[k], slice_register(2, k))));
+      end else if (!kept && !lost) begin
+        breaches++;
+        fail($sformatf("%s: slice %0d reads %s, neither with nor without the last entry", what, k, shown));
+      end
+    end
+    return breaches;
+  endfunction
+
+  // One case. The release causes resync over read Y, an isolated read with an uncorrectable copy on channel
+  // B, or a corrected one for a protocol error, whose retried descriptor could otherwise start a settle wait.
+  // Behind a stall, a clean read ahead of Y fills the skid buffer with RREADY low. RREADY is high in Y's t+7
+  // alone and again from t+12, so Y's first word takes the room that one beat left and its second waits for
+  // room, and RREADY stays low after Y's first beat until the slice logs have been read. The cause acts offset clk_phy cycles
+  // after the READ's edge: the FORCE_RESYNC write at the first clk_cfg edge from there, the retried descriptor
+  // of the protocol error, or for a deadline the planned close of intake. A deadline needs a read lost on
+  // channel B in Y's deadline unit, presented mid-unit, so Y's copy on B comes just before the deadline.
+  task automatic rule_case(rule_case_t plan);
+    string       what;
+    int          ahead;
+    int          serial;
+    int          lost;
+    int          start;
+    int          edge_index;
+    int          accept_edge;
+    int          taken_edge;
+    int          outcome;
+    int          log_kind;
+    int          planned;
+    bit          short_entry;
+    bit          logged;
+    logic [2:0]  epoch;
+    logic [31:0] value;
+    logic [31:0] values [12];
+    logic [31:0] irq;
+    logic [31:0] counts [4];
+    int          found;
+    int          uncorrectable_added;
+    int          verdicts_added;
+    int          requests;
+    int          released_before;
+    int          slverr_before;
+    int          requests_before;
+    case (plan.kind)
+      RULE_LONE_LOSS: what = "deadline of a lone lost read";
+      RULE_VOTE:      what = $sformatf("forced resync after a VOTE on whole copies at phase %0d, offset %0d",
+                                       plan.phase, plan.offset);
+      RULE_SHORT:     what = $sformatf("VOTE on a %0d-cycle retried copy %0d on channel %s at phase %0d",
+                                       plan.length, plan.attempt, (plan.channel == 0) ? "A" : "B", plan.phase);
+      default:        what = $sformatf("%s resync%s at phase %0d, offset %0d", rule_name(plan.kind),
+                                       plan.stall ? " behind RREADY" : "", plan.phase, plan.offset);
+    endcase
+    latency[plan.channel] = 30;
+    latency[1 - plan.channel] = 12;
+    planned = 0;
+    accept_edge = -1;
+    edge_index = -1;
+    short_entry = 0;
+    hold_read = 0;
+    drain(4000, what);
+    wait_phy(32);
+
+    // registers and bench counts before, IRQ_STATUS cleared
+    write_register(REG_IRQ_STATUS, 32'hF);
+    read_slice_logs(rule_logs);
+    seed_slice_logs(rule_logs);
+    for (int i = 0; i < 4; i++)
+      read_register(REG_CNT_BURSTS + 8'(4 * i), rule_counts[i]);
+    read_register(REG_STATUS, value);
+    epoch = value[14:12];
+    released_before = released_count;
+    slverr_before = slverr_count;
+    requests_before = retry_requests;
+
+    // reads
+    ahead = -1;
+    lost = -1;
+    if (plan.stall) begin
+      ahead = next_serial;
+      place(PLAN_CLEAN, 0, 0, 1);
+      ready_from = phy_cycle + 1000000;
+      rready_policy = READY_FROM;
+    end
+    serial = next_serial + (plan.stall ? 1 : 0);
+    case (plan.kind)
+      RULE_PROTOCOL:  place(PLAN_SINGLE_B, random_below(8), random_below(72), 1 + random_below(70));
+      RULE_LONE_LOSS: place(PLAN_CLEAN, 0, 0, 1);
+      RULE_VOTE:      place((random_below(2) == 0) ? PLAN_MISMATCH : PLAN_MISMATCH_A, random_below(8), random_below(64), 1);
+      RULE_SHORT:     place((plan.attempt == 1) ? ((plan.channel == 1) ? PLAN_MISMATCH : PLAN_MISMATCH_A) :
+                            ((plan.channel == 1) ? PLAN_SPLIT_ONCE : PLAN_SPLIT_ONCE_A), random_below(8),
+                            random_below(64), 1);
+      default:        place(PLAN_DOUBLE_B, random_below(8), random_below(72), 1 + random_below(70));
+    endcase
+    if (plan.kind == RULE_LONE_LOSS)
+      drop_serial[1] = serial;
+    if (plan.kind == RULE_DEADLINE) begin
+      lost = serial + 1;
+      place(PLAN_CLEAN, 0, 0, 1);
+      drop_serial[1] = lost;
+      while (((phy_cycle - deadline_close) % 128 + 128) % 128 != 56)
+        @(negedge clk_phy);
+    end
+    if (plan.kind == RULE_SHORT) begin
+      short_retry_serial[plan.channel] = serial;
+      short_retry_attempt[plan.channel] = plan.attempt;
+      short_length[plan.channel] = plan.length;
+    end
+    traffic((plan.stall ? 1 : 0) + 1 + ((lost >= 0) ? 1 : 0), PLAN_CLEAN);
+    while (next_serial <= ((lost >= 0) ? lost : serial))
+      @(negedge clk_phy);
+
+    // model and timing: the READ's edge, or the VOTE's
+    if (plan.stall)
+      log_read(ahead);
+    if (plan.kind != RULE_LONE_LOSS)
+      log_read(serial);
+    if (plan.kind == RULE_VOTE || plan.kind == RULE_SHORT) begin
+      log_settle_all();
+      start = phy_cycle;
+      while (edge_index < 0 && phy_cycle - start < 8000) begin
+        int retried_start;
+        @(negedge clk_phy);
+        retried_start = move_copy(plan.channel, serial, plan.attempt, plan.phase);
+        if (retried_start >= 0)
+          edge_index = command_edge(retried_start);
+      end
+      if (plan.attempt == 2)
+        model_vote(serial, 1, -1);
+      logs_lost = slice_logs;
+      if (plan.kind == RULE_VOTE)
+        model_vote(serial, 1, -1);
+      logs_kept = slice_logs;
+      slice_logs = logs_lost;
+      short_entry = plan.kind == RULE_SHORT;
+    end else begin
+      if (plan.kind == RULE_DEADLINE) begin
+        planned = last_new_cycle - ((last_new_cycle - deadline_close) % 128 + 128) % 128 + 2 * 64 * deadline_units;
+        foreach (channel_q[1][i])
+          if (channel_q[1][i].serial == serial && channel_q[1][i].attempt == 0) begin
+            channel_q[1][i].start = planned - plan.offset - 5;
+            edge_index = command_edge(channel_q[1][i].start);
+          end
+      end else if (plan.kind != RULE_LONE_LOSS) begin
+        start = move_copy(1, serial, 0, plan.phase);
+        if (start >= 0)
+          edge_index = command_edge(start);
+      end
+      snapshot_after();
+      logs_kept = logs_after;
+      log_flush_all();
+      logs_lost = slice_logs;
+    end
+    if (edge_index < 0 && plan.kind != RULE_LONE_LOSS)
+      fail($sformatf("%s: no copy of read %0d queued to time the case", what, serial));
+    if (plan.stall) begin
+      ready_from = edge_index + 14;
+      hold_serial = serial;
+    end
+
+    // the cause
+    if (plan.kind != RULE_SHORT)
+      open_window();
+    window_zero_data = 1;
+    resyncs_expected++;
+    case (plan.kind)
+      RULE_PROTOCOL: begin
+        retry_t request;
+        request.serial = -1;
+        request.tag = reads[slot(serial)].tag;
+        request.epoch = epoch;
+        request.due = edge_index + plan.offset;
+        retry_q.push_back(request);
+        log_kind = LOG_PROTOCOL;
+      end
+      RULE_FORCED, RULE_VOTE: begin
+        accept_edge = edge_index + plan.offset;
+        while (!is_cfg_edge(accept_edge))
+          accept_edge++;
+        log_kind = LOG_FORCED;
+      end
+      RULE_SHORT: log_kind = (plan.channel == 0) ? LOG_FRAMING_A : LOG_FRAMING_B;
+      default:    log_kind = LOG_DEADLINE;
+    endcase
+    if (accept_edge >= 0 && edge_index >= 0)
+      force_resync_at(accept_edge, taken_edge);
+
+    // with RREADY holding back Y's last beat, the slice logs are read before it leaves
+    if (plan.stall) begin
+      start = phy_cycle;
+      while (reads[slot(serial)].resp[0] < 0 && phy_cycle - start < 4000)
+        @(negedge clk_phy);
+      read_slice_logs(hold_logs);
+      hold_read = reads[slot(serial)].resp[0] == int'(RESP_OKAY);
+      if (reads[slot(serial)].resp[1] >= 0)
+        fail($sformatf("%s: the last beat of read %0d left while RREADY was held low", what, serial));
+      hold_serial = -1;
+    end
+
+    wait_left(serial, 8000, what);
+    wait_resync_end(30000, what);
+    hold_serial = -1;
+    rready_policy = READY_ALWAYS;
+    drop_serial[1] = -1;
+    short_retry_serial[plan.channel] = -1;
+    short_retry_attempt[plan.channel] = 1;
+    short_length[plan.channel] = 3;
+    drain(4000, what);
+    wait_phy(32);
+
+    // the port
+    outcome = rule_outcome(serial);
+    if (plan.kind == RULE_LONE_LOSS) begin
+      deadline_close = closed_at;
+      $display("BENCH NOTE %0t %s: intake closed %0d clk_phy cycles after the read was presented", $time, what,
+               closed_at - last_new_cycle);
+      if (closed_at - last_new_cycle < 2 * 64 * (deadline_units - 1) ||
+          closed_at - last_new_cycle > 2 * 64 * deadline_units + 64)
+        fail($sformatf("%s: intake closed %0d clk_phy cycles after the read, expected %0d to %0d and a little more",
+                       what, closed_at - last_new_cycle, 2 * 64 * (deadline_units - 1), 2 * 64 * deadline_units));
+    end else begin
+      $display("BENCH NOTE %0t %s: intake closed %0d clk_phy cycles after the %s's edge%s, read %0d (tag %0d) left with RRESP %0d %0d",
+               $time, what, closed_at - edge_index, (plan.kind >= RULE_VOTE) ? "VOTE" : "READ",
+               (plan.kind == RULE_DEADLINE) ? $sformatf(" (planned %0d)", planned - edge_index) : "", serial,
+               reads[slot(serial)].tag, reads[slot(serial)].resp[0], reads[slot(serial)].resp[1]);
+    end
+    if (outcome == 3 || (plan.kind == RULE_SHORT && outcome != 0))
+      fail($sformatf("%s: read %0d left with RRESP %0d %0d", what, serial, reads[slot(serial)].resp[0],
+                     reads[slot(serial)].resp[1]));
+    if (plan.kind <= RULE_DEADLINE && outcome < 3) begin
+      rule_outcomes[plan.kind][plan.stall][outcome]++;
+      if (closed_at - edge_index < rule_close_min[plan.kind][plan.stall])
+        rule_close_min[plan.kind][plan.stall] = closed_at - edge_index;
+      if (closed_at - edge_index > rule_close_max[plan.kind][plan.stall])
+        rule_close_max[plan.kind][plan.stall] = closed_at - edge_index;
+    end
+    if (plan.kind == RULE_SHORT && retry_requests - requests_before != plan.attempt)
+      fail($sformatf("%s: %0d retry requests, expected %0d", what, retry_requests - requests_before, plan.attempt));
+
+    // the rule: slice logs while the last beat was held and after the case, interrupts and counters
+    read_slice_logs(values);
+    read_register(REG_IRQ_STATUS, irq);
+    for (int i = 0; i < 4; i++)
+      read_register(REG_CNT_BURSTS + 8'(4 * i), counts[i]);
+    found = 0;
+    for (int pass = hold_read ? 0 : 1; pass < 2; pass++)
+      found += rule_slices((pass == 0) ? {what, ", before the last beat left"} : what, (pass == 0) ? hold_logs : values,
+                           pass == 0 || outcome == 1 || outcome == 2, short_entry);
+    if (plan.kind == RULE_VOTE) begin
+      logged = 1;
+      for (int index = 0; index < 12; index++)
+        if (values[index] !== log_register(logs_kept[index % 4], slice_register(index / 4, index % 4)))
+          logged = 0;
+      if (outcome < 3)
+        rule_vote_outcomes[logged][outcome]++;
+      $display("BENCH NOTE %0t %s: VOTE %s", $time, what, logged ? "logged" : "not logged");
+    end
+    uncorrectable_added = 0;
+    verdicts_added = 0;
+    for (int k = 0; k < 4; k++) begin
+      uncorrectable_added += int'(values[k][31:16]) - int'(rule_logs[k][31:16]);
+      verdicts_added += int'(values[4 + k][15:0]) - int'(rule_logs[4 + k][15:0]) + int'(values[4 + k][31:16]) -
+                        int'(rule_logs[4 + k][31:16]);
+    end
+    requests = int'(counts[1] - rule_counts[1]);
+    if (irq[3] && uncorrectable_added <= 0) begin
+      found++;
+      fail($sformatf("%s: IRQ_STATUS %h shows an uncorrectable copy that no SLICE_ECC counts", what, irq));
+    end
+    if ((irq[2] || requests > 0) && verdicts_added < ((requests > 1) ? requests : 1)) begin
+      found++;
+      fail($sformatf("%s: %0d retry requests (IRQ_STATUS %h) and %0d RETRY and SPLIT verdicts logged", what,
+                     requests, irq, verdicts_added));
+    end
+    if (requests != retry_requests - requests_before || counts[0] - rule_counts[0] != released_count - released_before ||
+        counts[2] - rule_counts[2] != slverr_count - slverr_before || counts[3] - rule_counts[3] != 1) begin
+      found++;
+      fail($sformatf("%s: CNT_BURSTS, CNT_RETRIES, CNT_SLVERR and CNT_LOCKSTEP rose by %0d %0d %0d %0d, the port gave %0d bursts, %0d retry requests, %0d SLVERR and 1 resync",
+                     what, counts[0] - rule_counts[0], requests, counts[2] - rule_counts[2], counts[3] - rule_counts[3],
+                     released_count - released_before, retry_requests - requests_before, slverr_count - slverr_before));
+    end
+    log_rule_disagreements += found;
+
+    if (!irq[0])
+      fail($sformatf("%s: IRQ_STATUS.LOCKSTEP not set", what));
+    read_register(REG_ERR_LOG, value);
+    if (!value[31] || value[10:8] != 3'(log_kind))
+      fail($sformatf("%s: ERR_LOG %h, expected kind %0d", what, value, log_kind));
+    write_register(REG_IRQ_STATUS, 32'hF);
+    window_slverr_count = 0;
+    window_okay_count = 0;
+    window_zero_data = 0;
+  endtask
+
+  task automatic log_rule_cases();
+    rule_case_t plans [$];
+    rule_case_t plan;
+    rready_policy = READY_ALWAYS;
+    retry_delay = 40;
+    write_register(REG_DEADLINE, 32'd8);
+    for (int kind = 0; kind < 3; kind++)
+      for (int stall = 0; stall < 2; stall++) begin
+        rule_outcomes[kind][stall] = '{0, 0, 0};
+        rule_close_min[kind][stall] = 1000000;
+        rule_close_max[kind][stall] = -1000000;
+      end
+    rule_vote_outcomes[0] = '{0, 0, 0};
+    rule_vote_outcomes[1] = '{0, 0, 0};
+
+    // Forced resyncs move by a clk_cfg cycle a step and the READ by a clk_core cycle between phases 0 and 1.
+    // Protocol errors and deadlines move by a clk_core cycle a step.
+    plan = '{RULE_FORCED, 0, 0, 0, 1, 4, 1};
+    for (int stall = 0; stall < 2; stall++) begin
+      plan.stall = stall;
+      plan.kind = RULE_FORCED;
+      for (int phase = 0; phase < 2; phase++)
+        for (int offset = stall ? RULE_FORCED_FIRST_STALLED : RULE_FORCED_FIRST;
+             offset <= (stall ? RULE_FORCED_LAST_STALLED : RULE_FORCED_LAST); offset += 4) begin
+          plan.phase = phase;
+          plan.offset = offset;
+          plans.push_back(plan);
+        end
+      plan.kind = RULE_PROTOCOL;
+      plan.phase = 0;
+      for (int offset = stall ? RULE_PROTOCOL_FIRST_STALLED : RULE_PROTOCOL_FIRST;
+           offset <= (stall ? RULE_PROTOCOL_LAST_STALLED : RULE_PROTOCOL_LAST); offset += 2) begin
+        plan.offset = offset;
+        plans.push_back(plan);
+      end
+    end
+    plans.push_back('{RULE_LONE_LOSS, 0, 0, 0, 1, 4, 1});
+    plan.kind = RULE_DEADLINE;
+    for (int stall = 0; stall < 2; stall++) begin
+      plan.stall = stall;
+      for (int offset = stall ? RULE_DEADLINE_FIRST_STALLED : RULE_DEADLINE_FIRST;
+           offset <= (stall ? RULE_DEADLINE_LAST_STALLED : RULE_DEADLINE_LAST); offset += 2) begin
+        plan.offset = offset;
+        plans.push_back(plan);
+      end
+    end
+    plan = '{RULE_VOTE, 0, 0, 0, 1, 4, 1};
+    for (int phase = 0; phase < 2; phase++)
+      for (int offset = RULE_VOTE_FIRST; offset <= RULE_VOTE_LAST; offset += 4) begin
+        plan.phase = phase;
+        plan.offset = offset;
+        plans.push_back(plan);
+      end
+    for (int channel = 1; channel >= 0; channel--) begin
+      plans.push_back('{RULE_SHORT, 0, 1 + channel, 0, channel, 3, 1});
+      plans.push_back('{RULE_SHORT, 0, 2 * channel, 0, channel, 2, 2});
+    end
+
+    foreach (plans[i])
+      rule_case(plans[i]);
+    write_register(REG_DEADLINE, 32'd12);
+    latency[0] = 12;
+    latency[1] = 30;
+
+    // each sweep must reach from before the first push to after the last
+    for (int kind = 0; kind < 3; kind++)
+      for (int stall = 0; stall < 2; stall++) begin
+        $display("BENCH NOTE %0t log rule, %s resyncs%s: intake closed %0d to %0d clk_phy cycles after the READ's edge, %0d with no data, %0d with the first beat alone, %0d with both",
+                 $time, rule_name(kind), stall ? " behind RREADY" : "", rule_close_min[kind][stall],
+                 rule_close_max[kind][stall], rule_outcomes[kind][stall][0], rule_outcomes[kind][stall][1],
+                 rule_outcomes[kind][stall][2]);
+        for (int outcome = 0; outcome < 3; outcome++)
+          if (rule_outcomes[kind][stall][outcome] == 0)
+            fail($sformatf("log rule, %s resyncs%s: no case left %s", rule_name(kind), stall ? " behind RREADY" : "",
+                           (outcome == 0) ? "no data" : (outcome == 1) ? "the first beat alone with data" :
+                           "both beats with data"));
+      end
+    $display("BENCH NOTE %0t log rule, resyncs after a VOTE: VOTE not logged with no data %0d, first beat %0d, both %0d; logged %0d, %0d, %0d",
+             $time, rule_vote_outcomes[0][0], rule_vote_outcomes[0][1], rule_vote_outcomes[0][2],
+             rule_vote_outcomes[1][0], rule_vote_outcomes[1][1], rule_vote_outcomes[1][2]);
+    if (rule_vote_outcomes[0][0] + rule_vote_outcomes[1][0] == 0 || rule_vote_outcomes[1][2] == 0)
+      fail("log rule, resyncs after a VOTE: the sweep did not reach from before the release to after it");
+  endtask
+
+  // The log rule cases run in a process of their own, which keeps the simulator's code for the test process
+  // to the size it had.
+  initial begin
+    rule_done = 0;
+    @(rule_asked);
+    log_rule_cases();
+    rule_done = 1;
+  end
+
+  task automatic log_rule_run();
+    -> rule_asked;
+    wait (rule_done);
+  endtask
+
+  task automatic test_log_rule();
+    latency[0] = 12;
+    latency[1] = 30;
+    rready_policy = READY_ALWAYS;
+    traffic(20, PLAN_CLEAN);
+    drain(4000, "log rule, warm-up");
+    log_rule_run();
+  endtask
+
   // START
   initial begin
     int seed;
@@ -4206,6 +4787,7 @@
       short_length[channel] = 3;
       short_started[channel] = -1;
       short_retry_serial[channel] = -1;
+      short_retry_attempt[channel] = 1;
       emitting[channel] = 0;
       channel_gap[channel] = 0;
       drops_at_beat[channel] = 0;
@@ -4255,8 +4837,12 @@
     mirror_cfg_reset();
 
     flushed_log_changes = 0;
+    log_rule_disagreements = 0;
+    ready_from = 0;
+    hold_serial = -1;
     read_delay = 0;
-    watchdog_us = (test_name == "split_saturation") ? 200000 : 1000;
+    watchdog_us = (test_name == "split_saturation") ? 200000 :
+                  (test_name == "lockstep" || test_name == "log_rule") ? 3000 : 1000;
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     fork
       begin
@@ -4283,6 +4869,7 @@
       "lockstep_ecc": test_lockstep_ecc();
       "split_saturation": test_split_saturation();
       "retry_limit": test_retry_limit();
+      "log_rule":   test_log_rule();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     if (resyncs_seen != resyncs_expected)
