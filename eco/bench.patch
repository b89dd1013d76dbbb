Bench for the slice log ECO: the LF-21 case expects every slice log unchanged, and the lockstep run adds the 24 short valid runs judged against a slice log model with held READ records.

--- a/tb/lrc_ref_pkg.sv
+++ b/tb/lrc_ref_pkg.sv
@@ -255,6 +255,118 @@
     return (low > high) ? low : high;
   endfunction
 
+  // SLICE LOG
+  // A record is made when its entry is written into the FIFO. A VOTE's record is committed at once. A READ's
+  // is held until the next READ or VOTE entry, the pop of its own second word or its seventh cycle, and a
+  // flush before then drops it.
+  typedef struct {
+    int         corrected;
+    int         uncorrectable;
+    int         verdict;
+    logic [7:0] tag;
+    bit         syndrome_valid;
+    logic [7:0] syndrome;       // {overall parity, position} of the last word with a copy that is not clean
+  } log_record_t;
+
+  typedef struct {
+    int          corrected;
+    int          uncorrectable;
+    int          retries;
+    int          splits;
+    logic [7:0]  last_tag;
+    logic [7:0]  last_syndrome;
+    bit          held;
+    log_record_t record;
+  } slice_log_t;
+
+  // Log of a slice as its three registers read, with nothing held
+  function automatic slice_log_t log_from_registers(logic [31:0] ecc, logic [31:0] vote, logic [31:0] last);
+    slice_log_t log;
+    log.corrected     = int'(ecc[15:0]);
+    log.uncorrectable = int'(ecc[31:16]);
+    log.retries       = int'(vote[15:0]);
+    log.splits        = int'(vote[31:16]);
+    log.last_tag      = last[7:0];
+    log.last_syndrome = last[15:8];
+    log.held          = 0;
+    log.record        = '{0, 0, 0, 8'h0, 0, 8'h0};
+    return log;
+  endfunction
+
+  // Record of one entry of slice k from the two words of each copy that it decoded
+  function automatic log_record_t log_record(input burst_t copy_a, input burst_t copy_b, input int slice,
+                                             input int verdict, input logic [7:0] tag);
+    log_record_t record;
+    record = '{0, 0, verdict, tag, 0, 8'h0};
+    for (int half = 0; half < 2; half++) begin
+      beat_t       copies [2];
+      logic [63:0] data;
+      int          class_code;
+      logic [6:0]  syndrome;
+      copies[0] = copy_a[slice + 4 * half];
+      copies[1] = copy_b[slice + 4 * half];
+      for (int channel = 1; channel >= 0; channel--) begin
+        ecc_decode(copies[channel], data, class_code, syndrome);
+        if (class_code == CLASS_CORRECTED)
+          record.corrected++;
+        if (class_code == CLASS_UNCORRECTABLE)
+          record.uncorrectable++;
+        // channel A last, so that its syndrome wins when both copies are not clean
+        if (class_code != CLASS_CLEAN) begin
+          record.syndrome_valid = 1;
+          record.syndrome = {^copies[channel], syndrome};
+        end
+      end
+    end
+    return record;
+  endfunction
+
+  function automatic void log_commit(ref slice_log_t log, input log_record_t record);
+    log.corrected += record.corrected;
+    log.uncorrectable += record.uncorrectable;
+    if (record.verdict == VERDICT_RETRY)
+      log.retries++;
+    if (record.verdict == VERDICT_SPLIT)
+      log.splits++;
+    if (record.verdict != VERDICT_CLEAN)
+      log.last_tag = record.tag;
+    if (record.syndrome_valid)
+      log.last_syndrome = record.syndrome;
+  endfunction
+
+  function automatic void log_entry(ref slice_log_t log, input log_record_t record, input bit vote);
+    if (log.held)
+      log_commit(log, log.record);
+    log.held = !vote;
+    log.record = record;
+    if (vote)
+      log_commit(log, record);
+  endfunction
+
+  // The held READ's second word popped, or seven cycles gone, with no entry and no flush
+  function automatic void log_settle(ref slice_log_t log);
+    if (log.held)
+      log_commit(log, log.record);
+    log.held = 0;
+  endfunction
+
+  function automatic void log_flush(ref slice_log_t log);
+    log.held = 0;
+  endfunction
+
+  function automatic int saturate16(int count);
+    return (count > 16'hFFFF) ? 16'hFFFF : count;
+  endfunction
+
+  // SLICE_ECC, SLICE_VOTE or SLICE_LAST as the committed records give it
+  function automatic logic [31:0] log_register(slice_log_t log, logic [7:0] offset);
+    case (offset & 8'hF0)
+      REG_SLICE_ECC:  return {16'(saturate16(log.uncorrectable)), 16'(saturate16(log.corrected))};
+      REG_SLICE_VOTE: return {16'(saturate16(log.splits)), 16'(saturate16(log.retries))};
+      default:        return {16'h0, log.last_syndrome, log.last_tag};
+    endcase
+  endfunction
+
   // REGISTERS
   function automatic logic [31:0] register_reset(logic [7:0] offset);
     case (offset)
--- a/tb/lrc_tb.sv
+++ b/tb/lrc_tb.sv
@@ -202,6 +202,7 @@
   int uncorrectable_expected [4];
   int window_okay_count;
   bit window_zero_data;      // no misaligned retry can end a read in this fault case
+  int flushed_log_changes;   // slice log registers seen off the model after a flushed READ
 
   // FAILURES
   int    failures;
@@ -213,6 +214,8 @@
     u_phase_check.report();
 `endif
     r_quiet_report();
+    if (test_name == "lockstep")
+      $display("FIGURE flushed_log_changes %0d", flushed_log_changes);
     total = failures + protocol_failures + phase_failures;
     if (credit_excess > 0)
       $display("BENCH FAIL free tags above the unreleased reads in %0d clk_phy cycles", credit_excess);
@@ -252,6 +255,23 @@
   always @(posedge clk_phy)
     phy_cycle <= phy_cycle + 1;
 
+  // clk_phy edges of the latest clk_core_out and clk_cfg_out rises, set at the falling edge after them
+  int core_edge_phy;
+  int cfg_edge_phy;
+
+  initial begin
+    core_edge_phy = 0;
+    cfg_edge_phy = 0;
+  end
+
+  function automatic bit is_core_edge(int phy_edge);
+    return ((phy_edge - core_edge_phy) % 2 + 2) % 2 == 0;
+  endfunction
+
+  function automatic bit is_cfg_edge(int phy_edge);
+    return ((phy_edge - cfg_edge_phy) % 4 + 4) % 4 == 0;
+  endfunction
+
   always @(posedge clk_core_out) begin
     core_cycle <= core_cycle + 1;
     core_edge_pending <= 1'b1;
@@ -479,7 +499,9 @@
   int rready_policy;
   bit channel_hold [2];
   int drop_serial [2];       // the channel skips this read's first copy
-  int short_serial [2];      // the channel gives this read's first copy a 3-cycle valid
+  int short_serial [2];      // the channel gives this read's first copy a short valid run
+  int short_length [2];      // clk_phy cycles of that run, 3 unless a case sets it
+  int short_started [2];     // clk_phy cycle in which the channel's last short run began
 
   typedef struct {
     int plan;
@@ -597,7 +619,7 @@
       job.serial  = serial;
       job.attempt = 0;
       job.start   = phy_cycle + latency[channel];
-      job.length  = (drop_serial[channel] == serial) ? 0 : (short_serial[channel] == serial) ? 3 : 4;
+      job.length  = (drop_serial[channel] == serial) ? 0 : (short_serial[channel] == serial) ? short_length[channel] : 4;
       channel_q[channel].push_back(job);
     end
     last_new_cycle = phy_cycle;
@@ -692,6 +714,8 @@
         job = channel_q[channel].pop_front();
         if (job.length != 4 && job.serial >= 0 && job.attempt == 0)
           open_window();
+        if (job.length > 0 && job.length < 4)
+          short_started[channel] = phy_cycle;
         if (job.length > 0) begin
           emitting[channel]     = 1;
           emit_index[channel]   = 0;
@@ -1182,6 +1206,10 @@
   // MAIN LOOP
   // Inputs change on the falling edge of clk_phy, half a cycle from every clock edge of the design.
   always @(negedge clk_phy) begin
+    if (core_rise_time == phy_rise_time)
+      core_edge_phy = phy_cycle;
+    if (cfg_rise_time == phy_rise_time)
+      cfg_edge_phy = phy_cycle;
     output_timing_checks();
     r_quiet_check();
     reset_checks();
@@ -2093,22 +2121,80 @@
       fail("forced resync: the old-epoch retry was never sent");
 
     short_run_logs();
+    short_run_cases();
     read_register(REG_CNT_LOCKSTEP, value);
     if (value != 32'(resyncs_expected))
       fail($sformatf("CNT_LOCKSTEP %0d, expected %0d", value, resyncs_expected));
   endtask
 
+  // SLICE LOGS AND SHORT VALID RUNS
+  slice_log_t slice_logs [4];
+  int         read_delay;            // clk_phy edges from a taken read address to the edge that loads its response
+  int         flush_reads [3][2];    // reads per register kind landed in the flush cycle and in the one after
+
+  // Register kind 0 SLICE_ECC, 1 SLICE_VOTE, 2 SLICE_LAST
+  function automatic logic [7:0] slice_register(int kind, int slice);
+    return REG_SLICE_ECC + 8'(16 * kind + 4 * slice);
+  endfunction
+
+  function automatic string slice_register_name(int kind, int slice);
+    string names [3] = '{"SLICE_ECC", "SLICE_VOTE", "SLICE_LAST"};
+    return $sformatf("%s[%0d]", names[kind], slice);
+  endfunction
+
+  // Register values in the order of slice_register, four slices of each kind
+  task automatic read_slice_logs(output logic [31:0] values [12]);
+    for (int index = 0; index < 12; index++)
+      read_register(slice_register(index / 4, index % 4), values[index]);
+  endtask
+
+  function automatic void seed_slice_logs(logic [31:0] values [12]);
+    for (int k = 0; k < 4; k++)
+      slice_logs[k] = log_from_registers(values[k], values[4 + k], values[8 + k]);
+  endfunction
+
+  // READ entry of a read's first copies in every slice
+  function automatic void log_read(int serial);
+    burst_t copy_a;
+    burst_t copy_b;
+    copy_a = copy_for(serial, 0, 0);
+    copy_b = copy_for(serial, 1, 0);
+    for (int k = 0; k < 4; k++) begin
+      slice_log_t log;
+      log = slice_logs[k];
+      log_entry(log, log_record(copy_a, copy_b, k, slice_read_verdict(copy_a, copy_b, k), reads[slot(serial)].tag), 0);
+      slice_logs[k] = log;
+    end
+  endfunction
+
+  function automatic void log_settle_all();
+    for (int k = 0; k < 4; k++) begin
+      slice_log_t log;
+      log = slice_logs[k];
+      log_settle(log);
+      slice_logs[k] = log;
+    end
+  endfunction
+
+  function automatic void log_flush_all();
+    for (int k = 0; k < 4; k++) begin
+      slice_log_t log;
+      log = slice_logs[k];
+      log_flush(log);
+      slice_logs[k] = log;
+    end
+  endfunction
+
   // Slice logs after a short valid run on the later channel
-  // The READ issued on the short burst's half-0 beat may pass the slices before the resync flushes it. A
-  // slice then decodes channel B's new beat k with the previous owner's beat-k+4 word and check bytes, so
-  // each slice either logs nothing or exactly that READ: its decodes in SLICE_ECC, one RETRY in SLICE_VOTE,
-  // and its tag and syndrome in SLICE_LAST. The previous owner is the read that held the tag one lap of
-  // the tags earlier, a clean read outside any resync.
+  // The READ issued on the short burst's half-0 beat passes the slices before the resync flushes it, and its
+  // record is still held then, so every slice log must read as before. A slice that changed is checked against
+  // that READ, from channel B's new beat k and the previous owner's beat-k+4 word and check bytes, to say
+  // whether it logged the flushed READ. The previous owner is the read that held the tag one lap of the tags
+  // earlier, a clean read outside any resync.
   task automatic short_run_logs();
     string       what;
-    logic [31:0] ecc_before [4];
-    logic [31:0] vote_before [4];
-    logic [31:0] last_before [4];
+    logic [31:0] values_before [12];
+    logic [31:0] values_after [12];
     int          serial;
     int          previous;
     int          requests;
@@ -2119,11 +2205,7 @@
     what = "short valid run on channel B, slice logs";
     latency[0] = 12;
     latency[1] = 30;
-    for (int k = 0; k < 4; k++) begin
-      read_register(REG_SLICE_ECC + 8'(4 * k), ecc_before[k]);
-      read_register(REG_SLICE_VOTE + 8'(4 * k), vote_before[k]);
-      read_register(REG_SLICE_LAST + 8'(4 * k), last_before[k]);
-    end
+    read_slice_logs(values_before);
     requests = retry_requests;
 
     serial = next_serial + 9;
@@ -2151,67 +2233,304 @@
     for (int beat = 0; beat < 4; beat++)
       copy_b[beat][63:0] = short_b[beat][63:0];
 
+    read_slice_logs(values_after);
     logged = 0;
     for (int k = 0; k < 4; k++) begin
-      int          corrected;
-      int          uncorrectable;
-      int          retries;
-      logic [31:0] ecc_read;
-      logic [31:0] vote_read;
-      logic [31:0] last_read;
-      logic [31:0] ecc_logged;
-      logic [31:0] vote_logged;
-      logic [31:0] last_logged;
-      corrected = 0;
-      uncorrectable = 0;
-      for (int half = 0; half < 2; half++) begin
-        int classes [2];
-        classes[0] = ecc_class(copy_a[k + 4 * half]);
-        classes[1] = ecc_class(copy_b[k + 4 * half]);
-        foreach (classes[channel]) begin
-          corrected += (classes[channel] == CLASS_CORRECTED) ? 1 : 0;
-          uncorrectable += (classes[channel] == CLASS_UNCORRECTABLE) ? 1 : 0;
-        end
+      slice_log_t flushed;
+      slice_log_t committed;
+      int         moved;
+      int         matched;
+      flushed = log_from_registers(values_before[k], values_before[4 + k], values_before[8 + k]);
+      log_entry(flushed, log_record(copy_a, copy_b, k, slice_read_verdict(copy_a, copy_b, k), reads[slot(serial)].tag),
+                0);
+      committed = flushed;
+      log_settle(committed);
+      log_flush(flushed);
+      moved = 0;
+      matched = 0;
+      for (int kind = 0; kind < 3; kind++) begin
+        if (values_after[4 * kind + k] !== log_register(flushed, slice_register(kind, k)))
+          moved++;
+        if (values_after[4 * kind + k] === log_register(committed, slice_register(kind, k)))
+          matched++;
+      end
+      flushed_log_changes += moved;
+      if (moved > 0) begin
+        if (matched == 3)
+          logged++;
+        fail($sformatf("%s: slice %0d reads SLICE_ECC %h SLICE_VOTE %h SLICE_LAST %h, expected %h %h %h unchanged%s",
+                       what, k, values_after[k], values_after[4 + k], values_after[8 + k], values_before[k], values_before[4 + k], values_before[8 + k],
+                       (matched == 3) ? $sformatf(", it logged the flushed READ of read %0d (tag %0d)", serial,
+                                                  reads[slot(serial)].tag) : ""));
+      end
+    end
+    $display("BENCH NOTE %0t %s: the flushed READ of read %0d (tag %0d) is logged in %0d of 4 slices", $time, what,
+             serial, reads[slot(serial)].tag, logged);
+  endtask
+
+  // Reads at chosen clk_cfg edges with RREADY high, one address at a time. Each address is offered one clk_cfg
+  // cycle before it must be taken, and loaded gives the clk_phy edge that loaded each response.
+  task automatic log_reads_at(input int load_edges [4], input logic [7:0] addresses [4], output logic [31:0] values [4],
+                              output int loaded [4]);
+    cfg_rready = 1'b1;
+    for (int j = 0; j < 4; j++) begin
+      int offer;
+      int start;
+      offer = load_edges[j] - read_delay - 4;
+      if (phy_cycle > offer)
+        fail($sformatf("slice log read %0d offered %0d clk_phy cycles late", j, phy_cycle - offer));
+      while (phy_cycle < offer)
+        @(negedge clk_phy);
+      cfg_arvalid = 1'b1;
+      cfg_araddr  = addresses[j];
+      forever begin
+        bit taken;
+        taken = cfg_arready === 1'b1;
+        cfg_edge();
+        if (taken)
+          break;
       end
-      retries = (slice_read_verdict(copy_a, copy_b, k) == VERDICT_RETRY) ? 1 : 0;
-      ecc_logged = {ecc_before[k][31:16] + 16'(uncorrectable), ecc_before[k][15:0] + 16'(corrected)};
-      vote_logged = {vote_before[k][31:16], vote_before[k][15:0] + 16'(retries)};
-      last_logged = {16'h0, short_run_last(copy_a, copy_b, k, last_before[k][15:0], reads[slot(serial)].tag)};
-
-      read_register(REG_SLICE_ECC + 8'(4 * k), ecc_read);
-      read_register(REG_SLICE_VOTE + 8'(4 * k), vote_read);
-      read_register(REG_SLICE_LAST + 8'(4 * k), last_read);
-      if (ecc_read === ecc_logged && vote_read === vote_logged && last_read === last_logged)
-        logged++;
-      else if (ecc_read !== ecc_before[k] || vote_read !== vote_before[k] || last_read !== last_before[k])
-        fail($sformatf("%s: slice %0d reads SLICE_ECC %h SLICE_VOTE %h SLICE_LAST %h, expected %h %h %h unchanged or %h %h %h with the READ of read %0d (tag %0d)",
-                       what, k, ecc_read, vote_read, last_read, ecc_before[k], vote_before[k], last_before[k],
-                       ecc_logged, vote_logged, last_logged, serial, reads[slot(serial)].tag));
-    end
-    $display("BENCH NOTE %0t %s: the READ of read %0d (tag %0d) is logged in %0d of 4 slices", $time, what, serial,
-             reads[slot(serial)].tag, logged);
-  endtask
-
-  // SLICE_LAST after one READ: its tag unless both words are clean, and the syndrome of its last word
-  // with a copy that is not clean, channel A's if A is not clean
-  function automatic logic [15:0] short_run_last(burst_t copy_a, burst_t copy_b, int slice, logic [15:0] earlier,
-                                                  logic [7:0] tag);
-    logic [15:0] last;
-    last = earlier;
-    if (slice_read_verdict(copy_a, copy_b, slice) != VERDICT_CLEAN)
-      last[7:0] = tag;
-    for (int half = 0; half < 2; half++) begin
-      beat_t       copy;
-      logic [63:0] data;
-      int          class_code;
-      logic [6:0]  syndrome;
-      copy = (ecc_class(copy_a[slice + 4 * half]) != CLASS_CLEAN) ? copy_a[slice + 4 * half] : copy_b[slice + 4 * half];
-      ecc_decode(copy, data, class_code, syndrome);
-      if (class_code != CLASS_CLEAN)
-        last[15:8] = {^copy, syndrome};
+      cfg_arvalid = 1'b0;
+      start = phy_cycle;
+      while (cfg_rvalid !== 1'b1 && phy_cycle - start < 64)
+        cfg_edge();
+      values[j] = cfg_rdata;
+      loaded[j] = phy_cycle;
+      if (cfg_rvalid !== 1'b1 || cfg_rresp !== RESP_OKAY)
+        fail($sformatf("slice log read of %h: RVALID %b RRESP %0d", addresses[j], cfg_rvalid, cfg_rresp));
     end
-    return last;
-  endfunction
+    cfg_edge();
+    cfg_rready = 1'b0;
+  endtask
+
+  // clk_phy edges from the edge that takes a read address to the one that loads its response, as the port
+  // shows it with RREADY high
+  task automatic measure_read_delay();
+    int taken_edge;
+    cfg_edge();
+    cfg_rready  = 1'b1;
+    cfg_arvalid = 1'b1;
+    cfg_araddr  = REG_SLICE_ECC;
+    forever begin
+      bit taken;
+      taken = cfg_arready === 1'b1;
+      cfg_edge();
+      if (taken)
+        break;
+    end
+    cfg_arvalid = 1'b0;
+    taken_edge = phy_cycle;
+    while (cfg_rvalid !== 1'b1 && phy_cycle - taken_edge < 64)
+      cfg_edge();
+    read_delay = phy_cycle - taken_edge;
+    cfg_edge();
+    cfg_rready = 1'b0;
+    if (read_delay < 4 || read_delay >= 64)
+      fail($sformatf("AXI4-Lite read answered %0d clk_phy cycles after its address", read_delay));
+  endtask
+
+  // A short valid run on the later channel at a clk_phy phase of the clk_cfg period, with a real error in the
+  // read before it and in the read after its resync, in different slices. The corrected copy is on either
+  // channel. The uncorrectable one is on the later channel, so that an ECC-settled word takes the copy of the
+  // channel ahead, which owes no burst, and no settle wait adds a flush.
+  task automatic short_run_case(int channel, int length, int phase);
+    string       what;
+    int          group;
+    int          before_serial;
+    int          serial;
+    int          after_serial;
+    int          before_beat;
+    int          after_beat;
+    int          corrected_plan;
+    int          uncorrectable_plan;
+    int          requests;
+    int          start;
+    int          read_edge;
+    int          flush_edge;
+    int          target_edge;
+    int          target;
+    int          others;
+    int          load_edges [4];
+    int          indexes [4];
+    logic [7:0]  addresses [4];
+    logic [31:0] values [4];
+    int          loaded [4];
+    logic [31:0] values_after [12];
+    bit          changed [12];
+    int          moved;
+    logic [31:0] value;
+    what = $sformatf("%0d-cycle valid on channel %s at phase %0d", length, (channel == 0) ? "A" : "B", phase);
+    latency[channel] = 30;
+    latency[1 - channel] = 12;
+    requests = retry_requests;
+    foreach (changed[index])
+      changed[index] = 0;
+    corrected_plan = (random_below(2) == 0) ? PLAN_SINGLE_A : PLAN_SINGLE_B;
+    uncorrectable_plan = (channel == 0) ? PLAN_DOUBLE_A : PLAN_DOUBLE_B;
+    before_serial = next_serial;
+    serial = before_serial + 1;
+    before_beat = random_below(8);
+    after_beat = (before_beat + 1 + random_below(3)) % 8;
+    place(((length + phase) % 2 == 0) ? corrected_plan : uncorrectable_plan, before_beat, random_below(72),
+          1 + random_below(70));
+
+    // A one-cycle run may start its resync with no READ of its own, so the read before it leaves first and
+    // its record is committed by its seventh cycle. Otherwise the two reads come back to back, and the short
+    // read's entry commits the record before it.
+    if (length == 1) begin
+      traffic(1, PLAN_CLEAN);
+      drain(2000, what);
+      wait_phy(32);
+      log_read(before_serial);
+      log_settle_all();
+    end
+    short_serial[channel] = serial;
+    short_length[channel] = length;
+    window_zero_data = 1;
+    resyncs_expected++;
+    traffic((length == 1) ? 1 : 2, PLAN_CLEAN);
+    while (next_serial <= serial)
+      @(negedge clk_phy);
+
+    // later copy moved to the phase: its first beat pair captured phase clk_phy edges after a clk_cfg edge
+    start = -1;
+    for (int i = 0; i < channel_q[channel].size(); i++)
+      if (channel_q[channel][i].serial == serial && channel_q[channel][i].attempt == 0) begin
+        job_t job;
+        job = channel_q[channel][i];
+        job.start += ((phase - (job.start + 1 - cfg_edge_phy)) % 4 + 4) % 4;
+        channel_q[channel][i] = job;
+        start = job.start;
+      end
+    if (start < 0) begin
+      fail($sformatf("%s: read %0d has no copy queued on the channel", what, serial));
+      return;
+    end
+
+    // The READ issued on the half-0 beat is at the slices from the first clk_core edge after the clk_phy edge
+    // that would capture the fourth beat pair, and the flush comes nine clk_core cycles later. A response
+    // loaded at a clk_cfg edge shows the clk_core cycle that ends there. Responses are at least two clk_cfg
+    // cycles apart, and only one of the flush cycle and the cycle after it ends on a clk_cfg edge, so each
+    // case lands one read there. Phases p and p+2 move the flush by one clk_core cycle against the clk_cfg
+    // edges, and the register kind changes with the phase's parity, so each kind lands in both cycles over
+    // the two- and three-cycle runs. The other reads land 4, 8 and 12 clk_core cycles away, all from the cycle
+    // in which the short read's entry commits the record before it. A one-cycle run at phase 1 or 3 issues no
+    // READ and is flushed earlier, inside the same window.
+    read_edge = start + 5;
+    if (!is_core_edge(read_edge))
+      read_edge++;
+    flush_edge = read_edge + 18;
+    target_edge = is_cfg_edge(flush_edge + 2) ? flush_edge + 2 : flush_edge + 4;
+    group = 3 * (1 - channel) + length - 1;
+    target = 4 * (((phase % 2 == 0) ? group : group + 1) % 3) + (group + phase) % 4;
+    others = 0;
+    for (int j = 0; j < 4; j++) begin
+      load_edges[j] = target_edge + 8 * (j - ((target_edge == flush_edge + 4) ? 1 : 0));
+      if (load_edges[j] == target_edge) begin
+        indexes[j] = target;
+      end else begin
+        others++;
+        indexes[j] = (target + 3 * others) % 12;
+      end
+      addresses[j] = slice_register(indexes[j] / 4, indexes[j] % 4);
+    end
+
+    // model: the read before, then the short read's READ, whose record the flush drops
+    if (length > 1)
+      log_read(before_serial);
+    log_read(serial);
+    log_reads_at(load_edges, addresses, values, loaded);
+    for (int j = 0; j < 4; j++) begin
+      int          index;
+      logic [31:0] expected;
+      index = indexes[j];
+      expected = log_register(slice_logs[index % 4], addresses[j]);
+      if (values[j] !== expected) begin
+        changed[index] = 1;
+        fail($sformatf("%s: %s reads %h in the clk_core cycle %0d after the expected flush, expected %h", what,
+                       slice_register_name(index / 4, index % 4), values[j], (loaded[j] - 2 - flush_edge) / 2,
+                       expected));
+      end
+      if (length > 1 && loaded[j] == flush_edge + 2)
+        flush_reads[index / 4][0]++;
+      if (length > 1 && loaded[j] == flush_edge + 4)
+        flush_reads[index / 4][1]++;
+    end
+    if (short_started[channel] != start)
+      fail($sformatf("%s: the short run began in clk_phy cycle %0d, planned for %0d", what, short_started[channel],
+                     start));
+    log_flush_all();
+    wait_resync_end(30000, what);
+    short_serial[channel] = -1;
+    short_length[channel] = 3;
+
+    // the read after, then three clean reads
+    after_serial = next_serial;
+    place(((length + phase) % 2 == 0) ? uncorrectable_plan : corrected_plan, after_beat, random_below(72), 1 + random_below(70));
+    traffic(4, PLAN_CLEAN);
+    drain(4000, what);
+    wait_phy(32);
+    for (int later = after_serial; later < next_serial; later++)
+      log_read(later);
+    log_settle_all();
+
+    read_register(REG_ERR_LOG, value);
+    if (!value[31] || value[10:8] != 3'((channel == 0) ? LOG_FRAMING_A : LOG_FRAMING_B))
+      fail($sformatf("%s: ERR_LOG %h, expected framing on channel %s", what, value, (channel == 0) ? "A" : "B"));
+    read_register(REG_IRQ_STATUS, value);
+    if (!value[0])
+      fail($sformatf("%s: IRQ_STATUS.LOCKSTEP not set", what));
+    write_register(REG_IRQ_STATUS, 32'hF);
+    if (retry_requests != requests)
+      fail($sformatf("%s: %0d retry requests", what, retry_requests - requests));
+    window_slverr_count = 0;
+    window_okay_count = 0;
+    window_zero_data = 0;
+
+    read_slice_logs(values_after);
+    for (int index = 0; index < 12; index++) begin
+      logic [31:0] expected;
+      expected = log_register(slice_logs[index % 4], slice_register(index / 4, index % 4));
+      if (values_after[index] !== expected) begin
+        changed[index] = 1;
+        fail($sformatf("%s: %s reads %h after the case, expected %h (reads %0d to %0d)", what,
+                       slice_register_name(index / 4, index % 4), values_after[index], expected, before_serial,
+                       next_serial - 1));
+      end
+    end
+    moved = 0;
+    foreach (changed[index])
+      moved += int'(changed[index]);
+    flushed_log_changes += moved;
+    if (moved > 0)
+      seed_slice_logs(values_after);
+  endtask
+
+  // Runs of one, two and three cycles on channel B and then on channel A, each at the four clk_phy phases of
+  // a clk_cfg period
+  task automatic short_run_cases();
+    logic [31:0] values [12];
+    rready_policy = READY_ALWAYS;
+    for (int kind = 0; kind < 3; kind++)
+      flush_reads[kind] = '{0, 0};
+    measure_read_delay();
+    read_slice_logs(values);
+    seed_slice_logs(values);
+    for (int channel = 1; channel >= 0; channel--)
+      for (int length = 1; length <= 3; length++)
+        for (int phase = 0; phase < 4; phase++)
+          short_run_case(channel, length, phase);
+    latency[0] = 12;
+    latency[1] = 30;
+    $display("BENCH NOTE %0t short valid runs: reads in the flush cycle and the next of SLICE_ECC %0d %0d, SLICE_VOTE %0d %0d, SLICE_LAST %0d %0d",
+             $time, flush_reads[0][0], flush_reads[0][1], flush_reads[1][0], flush_reads[1][1], flush_reads[2][0],
+             flush_reads[2][1]);
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = 0; offset < 2; offset++)
+        if (flush_reads[kind][offset] == 0)
+          fail($sformatf("short valid runs: no read of %s landed in the %s", slice_register_name(kind, 0),
+                         (offset == 0) ? "flush cycle" : "cycle after the flush"));
+  endtask
 
   // Each reset alone in traffic at every clk_phy phase of a clk_cfg period, then all together
   task automatic traffic_then(int count);
@@ -3197,6 +3516,8 @@
       channel_hold[channel] = 0;
       drop_serial[channel] = -1;
       short_serial[channel] = -1;
+      short_length[channel] = 3;
+      short_started[channel] = -1;
       emitting[channel] = 0;
       channel_gap[channel] = 0;
       drops_at_beat[channel] = 0;
@@ -3245,6 +3566,8 @@
     poll_busy = 0;
     mirror_cfg_reset();
 
+    flushed_log_changes = 0;
+    read_delay = 0;
     watchdog_us = (test_name == "split_saturation") ? 200000 : 1000;
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     fork
