Bench for the sequencer and framing mends: reads in flight when DEADLINE falls by a write from 31 to 8 or by a cfg reset back to 12 must fall in the drain, no word of a copy misframed inside a valid run may leave with OKAY at any head timing of a sweep over the window (RV-33), and the deadline's ERR_LOG entry must name the tag of the read whose copy is missing on either channel. The cases run at the end of lockstep_ecc and alone as +test=seq_drain, seq_misframe and seq_tag, and FIGURE seq_rule_errors counts the bursts and entries that break them.

--- a/tb/lrc_tb.sv
+++ b/tb/lrc_tb.sv
@@ -38,6 +38,12 @@
   localparam int READY_LOW    = 3;
   localparam int READY_FROM   = 4;   // low, high for one clk_core cycle at ready_from, low for four, then high
 
+  // SEQUENCER AND FRAMING CASES
+  localparam int SEQ_DRAIN    = 1;
+  localparam int SEQ_MISFRAME = 2;
+  localparam int SEQ_TAG      = 4;
+  localparam int SEQ_ALL      = 7;
+
   // CLOCKS
   real  period_ns;
   logic clk_phy;
@@ -208,6 +214,9 @@
   bit window_zero_data;      // no misaligned retry can end a read in this fault case
   int flushed_log_changes;   // slice log registers seen off the model after a flushed READ
   int log_rule_disagreements; // slices, interrupts and counters seen breaking the log rule
+  int seq_rule_errors;       // bursts and ERR_LOG entries seen breaking the drain, settle and deadline tag rules
+  string seq_watch;          // the sequencer case under way, "" for none
+  int seq_counted;           // the last read counted against it, so that a burst counts once
 
   // FAILURES
   int    failures;
@@ -223,6 +232,9 @@
       $display("FIGURE flushed_log_changes %0d", flushed_log_changes);
     if (test_name == "lockstep" || test_name == "log_rule")
       $display("FIGURE log_rule_disagreements %0d", log_rule_disagreements);
+    if (test_name == "lockstep_ecc" || test_name == "seq_drain" || test_name == "seq_misframe" ||
+        test_name == "seq_tag")
+      $display("FIGURE seq_rule_errors %0d", seq_rule_errors);
     total = failures + protocol_failures + phase_failures;
     if (credit_excess > 0)
       $display("BENCH FAIL free tags above the unreleased reads in %0d clk_phy cycles", credit_excess);
@@ -519,6 +531,8 @@
   int short_started [2];     // clk_phy cycle in which the channel's last short run began
   int short_retry_serial [2]; // the channel gives this read's first retried copy a short valid run
   int short_retry_attempt [2]; // which retried copy, 1 unless a case sets it
+  int cut_serial [2];        // the channel loses the last cut_cycles cycles of this read's first copy
+  int cut_cycles [2];        // and sends the next copy right behind it, in the same valid run
 
   typedef struct {
     int plan;
@@ -548,6 +562,7 @@
     int attempt;
     int start;
     int length;   // 4, 3 for a framing fault, 0 for a lost copy
+    bit run_on;   // a short copy with the next one right behind it
   } job_t;
 
   job_t channel_q [2][$];
@@ -557,6 +572,7 @@
   int     emit_serial [2];
   int     emit_attempt [2];
   burst_t emit_copy [2];
+  bit     emit_run_on [2];
   int     channel_gap [2];
 
   // RESET AND RESYNC STATE
@@ -651,6 +667,9 @@
       job.attempt = 0;
       job.start   = phy_cycle + latency[channel];
       job.length  = (drop_serial[channel] == serial) ? 0 : (short_serial[channel] == serial) ? short_length[channel] : 4;
+      job.run_on  = cut_serial[channel] == serial;
+      if (job.run_on)
+        job.length = 4 - cut_cycles[channel];
       channel_q[channel].push_back(job);
     end
     last_new_cycle = phy_cycle;
@@ -756,6 +775,7 @@
           emit_serial[channel]  = job.serial;
           emit_attempt[channel] = job.attempt;
           emit_copy[channel]    = copy_for(job.serial, channel, job.attempt);
+          emit_run_on[channel]  = job.run_on;
         end
       end
     end
@@ -765,7 +785,7 @@
       emit_index[channel]++;
       if (emit_index[channel] == emit_length[channel]) begin
         emitting[channel] = 0;
-        if (emit_length[channel] < 4)
+        if (emit_length[channel] < 4 && !emit_run_on[channel])
           channel_gap[channel] = 1;
         else if (emit_serial[channel] >= 0 && emit_attempt[channel] == 0)
           reads[slot(emit_serial[channel])].arrival[channel] = phy_cycle + 1;
@@ -945,6 +965,16 @@
     end
     data = current_result.data[256 * beat_index +: 256];
     user = current_result.user[32 * beat_index +: 32];
+    if (seq_watch != "" && axi_rresp == RESP_OKAY && seq_counted != serial) begin
+      logic [255:0] own;
+      own = clean_data(serial, record.attempts, beat_index);
+      if (axi_rdata !== own || axi_ruser !== check_bytes(own)) begin
+        seq_counted = serial;
+        seq_rule_errors++;
+        fail($sformatf("%s: read %0d (tag %0d) beat %0d left OKAY with another read's data: RDATA %h, its own %h",
+                       seq_watch, serial, record.tag, beat_index, axi_rdata, own));
+      end
+    end
     reads[slot(serial)].resp[beat_index] = int'(axi_rresp);
     reads[slot(serial)].shown[beat_index] = phy_cycle;
     if (axi_rid !== record.id)
@@ -4070,7 +4100,7 @@
     faults = "all";
     void'($value$plusargs("faults=%s", faults));
     if (faults != "all" && faults != "lost" && faults != "uncorrectable" && faults != "both" && faults != "late" &&
-        faults != "settle")
+        faults != "settle" && faults != "seq")
       fail($sformatf("unknown fault set %s", faults));
     if (faults == "all" || faults == "uncorrectable")
       lockstep_ecc_case("uncorrectable word on channel A alone", 1, 0, 1, 7);
@@ -4087,6 +4117,8 @@
       settle_case("old-epoch retried read late on channel A", 0);
       settle_case("lost burst on channel A ahead of an old-epoch retried read, uncorrectable word on channel B", 1);
     end
+    if (faults == "all" || faults == "seq")
+      seq_run(SEQ_ALL);
     read_register(REG_CNT_LOCKSTEP, value);
     if (value != 32'(resyncs_expected))
       fail($sformatf("CNT_LOCKSTEP %0d, expected %0d", value, resyncs_expected));
@@ -4728,6 +4760,228 @@
     log_rule_run();
   endtask
 
+  // SEQUENCER AND FRAMING CASES
+  int   seq_which;
+  int   seq_pages;
+  int   seq_outcomes [4][3];   // cycles lost, head outcome: no data, first beat alone with data, both beats
+  event seq_asked;
+  bit   seq_done;
+
+  // Waits until the PHY has sent every copy that it holds and intake is open, so that no copy of one case
+  // reaches the next
+  task automatic seq_quiet(string what);
+    int start;
+    drain(20000, what);
+    start = phy_cycle;
+    while ((channel_q[0].size() > 0 || channel_q[1].size() > 0 || emitting[0] || emitting[1]) &&
+           phy_cycle - start < 20000)
+      @(negedge clk_phy);
+    wait_phy(64);
+    wait_open(20000, what);
+    drain(20000, what);
+  endtask
+
+  task automatic seq_case_end(string what);
+    write_register(REG_IRQ_STATUS, 32'hF);
+    seq_watch = "";
+    window_slverr_count = 0;
+    window_okay_count = 0;
+    window_zero_data = 0;
+  endtask
+
+  // DEADLINE falling under reads in flight
+  // Three reads are stamped under DEADLINE 31, and both channels return them 2,400 clk_phy cycles later,
+  // in time under 31. DEADLINE then falls to 8 by a write, or to its reset value 12 by a cfg reset of
+  // minimum length with the copies 3,600 cycles late, and the first read's deadline ends all three long
+  // before their copies come. Three new reads are offered as soon as intake reopens. Their own copies come
+  // 600 cycles later, behind the old ones, so that a drain too short frames the old copies as theirs with
+  // no framing error in between. The drain must take in every old copy, and no new read may leave with OKAY
+  // and an old read's data.
+  task automatic seq_drain_case(bit by_reset);
+    string what;
+    int    first;
+    int    start;
+    int    resyncs;
+    what = by_reset ? "DEADLINE back to 12 by a cfg reset with reads in flight" :
+                      "DEADLINE written from 31 to 8 with reads in flight";
+    seq_quiet(what);
+    write_register(REG_DEADLINE, 32'd31);
+    latency[0] = by_reset ? 3600 : 2400;
+    latency[1] = latency[0];
+    first = next_serial;
+    resyncs = resyncs_seen;
+    window_zero_data = 1;
+    resyncs_expected++;
+    seq_watch = what;
+    traffic(3, PLAN_CLEAN);
+    while (next_serial <= first)
+      @(negedge clk_phy);
+    start = last_new_cycle;
+    while (next_serial < first + 3)
+      @(negedge clk_phy);
+    latency[0] = 600;
+    latency[1] = 600;
+    if (by_reset)
+      cfg_reset(0, 4);
+    else
+      write_register(REG_DEADLINE, 32'd8);
+
+    while (resyncs_seen == resyncs && phy_cycle - start < 2 * 64 * 32)
+      @(negedge clk_phy);
+    if (resyncs_seen == resyncs)
+      fail($sformatf("%s: no loss of lockstep %0d clk_phy cycles after the first read", what, phy_cycle - start));
+    traffic(3, PLAN_CLEAN);
+    wait_resync_end(30000, what);
+    $display("BENCH NOTE %0t %s: intake reopened %0d clk_phy cycles after the first read, its copies due at %0d",
+             $time, what, phy_cycle - start, by_reset ? 3600 : 2400);
+    drain(30000, what);
+    for (int serial = first; serial < first + 3; serial++)
+      if (reads[slot(serial)].resp[0] != int'(RESP_SLVERR) || reads[slot(serial)].resp[1] != int'(RESP_SLVERR))
+        fail($sformatf("%s: read %0d left with RRESP %0d %0d, expected SLVERR from the deadline", what, serial,
+                       reads[slot(serial)].resp[0], reads[slot(serial)].resp[1]));
+    latency[0] = 12;
+    latency[1] = 30;
+    seq_case_end(what);
+  endtask
+
+  // Copy misframed inside a valid run (RV-33)
+  // Reads N to N+4 take the last two lines of a sparse page and the first three of the next, so that every
+  // word is zero except beat 0 of read N+1, the page's data line. Channel B returns each read whole, with two
+  // bits wrong in read N's beat 8 - 2 x lost. Channel A returns the five back to back in one valid run with
+  // the last lost cycles of read N missing, so its framing takes read N+1's beat 0 as that beat of read N,
+  // and the slice of that beat settles on it. The run ends off a burst boundary and starts a resync. The
+  // head can leave only in the few cycles between the start of A's last, short burst and the report of the
+  // framing error. Channel B starts 1 to 5 cycles after A, at both clk_core phases of A's run, so that the
+  // head shows from before those cycles to after them. Four reads follow N, so that A's last burst starts
+  // after the head could first show, and delaying B alone sweeps the head over those cycles.
+  task automatic seq_misframe_case(int lost, int a_start, int skew);
+    string       what;
+    int          head;
+    int          issued;
+    int          outcome;
+    logic [31:0] resume_address;
+    what = $sformatf("read misframed inside a valid run, %0d cycles of channel A lost, A %0d and B %0d clk_phy cycles after the descriptor",
+                     lost, a_start, a_start + skew);
+    seq_quiet(what);
+    resume_address = next_address;
+    next_address = SPARSE_BASE + 32'h0100_0000 + 32'h8000 * 32'(seq_pages) + 32'h40 * 32'd62;
+    seq_pages++;
+    head = next_serial;
+    place(PLAN_DOUBLE_B, 8 - 2 * lost, random_below(72), 1 + random_below(70));
+    for (int i = 0; i < 4; i++)
+      place(PLAN_CLEAN, 0, 0, 1);
+    latency[0] = 8;
+    latency[1] = a_start + skew;
+    channel_hold[0] = 1;
+    cut_serial[0] = head;
+    cut_cycles[0] = lost;
+    window_zero_data = 1;
+    resyncs_expected++;
+    seq_watch = what;
+    traffic(5, PLAN_CLEAN);
+    while (next_serial <= head)
+      @(negedge clk_phy);
+    issued = last_new_cycle;
+    while (phy_cycle < issued + a_start)
+      @(negedge clk_phy);
+    channel_hold[0] = 0;
+    while (gen_remaining > 0)
+      @(negedge clk_phy);
+    next_address = resume_address;
+
+    wait_resync_end(30000, what);
+    drain(20000, what);
+    cut_serial[0] = -1;
+    outcome = rule_outcome(head);
+    if (outcome < 3)
+      seq_outcomes[lost][outcome]++;
+    $display("BENCH NOTE %0t %s: read %0d left with RRESP %0d %0d", $time, what, head, reads[slot(head)].resp[0],
+             reads[slot(head)].resp[1]);
+    latency[0] = 12;
+    latency[1] = 30;
+    seq_case_end(what);
+  endtask
+
+  // ERR_LOG of a deadline
+  // One read alone, with DEADLINE at 8 and the block idle, never gets its copy on one channel. The entry
+  // that the deadline logs names that read's tag.
+  task automatic seq_tag_case(int channel);
+    string       what;
+    int          serial;
+    logic [7:0]  tag;
+    logic [31:0] value;
+    what = $sformatf("deadline of a read missing on channel %s", (channel == 0) ? "A" : "B");
+    seq_quiet(what);
+    write_register(REG_DEADLINE, 32'd8);
+    serial = next_serial;
+    drop_serial[channel] = serial;
+    window_zero_data = 1;
+    resyncs_expected++;
+    traffic(1, PLAN_CLEAN);
+    while (next_serial <= serial)
+      @(negedge clk_phy);
+    tag = reads[slot(serial)].tag;
+    wait_resync_end(30000, what);
+    drain(20000, what);
+    drop_serial[channel] = -1;
+    read_register(REG_ERR_LOG, value);
+    if (!value[31] || value[10:8] != 3'(LOG_DEADLINE) || value[7:0] != tag) begin
+      seq_rule_errors++;
+      fail($sformatf("%s: ERR_LOG %h gives kind %0d and tag %0d, expected the deadline (kind %0d) of tag %0d", what,
+                     value, value[10:8], value[7:0], LOG_DEADLINE, tag));
+    end
+    seq_case_end(what);
+  endtask
+
+  task automatic seq_cases(int which);
+    rready_policy = READY_ALWAYS;
+    retry_delay = 40;
+    if ((which & SEQ_DRAIN) != 0) begin
+      seq_drain_case(0);
+      seq_drain_case(1);
+    end
+    if ((which & SEQ_MISFRAME) != 0) begin
+      write_register(REG_DEADLINE, 32'd8);
+      for (int lost = 1; lost <= 3; lost++) begin
+        seq_outcomes[lost] = '{0, 0, 0};
+        for (int a_start = 20; a_start <= 21; a_start++)
+          for (int skew = 1; skew <= 5; skew++)
+            seq_misframe_case(lost, a_start, skew);
+        $display("BENCH NOTE %0t misframed reads, %0d cycles lost: %0d left with no data, %0d with the first beat alone, %0d with both beats",
+                 $time, lost, seq_outcomes[lost][0], seq_outcomes[lost][1], seq_outcomes[lost][2]);
+      end
+    end
+    if ((which & SEQ_TAG) != 0) begin
+      seq_tag_case(0);
+      seq_tag_case(1);
+    end
+    write_register(REG_DEADLINE, 32'd12);
+  endtask
+
+  // The sequencer cases run in a process of their own, as the log rule cases do.
+  initial begin
+    seq_done = 0;
+    seq_pages = 0;
+    @(seq_asked);
+    seq_cases(seq_which);
+    seq_done = 1;
+  end
+
+  task automatic seq_run(int which);
+    seq_which = which;
+    -> seq_asked;
+    wait (seq_done);
+  endtask
+
+  task automatic test_seq(int which);
+    latency[0] = 12;
+    latency[1] = 30;
+    rready_policy = READY_ALWAYS;
+    traffic(20, PLAN_CLEAN);
+    drain(4000, "sequencer cases, warm-up");
+    seq_run(which);
+  endtask
+
   // START
   initial begin
     int seed;
@@ -4788,6 +5042,9 @@
       short_started[channel] = -1;
       short_retry_serial[channel] = -1;
       short_retry_attempt[channel] = 1;
+      cut_serial[channel] = -1;
+      cut_cycles[channel] = 0;
+      emit_run_on[channel] = 0;
       emitting[channel] = 0;
       channel_gap[channel] = 0;
       drops_at_beat[channel] = 0;
@@ -4838,6 +5095,9 @@
 
     flushed_log_changes = 0;
     log_rule_disagreements = 0;
+    seq_rule_errors = 0;
+    seq_watch = "";
+    seq_counted = -1;
     ready_from = 0;
     hold_serial = -1;
     read_delay = 0;
@@ -4870,6 +5130,9 @@
       "split_saturation": test_split_saturation();
       "retry_limit": test_retry_limit();
       "log_rule":   test_log_rule();
+      "seq_drain":  test_seq(SEQ_DRAIN);
+      "seq_misframe": test_seq(SEQ_MISFRAME);
+      "seq_tag":    test_seq(SEQ_TAG);
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     if (resyncs_seen != resyncs_expected)
