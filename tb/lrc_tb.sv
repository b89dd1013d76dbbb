`timescale 1ns/1ps

module lrc_tb;
  import lrc_ref_pkg::*;

  // PLANS OF INJECTED ERRORS
  localparam int PLAN_CLEAN         = 0;
  localparam int PLAN_SINGLE_A      = 1;   // one flipped bit, channel A
  localparam int PLAN_SINGLE_B      = 2;
  localparam int PLAN_DOUBLE_A      = 3;   // two flipped bits, channel A
  localparam int PLAN_DOUBLE_B      = 4;
  localparam int PLAN_DOUBLE_BOTH   = 5;   // both copies uncorrectable in one word, first read only
  localparam int PLAN_MISMATCH      = 6;   // channel B differs with a valid code, first read only
  localparam int PLAN_SPLIT_ONCE    = 7;   // channel B differs in the first read and the first retry
  localparam int PLAN_SPLIT_ALWAYS  = 8;   // channel B differs in every read
  localparam int PLAN_WRITE_BETWEEN = 9;   // mismatch, then memory rewritten before the retry
  localparam int PLANS              = 10;

  // PLANS PLACED BY HAND ONLY
  localparam int PLAN_VOTE_NEW_A    = 10;  // B differs in the first read, A in the first retry
  localparam int PLAN_VOTE_DOUBLE_B = 11;  // B differs in the first read, two B check bits wrong in the first retry
  localparam int PLAN_TRIPLE_B      = 12;  // two data bits and c7 flipped on B, first read only
  localparam int PLAN_SWEEP_A       = 13;  // A differs in every word of the first read, its check bits name that bit in the first retry
  localparam int PLAN_SWEEP_B       = 14;
  localparam int PLAN_SPLIT_SLICES  = 15;  // channel B differs in beats 0 to 3 in every read, one bit each
  localparam int PLAN_EVERY_WORD_A  = 16;  // the same bit flipped in all eight words of channel A, first read only
  localparam int PLAN_EVERY_WORD_B  = 17;

  localparam int RECORDS = 4096;

  // READY POLICIES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROPS  = 2;   // one-cycle drops at a stride that walks over both beats
  localparam int READY_LOW    = 3;

  // CLOCKS
  real  period_ns;
  logic clk_phy;
  logic scan_clk;

  initial begin
    period_ns = 4.6296;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_phy = 1'b0;
    forever #(period_ns / 2.0) clk_phy = ~clk_phy;
  end

  initial begin
    scan_clk = 1'b0;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // DESIGN
  logic         clk_core_out;
  logic         clk_cfg_out;
  logic         rst_phy_n;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         scan_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         phy_a_valid;
  logic [143:0] phy_a_data;
  logic         phy_b_valid;
  logic [143:0] phy_b_data;
  logic         sched_desc_valid;
  logic         sched_desc_retry;
  logic [7:0]   sched_desc_id;
  logic [31:0]  sched_desc_addr;
  logic [7:0]   sched_desc_tag;
  logic [2:0]   sched_desc_epoch;
  logic         sched_desc_open;
  logic [8:0]   sched_free_tags;
  logic         sched_retry_valid;
  logic         sched_retry_ready;
  logic [7:0]   sched_retry_tag;
  logic [31:0]  sched_retry_addr;
  logic [2:0]   sched_retry_epoch;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [31:0]  axi_ruser;
  logic [7:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [7:0]   cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  lrc_top dut (.*);

  int protocol_failures;

  lrc_protocol_checker u_checker (
    .clk_phy           (clk_phy),
    .clk_core          (clk_core_out),
    .clk_cfg           (clk_cfg_out),
    .rst_phy_n         (rst_phy_n),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_ruser         (axi_ruser),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .sched_retry_valid (sched_retry_valid),
    .sched_retry_ready (sched_retry_ready),
    .sched_retry_tag   (sched_retry_tag),
    .sched_retry_addr  (sched_retry_addr),
    .sched_retry_epoch (sched_retry_epoch),
    .failures          (protocol_failures)
  );

  // CLOCK PHASE CHECK
  // Only under LRC_PHASE_CHECK, because the sign-off bench also runs on flat netlists, where these nets of
  // the RTL do not exist.
  int phase_failures;

`ifdef LRC_PHASE_CHECK
  lrc_phase_check u_phase_check (
    .clk_root       (dut.clk_root),
    .clk_core       (dut.clk_core),
    .clk_cfg        (dut.clk_cfg),
    .phy_reset_n    (dut.phy_reset_n),
    .scan_mode      (scan_mode),
    .core_first     (dut.core_first),
    .cfg_last       (dut.cfg_last),
    .core_phase_cfg (dut.core_phase_cfg),
    .failures       (phase_failures)
  );
`else
  initial phase_failures = 0;
`endif

  // RANDOM NUMBERS
  // A generator of our own keeps both simulators on the same sequence.
  logic [63:0] random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % $unsigned(limit));
  endfunction

  // STATISTICS
  int released_count;
  int slverr_count;
  int window_slverr_count;
  int retry_requests;
  int retried_sent;          // retried reads presented to the scheduler port
  int retried_cycle;         // clk_phy cycle of the last one
  int dropped_descriptors;   // presented after the rst_core_n pin fell, so dropped with the reset
  int resyncs_seen;
  int resyncs_expected;
  int max_latency;
  int beats_total;
  int drops_at_beat [2];
  int credit_excess;         // cycles in which sched_free_tags counted a tag not yet released
  int splits_expected [4];   // SPLIT verdicts per slice of the votes behind the released reads
  int retries_expected [4];  // exact only while no retry flushes a read ahead
  int corrected_expected [4];
  int uncorrectable_expected [4];
  int window_okay_count;
  bit window_zero_data;      // no misaligned retry can end a read in this fault case

  // FAILURES
  int    failures;
  string test_name;

  task automatic finish_bench();
    int total;
`ifdef LRC_PHASE_CHECK
    u_phase_check.report();
`endif
    r_quiet_report();
    total = failures + protocol_failures + phase_failures;
    if (credit_excess > 0)
      $display("BENCH FAIL free tags above the unreleased reads in %0d clk_phy cycles", credit_excess);
    $display("BENCH SUMMARY test=%s failures=%0d released=%0d slverr=%0d retries=%0d resyncs=%0d",
             test_name, total, released_count, slverr_count, retry_requests, resyncs_seen);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", total);
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0t %s", $time, message);
  endfunction

  always @(posedge clk_phy)
    if (failures + protocol_failures + phase_failures > 20)
      finish_bench();

  // TIME
  int phy_cycle;
  int core_cycle;
  int cfg_cycle;
  bit core_edge_pending;
  bit cfg_edge_pending;

  initial begin
    phy_cycle = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    core_edge_pending = 0;
    cfg_edge_pending = 0;
  end

  always @(posedge clk_phy)
    phy_cycle <= phy_cycle + 1;

  always @(posedge clk_core_out) begin
    core_cycle <= core_cycle + 1;
    core_edge_pending <= 1'b1;
  end

  always @(posedge clk_cfg_out) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_edge_pending <= 1'b1;
  end

  // READ RECORDS
  typedef struct {
    logic [7:0]  id;
    logic [31:0] address;
    logic [7:0]  tag;
    int          plan;
    int          beat;
    int          bit_index;
    int          bit_other;
    int          attempts;        // reads sent to both channels
    bit          retry_waiting;   // request taken, retried read not sent yet
    bit          window;          // may end SLVERR from a loss of lockstep
    bit          live;
    int          arrival [2];     // capture cycle of the first read's last beat, per channel
    bit          measured;
  } read_t;

  read_t reads [RECORDS];
  int    next_serial;
  int    expect_q [$];
  int    tag_owner [256];
  int    beat_index;       // of the read at the head of expect_q, on the port

  function automatic int slot(int serial);
    return serial % RECORDS;
  endfunction

  // Check bits flipped so that the syndrome names a data bit with even parity: an uncorrectable copy
  // whose data must pass the decoder unchanged
  function automatic beat_t name_with_even_parity(beat_t word, int index);
    int flips;
    flips = 0;
    for (int j = 0; j < 7; j++)
      if (((data_position(index) >> j) & 1) != 0) begin
        word[64 + j] = ~word[64 + j];
        flips++;
      end
    if (flips % 2 != 0)
      word[71] = ~word[71];
    return word;
  endfunction

  // Copy of a read as the PHY returns it on one channel
  function automatic burst_t copy_for(int serial, int channel, int attempt);
    burst_t copy;
    int     version;
    int     plan;
    int     beat;
    int     index;
    int     other;
    if (serial < 0) begin
      for (int b = 0; b < 8; b++)
        copy[b] = ecc_encode(mix64(64'(phy_cycle) + 64'(b)));
      return copy;
    end
    plan  = reads[slot(serial)].plan;
    beat  = reads[slot(serial)].beat;
    index = reads[slot(serial)].bit_index;
    other = reads[slot(serial)].bit_other;
    version = (plan == PLAN_WRITE_BETWEEN && attempt > 0) ? 1 : 0;
    for (int b = 0; b < 8; b++) begin
      logic [63:0] data;
      int          sweep;
      bit          swept;
      data = memory_word(reads[slot(serial)].address, version, b);
      sweep = (index + b / 4) % 64;
      swept = (plan == PLAN_SWEEP_A && channel == 0) || (plan == PLAN_SWEEP_B && channel == 1);
      if (swept && attempt == 0)
        data[sweep] = ~data[sweep];
      if (b == beat && channel == 1) begin
        if ((plan == PLAN_MISMATCH || plan == PLAN_WRITE_BETWEEN) && attempt == 0)
          data[index % 64] = ~data[index % 64];
        if (plan == PLAN_SPLIT_ONCE && attempt <= 1)
          data[index % 64] = ~data[index % 64];
        if (plan == PLAN_SPLIT_ALWAYS)
          data[index % 64] = ~data[index % 64];
        if ((plan == PLAN_VOTE_NEW_A && attempt == 0) || (plan == PLAN_VOTE_DOUBLE_B && attempt == 0))
          data[other % 64] = ~data[other % 64];
      end
      if (b == beat && channel == 0 && plan == PLAN_VOTE_NEW_A && attempt == 1)
        data[index % 64] = ~data[index % 64];
      if (b < 4 && channel == 1 && plan == PLAN_SPLIT_SLICES)
        data[(index + b) % 64] = ~data[(index + b) % 64];
      copy[b] = ecc_encode(data);

      if (b == beat && channel == 1 && plan == PLAN_VOTE_DOUBLE_B && attempt == 1)
        copy[b] = name_with_even_parity(copy[b], index % 64);
      if (swept && attempt == 1)
        copy[b] = name_with_even_parity(copy[b], sweep);
      if (b == beat && channel == 1 && plan == PLAN_TRIPLE_B && attempt == 0) begin
        copy[b][index] = ~copy[b][index];
        copy[b][other] = ~copy[b][other];
        copy[b][71]    = ~copy[b][71];
      end
      if (attempt == 0 && ((plan == PLAN_EVERY_WORD_A && channel == 0) || (plan == PLAN_EVERY_WORD_B && channel == 1)))
        copy[b][index] = ~copy[b][index];
      if (b == beat && attempt == 0) begin
        if ((plan == PLAN_SINGLE_A && channel == 0) || (plan == PLAN_SINGLE_B && channel == 1))
          copy[b][index] = ~copy[b][index];
        if ((plan == PLAN_DOUBLE_A && channel == 0) || (plan == PLAN_DOUBLE_B && channel == 1) ||
            plan == PLAN_DOUBLE_BOTH) begin
          int first;
          first = (channel == 0) ? index : (index + 17) % 72;
          copy[b][first] = ~copy[b][first];
          copy[b][(first + other) % 72] = ~copy[b][(first + other) % 72];
        end
      end
    end
    return copy;
  endfunction

  // Outcome of a read from the copies sent so far: 0 when settled, else a retry is owed
  function automatic int read_outcome(int serial, int count, output result_t result);
    burst_t copies_a [MAX_ATTEMPTS];
    burst_t copies_b [MAX_ATTEMPTS];
    int     retries;
    for (int attempt = 0; attempt < MAX_ATTEMPTS; attempt++) begin
      copies_a[attempt] = (attempt < count) ? copy_for(serial, 0, attempt) : '0;
      copies_b[attempt] = (attempt < count) ? copy_for(serial, 1, attempt) : '0;
    end
    return burst_outcome(copies_a, copies_b, count, retry_limit, result, retries);
  endfunction

  // Each retried read is voted with the one before it. A slice reports SPLIT when either of its words does.
  function automatic void count_splits(int serial, int count);
    logic [63:0] word;
    burst_t      first_a;
    burst_t      first_b;
    bit          retry;
    retry = 0;
    first_a = copy_for(serial, 0, 0);
    first_b = copy_for(serial, 1, 0);
    for (int beat = 0; beat < 8; beat++)
      if (compare_word(first_a[beat], first_b[beat], word) == VERDICT_RETRY)
        retry = 1;
    if (!retry)
      return;
    for (int attempt = 1; attempt < count; attempt++) begin
      burst_t old_a;
      burst_t old_b;
      burst_t new_a;
      burst_t new_b;
      bit     split [4];
      old_a = copy_for(serial, 0, attempt - 1);
      old_b = copy_for(serial, 1, attempt - 1);
      new_a = copy_for(serial, 0, attempt);
      new_b = copy_for(serial, 1, attempt);
      split = '{0, 0, 0, 0};
      for (int beat = 0; beat < 8; beat++)
        if (vote_word(corrected_word(old_a[beat]), corrected_word(old_b[beat]), corrected_word(new_a[beat]),
                      corrected_word(new_b[beat]), word))
          split[beat % 4] = 1;
      for (int k = 0; k < 4; k++)
        if (split[k])
          splits_expected[k]++;
    end
  endfunction

  // Slice logs of a read that no retry flushed: copies decoded by its READ and VOTEs, and its RETRY verdicts
  function automatic void count_logs(int serial);
    burst_t copy_a;
    burst_t copy_b;
    for (int attempt = 0; attempt < reads[slot(serial)].attempts; attempt++) begin
      copy_a = copy_for(serial, 0, attempt);
      copy_b = copy_for(serial, 1, attempt);
      for (int beat = 0; beat < 8; beat++) begin
        int classes [2];
        classes[0] = ecc_class(copy_a[beat]);
        classes[1] = ecc_class(copy_b[beat]);
        foreach (classes[channel]) begin
          if (classes[channel] == CLASS_CORRECTED)
            corrected_expected[beat % 4]++;
          if (classes[channel] == CLASS_UNCORRECTABLE)
            uncorrectable_expected[beat % 4]++;
        end
      end
      if (attempt == 0)
        for (int k = 0; k < 4; k++)
          if (slice_read_verdict(copy_a, copy_b, k) == VERDICT_RETRY)
            retries_expected[k]++;
    end
  endfunction

  // Memory contents of a read's latest version, as one AXI beat
  function automatic logic [255:0] clean_data(int serial, int count, int half);
    logic [255:0] data;
    int           version;
    version = (reads[slot(serial)].plan == PLAN_WRITE_BETWEEN && count > 1) ? 1 : 0;
    for (int k = 0; k < 4; k++)
      data[64 * k +: 64] = memory_word(reads[slot(serial)].address, version, 4 * half + k);
    return data;
  endfunction

  function automatic logic [31:0] check_bytes(logic [255:0] data);
    logic [31:0] user;
    for (int k = 0; k < 4; k++)
      user[8 * k +: 8] = ecc_check(data[64 * k +: 64]);
    return user;
  endfunction

  // REGISTER MIRROR
  int retry_limit;
  int deadline_units;

  // SCHEDULER AND PHY KNOBS
  int tracked;               // TRACKED_BURSTS, read from sched_free_tags after reset
  int alloc_pointer;
  int latency [2];           // clk_phy cycles from descriptor to first valid, per channel
  int retry_delay;           // clk_phy cycles from a taken retry request to its descriptor
  int gen_remaining;
  int gen_gap;
  int gen_plan;              // a plan, or -1 for single errors, -2 for every kind
  int plan_q [$];
  int retry_ready_policy;
  int rready_policy;
  bit channel_hold [2];
  int drop_serial [2];       // the channel skips this read's first copy
  int short_serial [2];      // the channel gives this read's first copy a 3-cycle valid

  typedef struct {
    int plan;
    int beat;
    int bit_index;
    int bit_other;
  } placement_t;

  placement_t placement_q [$];   // errors placed by hand, ahead of plan_q
  int last_desc_cycle;
  int last_new_cycle;
  int outstanding;           // accepted and not fully handed over on AXI
  logic [7:0]  next_id;
  logic [31:0] next_address;

  typedef struct {
    int         serial;
    logic [7:0] tag;
    logic [2:0] epoch;
    int         due;
  } retry_t;

  retry_t retry_q [$];

  typedef struct {
    int serial;
    int attempt;
    int start;
    int length;   // 4, 3 for a framing fault, 0 for a lost copy
  } job_t;

  job_t channel_q [2][$];
  bit     emitting [2];
  int     emit_index [2];
  int     emit_length [2];
  int     emit_serial [2];
  int     emit_attempt [2];
  burst_t emit_copy [2];
  int     channel_gap [2];

  // RESET AND RESYNC STATE
  bit phy_reset_active;
  bit core_reset_active;
  bit cfg_reset_active;
  int core_reset_age;        // clk_phy cycles since rst_core_n fell
  int cfg_reset_age;
  int phy_reset_age;
  bit window_open;           // a fault was injected and its resync has not ended
  bit intake_enabled;        // CTRL.INTAKE_EN as written
  bit open_seen;
  bit judging;
  int closed_cycle;
  int closed_run;            // clk_phy cycles with intake closed and no reason known to the bench
  int grace_until;           // intake may stay closed until this cycle after a reset or CTRL write

  // SCHEDULER
  task automatic new_read();
    int     serial;
    read_t  record;
    serial = next_serial;
    next_serial++;
    record.id        = next_id;
    record.address   = next_address;
    record.tag       = 8'(alloc_pointer);
    record.beat      = random_below(8);
    record.bit_index = random_below(72);
    record.bit_other = 1 + random_below(70);
    record.attempts  = 1;
    record.retry_waiting = 0;
    record.window    = window_open;
    record.live      = 1;
    record.arrival[0] = -1;
    record.arrival[1] = -1;
    record.measured  = 0;
    if (plan_q.size() > 0)
      record.plan = plan_q.pop_front();
    else if (gen_plan == -1)
      record.plan = (random_below(4) == 0) ? 1 + random_below(4) : PLAN_CLEAN;
    else if (gen_plan == -2)
      record.plan = (random_below(3) == 0) ? 1 + random_below(PLANS - 1) : PLAN_CLEAN;
    else
      record.plan = gen_plan;
    if ((record.plan == PLAN_MISMATCH || record.plan == PLAN_SPLIT_ONCE || record.plan == PLAN_SPLIT_ALWAYS ||
         record.plan == PLAN_WRITE_BETWEEN || record.plan == PLAN_SPLIT_SLICES))
      record.bit_index = random_below(64);
    if (placement_q.size() > 0) begin
      placement_t placement;
      placement = placement_q.pop_front();
      record.plan      = placement.plan;
      record.beat      = placement.beat;
      record.bit_index = placement.bit_index;
      record.bit_other = placement.bit_other;
    end
    if (tag_owner[alloc_pointer] >= 0) begin
      int owner;
      owner = tag_owner[alloc_pointer];
      if (reads[slot(owner)].live && !(expect_q.size() > 0 && expect_q[0] == owner))
        fail($sformatf("tag %0d handed out again while read %0d still waits for release", alloc_pointer, owner));
    end
    tag_owner[alloc_pointer] = serial;
    reads[slot(serial)] = record;
    expect_q.push_back(serial);
    alloc_pointer = (alloc_pointer + 1) % tracked;
    outstanding++;
    sched_desc_valid = 1'b1;
    sched_desc_retry = 1'b0;
    sched_desc_id    = next_id;
    sched_desc_addr  = next_address;
    sched_desc_tag   = 8'(random_word());
    sched_desc_epoch = 3'(random_word());
    next_id      = next_id + 8'd1;
    next_address = next_address + 32'h40;
    for (int channel = 0; channel < 2; channel++) begin
      job_t job;
      job.serial  = serial;
      job.attempt = 0;
      job.start   = phy_cycle + latency[channel];
      job.length  = (drop_serial[channel] == serial) ? 0 : (short_serial[channel] == serial) ? 3 : 4;
      channel_q[channel].push_back(job);
    end
    last_new_cycle = phy_cycle;
  endtask

  task automatic retried_read();
    retry_t request;
    int     attempt;
    request = retry_q.pop_front();
    retried_sent++;
    retried_cycle = phy_cycle;
    if (core_reset_active) begin
      request.serial = -1;
      dropped_descriptors++;
    end
    attempt = 0;
    if (request.serial >= 0) begin
      attempt = reads[slot(request.serial)].attempts;
      if (attempt >= MAX_ATTEMPTS)
        fail($sformatf("read %0d retried more than %0d times", request.serial, MAX_ATTEMPTS - 1));
      else
        reads[slot(request.serial)].attempts = attempt + 1;
      reads[slot(request.serial)].retry_waiting = 0;
    end
    sched_desc_valid = 1'b1;
    sched_desc_retry = 1'b1;
    sched_desc_id    = 8'(random_word());
    sched_desc_addr  = random_word();
    sched_desc_tag   = request.tag;
    sched_desc_epoch = request.epoch;
    for (int channel = 0; channel < 2; channel++) begin
      job_t job;
      job.serial  = request.serial;
      job.attempt = (attempt < MAX_ATTEMPTS) ? attempt : MAX_ATTEMPTS - 1;
      job.start   = phy_cycle + latency[channel];
      job.length  = 4;
      channel_q[channel].push_back(job);
    end
  endtask

  // A descriptor accepted after the rst_core_n pin falls is dropped with the reset, though the port is
  // still open for a few cycles. The PHY returns its read into the reset, where framing drops it.
  task automatic dropped_read();
    dropped_descriptors++;
    sched_desc_valid = 1'b1;
    sched_desc_retry = 1'b0;
    sched_desc_id    = next_id;
    sched_desc_addr  = next_address;
    sched_desc_tag   = 8'(random_word());
    sched_desc_epoch = 3'(random_word());
    next_id      = next_id + 8'd1;
    next_address = next_address + 32'h40;
    for (int channel = 0; channel < 2; channel++) begin
      job_t job;
      job.serial  = -1;
      job.attempt = 0;
      job.start   = phy_cycle + latency[channel];
      job.length  = 4;
      channel_q[channel].push_back(job);
    end
    last_new_cycle = phy_cycle;
  endtask

  task automatic scheduler_step();
    sched_desc_valid = 1'b0;
    if (phy_reset_active || sched_desc_open !== 1'b1 || phy_cycle - last_desc_cycle < 4)
      return;
    if (retry_q.size() > 0 && retry_q[0].due <= phy_cycle) begin
      retried_read();
      last_desc_cycle = phy_cycle;
    end else if (gen_remaining > 0 && phy_cycle - last_new_cycle >= gen_gap && sched_free_tags >= 9'd1) begin
      if (core_reset_active)
        dropped_read();
      else
        new_read();
      gen_remaining--;
      last_desc_cycle = phy_cycle;
    end
  endtask

  // PHY CHANNELS
  task automatic channel_step(int channel);
    logic         valid;
    logic [143:0] data;
    valid = 1'b0;
    data  = {random_word(), random_word(), random_word(), random_word(), random_word()};
    if (channel_gap[channel] > 0) begin
      channel_gap[channel]--;
    end else if (!emitting[channel] && !channel_hold[channel]) begin
      while (channel_q[channel].size() > 0 && channel_q[channel][0].start <= phy_cycle && !emitting[channel]) begin
        job_t job;
        job = channel_q[channel].pop_front();
        if (job.length != 4 && job.serial >= 0 && job.attempt == 0)
          open_window();
        if (job.length > 0) begin
          emitting[channel]     = 1;
          emit_index[channel]   = 0;
          emit_length[channel]  = job.length;
          emit_serial[channel]  = job.serial;
          emit_attempt[channel] = job.attempt;
          emit_copy[channel]    = copy_for(job.serial, channel, job.attempt);
        end
      end
    end
    if (emitting[channel]) begin
      valid = 1'b1;
      data  = {emit_copy[channel][2 * emit_index[channel] + 1], emit_copy[channel][2 * emit_index[channel]]};
      emit_index[channel]++;
      if (emit_index[channel] == emit_length[channel]) begin
        emitting[channel] = 0;
        if (emit_length[channel] < 4)
          channel_gap[channel] = 1;
        else if (emit_serial[channel] >= 0 && emit_attempt[channel] == 0)
          reads[slot(emit_serial[channel])].arrival[channel] = phy_cycle + 1;
      end
    end
    if (channel == 0) begin
      phy_a_valid = valid;
      phy_a_data  = data;
    end else begin
      phy_b_valid = valid;
      phy_b_data  = data;
    end
  endtask

  // RETRY REQUESTS
  bit retry_valid_before;
  bit retry_taken_before;
  int withdraw_cycle;

  task automatic retry_port_step();
    bit ready;
    case (retry_ready_policy)
      0:       ready = 1;
      default: ready = random_below(3) != 0;
    endcase
    if (phy_reset_active)
      ready = 0;

    // withdrawal only at an epoch change, which closes intake
    if (retry_valid_before && !retry_taken_before && sched_retry_valid !== 1'b1 && !phy_reset_active &&
        !core_reset_active)
      withdraw_cycle = phy_cycle;
    if (withdraw_cycle >= 0 && sched_desc_open === 1'b0)
      withdraw_cycle = -1;
    if (withdraw_cycle >= 0 && phy_cycle - withdraw_cycle > 8) begin
      fail("retry request withdrawn with no epoch change");
      withdraw_cycle = -1;
    end

    if (sched_retry_valid === 1'b1 && ready)
      take_retry();
    retry_valid_before = sched_retry_valid === 1'b1;
    retry_taken_before = ready;
    sched_retry_ready = ready;
  endtask

  task automatic take_retry();
    int      serial;
    retry_t  request;
    result_t result;
    retry_requests++;
    serial = tag_owner[sched_retry_tag];
    request.tag   = sched_retry_tag;
    request.epoch = sched_retry_epoch;
    request.due   = phy_cycle + retry_delay;
    request.serial = serial;
    if (serial < 0 || !reads[slot(serial)].live) begin
      // a request taken after the rst_core_n pin falls names a read that the reset drops
      if (!window_open && !core_reset_active)
        fail($sformatf("retry request for tag %0d, which holds no read", sched_retry_tag));
      request.serial = -1;
    end else begin
      read_t record;
      record = reads[slot(serial)];
      if (record.address != sched_retry_addr)
        fail($sformatf("retry request for tag %0d gives address %h, expected %h", sched_retry_tag,
                       sched_retry_addr, record.address));
      if (record.retry_waiting)
        fail($sformatf("second retry request for tag %0d before its retried read was sent", sched_retry_tag));
      if (!record.window && !window_open) begin
        if (expect_q.size() > 0 && expect_q[0] == serial && beat_index == 1)
          fail($sformatf("retry request for tag %0d (read %0d) after its first beat left", sched_retry_tag, serial));
        if (read_outcome(serial, record.attempts, result) != record.attempts + 1)
          fail($sformatf("retry request for tag %0d (read %0d, plan %0d, %0d reads) that the model does not owe",
                         sched_retry_tag, serial, record.plan, record.attempts));
        foreach (expect_q[i]) begin
          if (expect_q[i] == serial)
            break;
          if (read_outcome(expect_q[i], reads[slot(expect_q[i])].attempts, result) != 0)
            fail($sformatf("retry request for tag %0d while the older read %0d is unsettled", sched_retry_tag,
                           expect_q[i]));
        end
      end
      reads[slot(serial)].retry_waiting = 1;
    end
    retry_q.push_back(request);
  endtask

  // AXI4 R
  // The burst shape is checked on the port alone, so a burst with an extra beat is named as such rather
  // than as a wrong beat of the read behind it.
  int         port_beats;
  logic [7:0] port_id;

  function automatic void check_burst_shape();
    if (port_beats > 0 && axi_rid !== port_id)
      fail($sformatf("burst with RID %h: beat %0d carries RID %h", port_id, port_beats + 1, axi_rid));
    port_id = axi_rid;
    port_beats++;
    if (axi_rlast === 1'b1) begin
      if (port_beats != 2)
        fail($sformatf("burst with RID %h left as %0d beats, RLAST on beat %0d", axi_rid, port_beats, port_beats));
      port_beats = 0;
    end
  endfunction

  bit      first_beat_seen;
  result_t current_result;
  bit      current_settled;
  bit      rready_drive;

  task automatic read_port_step();
    bit ready;
    case (rready_policy)
      READY_ALWAYS: ready = 1;
      READY_RANDOM: ready = random_below(4) != 0;
      READY_DROPS:  ready = (core_cycle % 7) != 3 && (core_cycle % 13) != 5;
      default:      ready = 0;
    endcase
    // the master's R channel is reset with the block
    if (phy_reset_active)
      ready = 0;

    if (rready_policy == READY_DROPS && !ready && axi_rvalid === 1'b1)
      drops_at_beat[beat_index]++;

    if (axi_rvalid === 1'b1 && beat_index == 0 && !first_beat_seen && expect_q.size() > 0) begin
      int serial;
      first_beat_seen = 1;
      serial = expect_q[0];
      if (reads[slot(serial)].arrival[0] >= 0 && reads[slot(serial)].arrival[1] >= 0 &&
          !reads[slot(serial)].measured) begin
        int capture;
        int cycles;
        capture = reads[slot(serial)].arrival[0];
        if (reads[slot(serial)].arrival[1] > capture)
          capture = reads[slot(serial)].arrival[1];
        cycles = (phy_cycle - capture + 1) / 2;
        reads[slot(serial)].measured = 1;
        if (reads[slot(serial)].plan == PLAN_CLEAN && cycles > max_latency)
          max_latency = cycles;
      end
    end

    if (axi_rvalid === 1'b1 && ready)
      check_beat();
    axi_rready   = ready;
    rready_drive = ready;
  endtask

  task automatic check_beat();
    int      serial;
    read_t   record;
    logic [255:0] data;
    logic [31:0]  user;
    beats_total++;
    // beats that leave before the core reset synchronizer acts are dropped with their reads
    if (core_reset_active)
      return;
    check_burst_shape();
    if (expect_q.size() == 0) begin
      fail($sformatf("AXI beat with RID %h and no read outstanding", axi_rid));
      return;
    end
    serial = expect_q[0];
    record = reads[slot(serial)];
    if (beat_index == 0) begin
      current_settled = read_outcome(serial, record.attempts, current_result) == 0;
      if (!current_settled && !(record.window && axi_rresp == RESP_SLVERR))
        fail($sformatf("read %0d (tag %0d, plan %0d) released after %0d reads, the model owes a retry",
                       serial, record.tag, record.plan, record.attempts));
    end
    data = current_result.data[256 * beat_index +: 256];
    user = current_result.user[32 * beat_index +: 32];
    if (axi_rid !== record.id)
      fail($sformatf("read %0d beat %0d: RID %h, expected %h", serial, beat_index, axi_rid, record.id));
    if (axi_rlast !== (beat_index == 1))
      fail($sformatf("read %0d beat %0d: RLAST %b", serial, beat_index, axi_rlast));
    if (record.window && axi_rresp == RESP_SLVERR) begin
      // ended by a loss of lockstep, or by the retry limit while channels were misaligned
      if (window_zero_data && (axi_rdata !== '0 || axi_ruser !== '0))
        fail($sformatf("read %0d ended by a loss of lockstep with RDATA %h RUSER %h, expected zeros", serial,
                       axi_rdata, axi_ruser));
    end else if (record.window && axi_rresp == RESP_OKAY) begin
      // Misaligned channels can force retries here, but OKAY must still carry the read's own address's data.
      logic [255:0] own;
      own = clean_data(serial, record.attempts, beat_index);
      if (axi_rdata !== own || axi_ruser !== check_bytes(own))
        fail($sformatf("read %0d (tag %0d, plan %0d, address %h) beat %0d left OKAY with data that is not its address's: RDATA %h RUSER %h, expected RDATA %h RUSER %h",
                       serial, record.tag, record.plan, record.address, beat_index, axi_rdata, axi_ruser, own,
                       check_bytes(own)));
    end else if (axi_rresp !== current_result.resp || axi_rdata !== data || axi_ruser !== user) begin
      fail($sformatf("read %0d (tag %0d, plan %0d, beat %0d, %0d reads) beat %0d: RRESP %0d RDATA %h RUSER %h, expected RRESP %0d RDATA %h RUSER %h",
                     serial, record.tag, record.plan, record.beat, record.attempts, beat_index, axi_rresp,
                     axi_rdata, axi_ruser, current_result.resp, data, user));
    end
    if (beat_index == 1) begin
      if (!record.window)
        count_splits(serial, record.attempts);
      expect_q.pop_front();
      reads[slot(serial)].live = 0;
      if (tag_owner[record.tag] == serial)
        tag_owner[record.tag] = -1;
      outstanding--;
      released_count++;
      if (axi_rresp == RESP_SLVERR) begin
        slverr_count++;
        if (record.window)
          window_slverr_count++;
      end else if (record.window) begin
        window_okay_count++;
      end
      first_beat_seen = 0;
    end
    beat_index = 1 - beat_index;
  endtask

  // PORT CHECKS DURING RESET
  function automatic void scheduler_ports_idle(string what);
    if (sched_desc_open !== 1'b0)
      fail($sformatf("descriptor port open during the %s", what));
    if (sched_retry_valid !== 1'b0)
      fail($sformatf("retry request during the %s", what));
    if (axi_rvalid !== 1'b0)
      fail($sformatf("RVALID during the %s", what));
  endfunction

  function automatic void cfg_port_idle(string what);
    if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0 || cfg_bvalid !== 1'b0 ||
        cfg_rvalid !== 1'b0)
      fail($sformatf("AXI4-Lite port active during the %s", what));
  endfunction

  task automatic reset_checks();
    bit closed_expected;
    if (phy_reset_active) begin
      phy_reset_age++;
    end
    if (core_reset_active)
      core_reset_age++;
    // Judging starts once the first reset has reached every domain: a random start state can leave a
    // divided-clock register untouched until its clock runs after the block reset.
    if (!judging)
      return;
    // A reset must reach its ports within its minimum length: 8 clk_phy cycles for the block reset.
    if (phy_reset_age >= 8 || core_reset_age > 8)
      scheduler_ports_idle("reset");
    if (cfg_reset_age > 12 || phy_reset_age >= 8)
      cfg_port_idle("reset");

    // no unknown control output once reset has acted
    begin
      if ($isunknown({sched_desc_open, sched_free_tags, sched_retry_valid, axi_rvalid, cfg_awready, cfg_wready,
                      cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq, clk_core_out, clk_cfg_out}))
        fail("control output unknown after reset");
      if (sched_retry_valid === 1'b1 && $isunknown({sched_retry_tag, sched_retry_epoch, sched_retry_addr}))
        fail("retry request payload unknown");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_ruser, axi_rid, axi_rresp, axi_rlast}))
        fail("R payload unknown");
    end

    // tags come back only after release; one burst may sit in the output stage
    // The count may still leave out a new read presented in the previous cycle, since it includes
    // only descriptors presented two or more cycles before.
    if (!phy_reset_active && !core_reset_active && sched_desc_open === 1'b1 && tracked > 0) begin
      int uncounted;
      uncounted = (phy_cycle - last_new_cycle == 1) ? 1 : 0;
      if (int'(sched_free_tags) > tracked - outstanding + uncounted + 1) begin
        if (credit_excess == 0)
          fail($sformatf("%0d free tags with %0d reads unreleased of %0d (last new read accepted %0d cycles ago)",
                         sched_free_tags, outstanding, tracked, phy_cycle - last_new_cycle));
        credit_excess++;
      end
    end

    // a loss of lockstep shows as intake closing by itself
    closed_expected = phy_reset_active || core_reset_active || phy_cycle < grace_until;
    if (sched_desc_open === 1'b1)
      open_seen = 1;
    if (sched_desc_open === 1'b0 && open_seen && !closed_expected)
      closed_run++;
    else
      closed_run = 0;
    if (closed_run == 8 && closed_cycle < 0) begin
      resyncs_seen++;
      $display("BENCH NOTE %0t loss of lockstep %0d seen (%0d expected so far)", $time, resyncs_seen, resyncs_expected);
      closed_cycle = phy_cycle;
      window_open = 1;
      foreach (expect_q[i])
        reads[slot(expect_q[i])].window = 1;
      for (int channel = 0; channel < 2; channel++)
        channel_hold[channel] = 0;
    end
    if (sched_desc_open === 1'b1 && closed_cycle >= 0) begin
      closed_cycle = -1;
      window_open = 0;
    end
  endtask

  // CLOCK AND OUTPUT TIMING
  // The forwarded clocks keep whole phases through every reset, and the AXI R and AXI4-Lite outputs
  // change only in the time step of their own clock's rising edge.
  realtime phy_rise_time;
  realtime phy_half;
  realtime phy_period;
  realtime core_rise_time;
  realtime core_fall_time;
  realtime cfg_rise_time;
  realtime cfg_fall_time;
  logic [299:0] r_before;
  logic [41:0]  lite_before;
  localparam realtime EDGE_TOLERANCE = 0.002;

  initial begin
    phy_rise_time = 0.0;
    phy_half = 0.0;
    phy_period = 0.0;
    core_rise_time = -1.0;
    core_fall_time = -1.0;
    cfg_rise_time = -1.0;
    cfg_fall_time = -1.0;
  end

  always @(posedge clk_phy) begin
    if (phy_rise_time > 0.0)
      phy_period = $realtime - phy_rise_time;
    phy_rise_time = $realtime;
  end

  always @(negedge clk_phy)
    phy_half = $realtime - phy_rise_time;

  always @(posedge clk_core_out) begin
    if (judging && core_fall_time >= 0.0) begin
      if (clk_phy !== 1'b1)
        fail("clk_core_out rose away from a clk_phy rising edge");
      if ($realtime - core_fall_time < 3.0 * phy_half - EDGE_TOLERANCE)
        fail($sformatf("clk_core_out low for %0.3f ns only", $realtime - core_fall_time));
    end
    core_rise_time = $realtime;
  end

  always @(negedge clk_core_out) begin
    if (judging && core_rise_time >= 0.0 && ($realtime - core_rise_time < phy_half - EDGE_TOLERANCE ||
                                              $realtime - core_rise_time > phy_half + EDGE_TOLERANCE))
      fail($sformatf("clk_core_out high for %0.3f ns", $realtime - core_rise_time));
    core_fall_time = $realtime;
  end

  always @(posedge clk_cfg_out) begin
    if (judging && cfg_fall_time >= 0.0) begin
      if (clk_phy !== 1'b1)
        fail("clk_cfg_out rose away from a clk_phy rising edge");
      if ($realtime - cfg_fall_time < 7.0 * phy_half - EDGE_TOLERANCE)
        fail($sformatf("clk_cfg_out low for %0.3f ns only", $realtime - cfg_fall_time));
    end
    cfg_rise_time = $realtime;
  end

  always @(negedge clk_cfg_out) begin
    if (judging && cfg_rise_time >= 0.0 && ($realtime - cfg_rise_time < phy_half - EDGE_TOLERANCE ||
                                             $realtime - cfg_rise_time > phy_half + EDGE_TOLERANCE))
      fail($sformatf("clk_cfg_out high for %0.3f ns", $realtime - cfg_rise_time));
    cfg_fall_time = $realtime;
  end

  // Outputs can change only at a clk_phy rising edge. Called on the falling edge, so a change since the
  // last call happened at the rising edge in between, which must also be an edge of the output's clock.
  function automatic void output_timing_checks();
    logic [299:0] r_now;
    logic [41:0]  lite_now;
    r_now    = {axi_rvalid, axi_rdata, axi_ruser, axi_rid, axi_rresp, axi_rlast};
    lite_now = {cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rdata, cfg_rresp,
                cfg_irq};
    if (judging && r_now !== r_before && core_rise_time != phy_rise_time)
      fail($sformatf("AXI R output changed at the clk_phy edge at %0.3f ns, not a clk_core edge", phy_rise_time));
    if (judging && lite_now !== lite_before && cfg_rise_time != phy_rise_time)
      fail($sformatf("AXI4-Lite output changed at the clk_phy edge at %0.3f ns, not a clk_cfg edge",
                     phy_rise_time));
    r_before    = r_now;
    lite_before = lite_now;
  endfunction

  // The block reset is asserted at a clk_cfg edge 3 to 6 clk_phy edges after the pin falls, and both
  // divided clocks stop after that edge's pulse. Called at the end of a minimum-length pulse.
  function automatic void check_reset_assertion(realtime pin_fall_time, string what);
    int edge_count;
    edge_count = int'((cfg_rise_time - pin_fall_time) / phy_period + 0.5);
    if (cfg_rise_time < pin_fall_time || edge_count < 3 || edge_count > 6)
      fail($sformatf("%s: clk_cfg_out last rose %0d clk_phy edges after the pin fell, expected 3 to 6", what,
                     edge_count));
    if (core_rise_time != cfg_rise_time)
      fail($sformatf("%s: clk_core_out last rose at %0.3f ns, clk_cfg_out at %0.3f ns", what, core_rise_time,
                     cfg_rise_time));
  endfunction

  // R PORT AFTER A BLOCK RESET
  // From the release of rst_phy_n, RVALID must be a known 0 at every clk_core_out edge until the first
  // read accepted after the release has both copies in, or a fault has been injected. The divided clocks
  // stop during the block reset, so the first edge after it samples whatever the reset left in the R
  // registers. This starts at that edge and does not wait for judging, which begins 16 clk_phy cycles
  // after the power-up release.
  bit      r_quiet;            // a window is open
  logic    r_pin_before;       // rst_phy_n at the previous falling edge of clk_phy
  logic    r_valid_before;     // the port as the next clk_core_out edge samples it
  logic    r_ready_before;
  int      r_release_cycle;
  int      r_window_edges;
  int      r_windows;
  int      r_edges;
  int      r_first_edge_min;   // clk_phy cycles from a release to its first clk_core_out edge
  int      r_first_edge_max;
  int      r_taken;

  initial begin
    r_quiet = 0;
    r_pin_before = 1'b0;
    r_valid_before = 1'b0;
    r_ready_before = 1'b0;
    r_release_cycle = 0;
    r_window_edges = 0;
    r_windows = 0;
    r_edges = 0;
    r_first_edge_min = -1;
    r_first_edge_max = -1;
    r_taken = 0;
  end

  // Called at every falling edge of clk_phy. An edge of clk_core_out since the last call sampled the port
  // as it stood then.
  function automatic void r_quiet_check();
    if (rst_phy_n === 1'b1 && r_pin_before !== 1'b1) begin
      r_quiet = 1;
      r_release_cycle = phy_cycle;
      r_window_edges = 0;
      r_windows++;
    end
    r_pin_before = rst_phy_n;
    if (!r_quiet || !core_edge_pending || rst_phy_n !== 1'b1)
      return;

    if (r_window_edges == 0) begin
      int cycles;
      cycles = phy_cycle - r_release_cycle;
      if (r_first_edge_min < 0 || cycles < r_first_edge_min)
        r_first_edge_min = cycles;
      if (cycles > r_first_edge_max)
        r_first_edge_max = cycles;
    end
    r_window_edges++;
    r_edges++;
    if (r_valid_before !== 1'b0) begin
      if (r_ready_before === 1'b1)
        r_taken++;
      fail($sformatf("RVALID %b with RREADY %b at clk_core_out edge %0d after block reset release %0d, before any burst could leave",
                     r_valid_before, r_ready_before, r_window_edges, r_windows));
    end

    if (window_open || (expect_q.size() > 0 && reads[slot(expect_q[0])].arrival[0] >= 0 &&
                        reads[slot(expect_q[0])].arrival[1] >= 0))
      r_quiet = 0;
  endfunction

  function automatic void r_quiet_report();
    $display("BENCH NOTE R port after block resets: %0d releases, %0d clk_core_out edges judged, first edge %0d to %0d clk_phy cycles after the release, %0d beats taken",
             r_windows, r_edges, r_first_edge_min, r_first_edge_max, r_taken);
    if (r_windows == 0 || r_edges == 0)
      fail("R port after block resets: no clk_core_out edge was judged");
  endfunction

  // MAIN LOOP
  // Inputs change on the falling edge of clk_phy, half a cycle from every clock edge of the design.
  always @(negedge clk_phy) begin
    output_timing_checks();
    r_quiet_check();
    reset_checks();
    scheduler_step();
    channel_step(0);
    channel_step(1);
    retry_port_step();
    if (core_edge_pending) begin
      core_edge_pending = 0;
      read_port_step();
    end
    r_valid_before = axi_rvalid;
    r_ready_before = axi_rready;
  end

  // AXI4-LITE MASTER
  task automatic cfg_edge();
    @(posedge clk_cfg_out);
    @(negedge clk_phy);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value, output logic [1:0] response);
    bit address_done;
    bit data_done;
    cfg_edge();
    cfg_awvalid = 1'b1;
    cfg_awaddr  = address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = value;
    cfg_wstrb   = 4'hF;
    cfg_bready  = 1'b0;
    address_done = 0;
    data_done    = 0;
    while (!(address_done && data_done)) begin
      bit address_now;
      bit data_now;
      address_now = cfg_awvalid && cfg_awready === 1'b1;
      data_now    = cfg_wvalid && cfg_wready === 1'b1;
      cfg_edge();
      if (address_now) begin
        cfg_awvalid  = 1'b0;
        address_done = 1;
      end
      if (data_now) begin
        cfg_wvalid = 1'b0;
        data_done  = 1;
      end
    end
    forever begin
      cfg_bready = random_below(3) != 0;
      if (cfg_bvalid === 1'b1 && cfg_bready) begin
        response = cfg_bresp;
        cfg_edge();
        cfg_bready = 1'b0;
        break;
      end
      cfg_edge();
    end
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value, output logic [1:0] response);
    cfg_edge();
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    cfg_rready  = 1'b0;
    forever begin
      bit taken;
      taken = cfg_arready === 1'b1;
      cfg_edge();
      if (taken) begin
        cfg_arvalid = 1'b0;
        break;
      end
    end
    forever begin
      cfg_rready = random_below(3) != 0;
      if (cfg_rvalid === 1'b1 && cfg_rready) begin
        value    = cfg_rdata;
        response = cfg_rresp;
        cfg_edge();
        cfg_rready = 1'b0;
        break;
      end
      cfg_edge();
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] response;
    cfg_write(address, value, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of register %h answered %0d", address, response));
    if (address == REG_RETRY_LIMIT)
      retry_limit = int'(register_written(address, value));
    if (address == REG_DEADLINE)
      deadline_units = int'(register_written(address, value));
    if (address == REG_CTRL) begin
      intake_enabled = value[0];
      grace_until = phy_cycle + 32;
    end
  endtask

  // Two reads outstanding: RREADY stays low at first, so the second response waits in the spare entry
  task automatic cfg_read_pair(input logic [7:0] first, input logic [7:0] second, input logic [31:0] values [2],
                               input logic [1:0] responses [2]);
    int issued;
    int answered;
    int waited;
    cfg_edge();
    cfg_arvalid = 1'b1;
    cfg_araddr  = first;
    cfg_rready  = 1'b0;
    issued   = 0;
    answered = 0;
    waited   = 0;
    while (answered < 2) begin
      bit address_taken;
      bit response_taken;
      address_taken = cfg_arvalid && cfg_arready === 1'b1;
      if (waited >= 8)
        cfg_rready = random_below(2) != 0;
      response_taken = cfg_rvalid === 1'b1 && cfg_rready;
      if (response_taken) begin
        if (cfg_rdata !== values[answered] || cfg_rresp !== responses[answered])
          fail($sformatf("read %0d of the pair %h, %h gives %h with response %0d, expected %h with %0d", answered,
                         first, second, cfg_rdata, cfg_rresp, values[answered], responses[answered]));
        answered++;
      end
      cfg_edge();
      waited++;
      if (address_taken) begin
        issued++;
        if (issued == 1)
          cfg_araddr = second;
        else
          cfg_arvalid = 1'b0;
      end
      if (waited > 200) begin
        fail($sformatf("read pair %h, %h: %0d addresses taken and %0d responses after 200 cycles", first, second,
                       issued, answered));
        break;
      end
    end
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;
  endtask

  // Reads in a loop until the block reset, which resets this master too
  bit poll_busy;

  task automatic cfg_poll_edge();
    int start;
    start = cfg_cycle;
    while (cfg_cycle == start && !phy_reset_active)
      @(negedge clk_phy);
  endtask

  task automatic cfg_poll();
    poll_busy = 1;
    while (!phy_reset_active) begin
      cfg_arvalid = 1'b1;
      cfg_araddr  = 8'(4 * random_below(4));
      cfg_rready  = 1'b0;
      while (!phy_reset_active) begin
        bit taken;
        taken = cfg_arready === 1'b1;
        cfg_poll_edge();
        if (taken)
          break;
      end
      cfg_arvalid = 1'b0;
      while (!phy_reset_active) begin
        bit done;
        cfg_rready = random_below(2) != 0;
        done = cfg_rvalid === 1'b1 && cfg_rready;
        cfg_poll_edge();
        if (done)
          break;
      end
      cfg_rready = 1'b0;
    end
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;
    poll_busy = 0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] response;
    cfg_read(address, value, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of register %h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // WAITING
  task automatic wait_phy(int cycles);
    repeat (cycles) @(negedge clk_phy);
  endtask

  // Waits until every read is issued and released, or fails after the limit
  task automatic drain(int limit_cycles, string what);
    int start;
    start = phy_cycle;
    while (gen_remaining > 0 || expect_q.size() > 0 || retry_q.size() > 0) begin
      @(negedge clk_phy);
      if (phy_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d reads still unreleased after %0d cycles (%0d to issue, %0d retries queued)",
                       what, expect_q.size(), limit_cycles, gen_remaining, retry_q.size()));
        expect_q.delete();
        retry_q.delete();
        gen_remaining = 0;
        outstanding = 0;
        return;
      end
    end
  endtask

  task automatic wait_open(int limit_cycles, string what);
    int start;
    start = phy_cycle;
    while (sched_desc_open !== 1'b1) begin
      @(negedge clk_phy);
      if (phy_cycle - start > limit_cycles) begin
        fail($sformatf("%s: descriptor port still closed after %0d cycles", what, limit_cycles));
        return;
      end
    end
  endtask

  task automatic traffic(int count, int plan);
    gen_plan = plan;
    gen_remaining = gen_remaining + count;
  endtask

  // RESETS
  // Forget every read that the core reset drops; the PHY keeps returning those already issued.
  task automatic forget_reads();
    foreach (expect_q[i])
      reads[slot(expect_q[i])].live = 0;
    expect_q.delete();
    for (int tag = 0; tag < 256; tag++)
      tag_owner[tag] = -1;
    alloc_pointer = 0;
    outstanding = 0;
    beat_index = 0;
    first_beat_seen = 0;
    port_beats = 0;
  endtask

  task automatic mirror_cfg_reset();
    retry_limit    = int'(register_reset(REG_RETRY_LIMIT));
    deadline_units = int'(register_reset(REG_DEADLINE));
    intake_enabled = 1;
  endtask

  // phase: clk_phy cycles after a clk_cfg edge at which the reset pin falls
  task automatic align_to_cfg(int phase);
    @(posedge clk_cfg_out);
    @(negedge clk_phy);
    repeat (phase) @(negedge clk_phy);
  endtask

  task automatic core_reset(int phase, int core_cycles);
    int dropped;
    align_to_cfg(phase);
    rst_core_n = 1'b0;
    core_reset_active = 1;
    core_reset_age = 0;
    dropped = dropped_descriptors;
    forget_reads();
    repeat (2 * core_cycles) @(negedge clk_phy);
    scheduler_ports_idle("core reset");
    if (dropped_descriptors > dropped)
      $display("BENCH NOTE %0t core reset at phase %0d: descriptors accepted after the pin fell and dropped with it: %0d",
               $time, phase, dropped_descriptors - dropped);
    rst_core_n = 1'b1;
    core_reset_active = 0;
    core_reset_age = 0;
    grace_until = phy_cycle + 64;
  endtask

  task automatic cfg_reset(int phase, int cfg_cycles);
    align_to_cfg(phase);
    rst_cfg_n = 1'b0;
    cfg_reset_active = 1;
    cfg_reset_age = 0;
    repeat (4 * cfg_cycles) begin
      @(negedge clk_phy);
      cfg_reset_age++;
    end
    cfg_port_idle("cfg reset");
    mirror_cfg_reset();
    rst_cfg_n = 1'b1;
    cfg_reset_active = 0;
    cfg_reset_age = 0;
  endtask

  // The block reset is the chip's: the PHY and the scheduler start again with it. With with_core and
  // with_cfg those pins fall others_after cycles after rst_phy_n and rise at their own minimum lengths, 16
  // and 4,096 clk_phy cycles (74 ns and 19.0 us), although the divided clocks stop for part of that. At 7
  // they fall after both divided clocks have stopped, so their synchronizers still hold 1 when the clocks
  // return.
  task automatic phy_reset(int phase, int phy_cycles, bit with_core, bit with_cfg, int others_after);
    realtime fall_time;
    int      cycle;
    align_to_cfg(phase);
    rst_phy_n = 1'b0;
    fall_time = $realtime;
    phy_reset_active = 1;
    phy_reset_age = 0;
    forget_reads();
    retry_q.delete();
    for (int channel = 0; channel < 2; channel++) begin
      channel_q[channel].delete();
      emitting[channel] = 0;
    end
    gen_remaining = 0;
    mirror_cfg_reset();

    repeat (others_after) @(negedge clk_phy);
    if (with_core) begin
      rst_core_n = 1'b0;
      core_reset_active = 1;
      core_reset_age = 0;
    end
    if (with_cfg) begin
      rst_cfg_n = 1'b0;
      cfg_reset_active = 1;
    end
    repeat (phy_cycles - others_after) @(negedge clk_phy);
    scheduler_ports_idle("block reset");
    cfg_port_idle("block reset");
    check_reset_assertion(fall_time, $sformatf("block reset at phase %0d", phase));
    rst_phy_n = 1'b1;
    phy_reset_active = 0;
    phy_reset_age = 0;
    open_seen = 0;
    cycle = phy_cycles;

    // The core and cfg domains stay in reset from the block reset on, so their ports stay idle until
    // their own pins rise.
    while ((with_cfg && rst_cfg_n !== 1'b1) || (with_core && rst_core_n !== 1'b1)) begin
      @(negedge clk_phy);
      cycle++;
      if (with_cfg && rst_cfg_n === 1'b0) begin
        cfg_port_idle($sformatf("cfg reset with the block reset at phase %0d", phase));
        if (cycle == others_after + 16) begin
          rst_cfg_n = 1'b1;
          cfg_reset_active = 0;
        end
      end
      if (with_core && rst_core_n === 1'b0) begin
        scheduler_ports_idle($sformatf("core reset with the block reset at phase %0d", phase));
        if (cycle == others_after + 2 * 2048) begin
          rst_core_n = 1'b1;
          core_reset_active = 0;
          core_reset_age = 0;
          grace_until = phy_cycle + 64;
        end
      end
    end
  endtask

  task automatic all_resets(int phase);
    realtime fall_time;
    align_to_cfg(phase);
    rst_phy_n  = 1'b0;
    fall_time = $realtime;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    phy_reset_active  = 1;
    core_reset_active = 1;
    cfg_reset_active  = 1;
    phy_reset_age  = 0;
    core_reset_age = 0;
    forget_reads();
    retry_q.delete();
    for (int channel = 0; channel < 2; channel++) begin
      channel_q[channel].delete();
      emitting[channel] = 0;
    end
    gen_remaining = 0;
    mirror_cfg_reset();
    repeat (8) @(negedge clk_phy);
    scheduler_ports_idle("block reset");
    cfg_port_idle("block reset");
    check_reset_assertion(fall_time, $sformatf("all resets at phase %0d", phase));
    rst_phy_n = 1'b1;
    phy_reset_active = 0;
    phy_reset_age = 0;
    // the divided clocks run again only from here
    repeat (16) @(negedge clk_phy);
    rst_cfg_n = 1'b1;
    cfg_reset_active = 0;
    repeat (2 * 2048 - 16) @(negedge clk_phy);
    rst_core_n = 1'b1;
    core_reset_active = 0;
    core_reset_age = 0;
    open_seen = 0;
  endtask

  // Power-on: every reset at its minimum length, then read TRACKED_BURSTS
  task automatic start_up();
    rst_phy_n  = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    scan_mode  = 1'b1;
    phy_reset_active  = 1;
    core_reset_active = 1;
    cfg_reset_active  = 1;

    // scan_mode is 1 for the first 2 cycles, before scan_clk rises, so that phy_reset_n falls with it. A
    // two-state start with the block reset register at 0 gives no other edge for the asynchronous clears.
    repeat (2) @(negedge clk_phy);
    scan_mode = 1'b0;
    repeat (16) @(negedge clk_phy);
    rst_phy_n = 1'b1;
    phy_reset_active = 0;
    phy_reset_age = 0;
    repeat (16) @(negedge clk_phy);
    core_reset_age = 0;
    open_seen = 0;
    judging = 1;
    rst_cfg_n = 1'b1;
    cfg_reset_active = 0;
    repeat (2 * 2048) @(negedge clk_phy);
    rst_core_n = 1'b1;
    core_reset_active = 0;
    core_reset_age = 0;
    grace_until = phy_cycle + 64;
    wait_open(400, "start-up");
    tracked = int'(sched_free_tags);
    if (tracked < 128 || tracked > 256) begin
      fail($sformatf("sched_free_tags gives %0d after reset, outside 128 to 256", tracked));
      tracked = 256;
    end
  endtask

  // TESTS
  task automatic wait_released(int count, int limit_cycles, string what);
    int start;
    start = phy_cycle;
    while (released_count < count) begin
      @(negedge clk_phy);
      if (phy_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d bursts released, %0d expected within %0d cycles", what, released_count, count,
                       limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_resync_end(int limit_cycles, string what);
    int start;
    start = phy_cycle;
    while (resyncs_seen < resyncs_expected || window_open) begin
      @(negedge clk_phy);
      if (phy_cycle - start > limit_cycles) begin
        fail($sformatf("%s: no complete loss-of-lockstep recovery within %0d cycles (%0d seen)", what,
                       limit_cycles, resyncs_seen));
        window_open = 0;
        return;
      end
    end
  endtask

  // A fault of the PHY or a forced resync: every tracked read may now end SLVERR
  task automatic open_window();
    window_open = 1;
    foreach (expect_q[i])
      reads[slot(expect_q[i])].window = 1;
  endtask

  task automatic check_counters(string what);
    expect_register(REG_CNT_BURSTS, released_count, 32'hFFFF_FFFF);
    expect_register(REG_CNT_RETRIES, retry_requests, 32'hFFFF_FFFF);
    expect_register(REG_CNT_SLVERR, slverr_count, 32'hFFFF_FFFF);
    expect_register(REG_CNT_LOCKSTEP, resyncs_seen, 32'hFFFF_FFFF);
  endtask

  task automatic check_slice_logs(string what);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      read_register(REG_SLICE_ECC + 8'(4 * k), value);
      if (value !== {16'(uncorrectable_expected[k]), 16'(corrected_expected[k])})
        fail($sformatf("%s: SLICE_ECC[%0d] reads %h, expected %0d uncorrectable and %0d corrected", what, k, value,
                       uncorrectable_expected[k], corrected_expected[k]));
      read_register(REG_SLICE_VOTE + 8'(4 * k), value);
      if (value !== {16'(splits_expected[k]), 16'(retries_expected[k])})
        fail($sformatf("%s: SLICE_VOTE[%0d] reads %h, expected %0d splits and %0d retries", what, k, value,
                       splits_expected[k], retries_expected[k]));
    end
  endtask

  // Sustained clean traffic at the full input rate, channel B behind A
  task automatic test_workload();
    int start_cycle;
    int start_beats;
    int cycles;
    latency[0] = 12;
    latency[1] = 12 + 37;
    rready_policy = READY_ALWAYS;
    traffic(1700, PLAN_CLEAN);
    wait_released(300, 4000, "workload warm-up");
    start_cycle = core_cycle;
    start_beats = beats_total;
    while (core_cycle - start_cycle < 2400)
      @(negedge clk_phy);
    cycles = core_cycle - start_cycle;
    if (gen_remaining == 0)
      fail("workload: the window outlasted the input traffic");
    $display("FIGURE rdata_beats_per_kcycle %0d", (beats_total - start_beats) * 1000 / cycles);
    drain(6000, "workload");
    $display("FIGURE cycles %0d", core_cycle);
    check_counters("workload");
  endtask

  // Isolated clean reads with the later copy on either channel and at either clk_core phase
  task automatic test_latency();
    int skews [8] = '{0, 1, 2, 3, -1, -2, -3, 9};
    rready_policy = READY_ALWAYS;
    for (int round = 0; round < 16; round++) begin
      int skew;
      skew = skews[round % 8];
      latency[0] = (skew < 0) ? 12 - skew : 12;
      latency[1] = (skew < 0) ? 12 : 12 + skew;
      last_new_cycle = -100;
      traffic(1, PLAN_CLEAN);
      drain(2000, "latency");
      wait_phy(8 + round % 4);
    end

    // descriptors at their minimum lead of 8 clk_phy cycles, alone and back to back
    latency[0] = 8;
    latency[1] = 8;
    for (int round = 0; round < 4; round++) begin
      last_new_cycle = -100;
      traffic(1 + 3 * round, PLAN_CLEAN);
      drain(2000, "latency at the minimum lead");
      wait_phy(9 + round);
    end
    latency[1] = 9;
    traffic(8, PLAN_CLEAN);
    drain(2000, "latency at the minimum lead");
    $display("FIGURE release_latency_cycles %0d", max_latency);
    if (max_latency == 0)
      fail("latency: nothing measured");
    if (max_latency > 14)
      fail($sformatf("release latency %0d clk_core cycles, above the limit of 14", max_latency));
  endtask

  // Single and double errors on either channel, mismatches, retries, votes and the retry limit
  task automatic test_ecc();
    logic [31:0] value;
    int          first;
    int          requests;
    int          pairs [15] = '{3, 5, 6, 9, 10, 12, 17, 18, 20, 24, 33, 34, 36, 40, 48};   // positions with two bits set
    rready_policy = READY_ALWAYS;
    latency[1] = 27;

    // One read in eight retries and the other seven are clean, so no retry flushes a read ahead of it
    // and the slice logs are exact. Most retries are in slice 0, enough to carry its RETRY count past 32.
    first = next_serial;
    for (int i = 0; i < 44; i++) begin
      logic [31:0] address;
      logic [63:0] word;
      int          beat;
      int          bit_index;
      address = next_address + 32'h40 * 32'(placement_q.size());
      word = memory_word(address, 0, 0);
      beat = 4 * (i % 2);
      case (i % 5)
        0: place(PLAN_MISMATCH, beat, random_below(64), 1);
        1: place(PLAN_DOUBLE_BOTH, 0, random_below(72), 1 + random_below(70));
        2: begin
          // bit 7 of a slice-0 word that reads 1, so three copies outvote the new channel A copy
          beat = word[7] ? 0 : 4;
          place(PLAN_VOTE_NEW_A, beat, 7, 8 + random_below(56));
        end
        3: begin
          bit_index = data_index(pairs[random_below(15)]);
          place(PLAN_VOTE_DOUBLE_B, beat, bit_index, bit_index);
        end
        default: place(PLAN_MISMATCH, 1 + random_below(3) + beat, random_below(64), 1);
      endcase
      repeat (7)
        place(PLAN_CLEAN, 0, 0, 1);
    end

    // Every data bit of every decoder: in sweep r each slice gets bit 2r wrong in its beat-k word and
    // bit 2r+1 in its beat k+4 word. The retried copy is uncorrectable with a syndrome that names that
    // bit, so a decoder that flips it turns the vote into a two-two split.
    for (int sweep = 0; sweep < 64; sweep++) begin
      place((sweep < 32) ? PLAN_SWEEP_A : PLAN_SWEEP_B, 0, 2 * (sweep % 32), 0);
      repeat (7)
        place(PLAN_CLEAN, 0, 0, 1);
    end
    traffic(placement_q.size(), PLAN_CLEAN);
    drain(30000, "ecc exact logs");
    for (int serial = first; serial < next_serial; serial++)
      count_logs(serial);
    if (retries_expected[0] < 32)
      fail($sformatf("ecc exact logs: only %0d RETRY verdicts in slice 0", retries_expected[0]));
    check_slice_logs("ecc exact logs");

    // correctable and ECC-settled words at the full rate
    requests = retry_requests;
    for (int i = 0; i < 24; i++) begin
      plan_q.push_back(PLAN_SINGLE_A);
      plan_q.push_back(PLAN_CLEAN);
      plan_q.push_back(PLAN_SINGLE_B);
      plan_q.push_back(PLAN_DOUBLE_A);
      plan_q.push_back(PLAN_DOUBLE_B);
    end
    traffic(plan_q.size(), PLAN_CLEAN);
    drain(8000, "ecc single and double");
    if (retry_requests != requests)
      fail($sformatf("ecc: %0d retries for errors that ECC settles", retry_requests - requests));

    // mismatches and double errors on both copies, back to back
    for (int i = 0; i < 6; i++) begin
      plan_q.push_back(PLAN_MISMATCH);
      plan_q.push_back(PLAN_CLEAN);
      plan_q.push_back(PLAN_DOUBLE_BOTH);
      plan_q.push_back(PLAN_MISMATCH);
      plan_q.push_back(PLAN_SINGLE_B);
    end
    traffic(plan_q.size(), PLAN_CLEAN);
    drain(20000, "ecc retries");

    // a two-two split settled by a second retry, then the retry limit at 3, 2 and 7
    plan_q = '{PLAN_SPLIT_ONCE, PLAN_CLEAN, PLAN_SPLIT_ONCE, PLAN_SPLIT_ALWAYS, PLAN_CLEAN};
    traffic(plan_q.size(), PLAN_CLEAN);
    drain(20000, "ecc split at limit 3");
    write_register(REG_RETRY_LIMIT, 32'd1);
    expect_register(REG_RETRY_LIMIT, 32'd2, 32'hFFFF_FFFF);
    plan_q = '{PLAN_SPLIT_ALWAYS, PLAN_SPLIT_ONCE, PLAN_CLEAN};
    traffic(plan_q.size(), PLAN_CLEAN);
    drain(20000, "ecc split at limit 2");

    // memory rewritten between a read and its retry: the second vote takes the two newest reads
    plan_q = '{PLAN_WRITE_BETWEEN, PLAN_CLEAN, PLAN_WRITE_BETWEEN, PLAN_WRITE_BETWEEN};
    traffic(plan_q.size(), PLAN_CLEAN);
    drain(20000, "ecc write between read and retry");
    write_register(REG_RETRY_LIMIT, 32'd7);
    plan_q = '{PLAN_SPLIT_ALWAYS, PLAN_WRITE_BETWEEN};
    traffic(plan_q.size(), PLAN_CLEAN);
    drain(30000, "ecc split at limit 7");
    write_register(REG_RETRY_LIMIT, 32'd3);

    // logs and interrupt causes
    check_counters("ecc");
    expect_register(REG_IRQ_STATUS, IRQ_SLVERR | IRQ_RETRY | IRQ_UNCORRECTABLE,
                    IRQ_SLVERR | IRQ_RETRY | IRQ_UNCORRECTABLE | IRQ_LOCKSTEP);
    for (int k = 0; k < 4; k++) begin
      read_register(REG_SLICE_ECC + 8'(4 * k), value);
      if (value[15:0] == 0 && value[31:16] == 0)
        fail($sformatf("SLICE_ECC[%0d] counted nothing after injected errors", k));
    end
    begin
      int retried;
      retried = 0;
      for (int k = 0; k < 4; k++) begin
        read_register(REG_SLICE_VOTE + 8'(4 * k), value);
        retried += int'(value[15:0]);
        if (int'(value[31:16]) != splits_expected[k])
          fail($sformatf("SLICE_VOTE[%0d] counts %0d splits, expected %0d", k, value[31:16], splits_expected[k]));
      end
      if (retried == 0)
        fail("SLICE_VOTE counts no retry verdict after mismatches");
    end
    read_register(REG_ERR_LOG, value);
    if (!value[31] || (value[10:8] != 3'(LOG_RETRY) && value[10:8] != 3'(LOG_SLVERR)))
      fail($sformatf("ERR_LOG %h after retries and SLVERR", value));
    write_register(REG_IRQ_STATUS, 32'hF);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF);

    // every kind mixed, with the retry request taken at random
    retry_ready_policy = 1;
    traffic(300, -2);
    drain(60000, "ecc mixed");
    check_counters("ecc mixed");
    for (int k = 0; k < 4; k++) begin
      read_register(REG_SLICE_VOTE + 8'(4 * k), value);
      if (int'(value[31:16]) != splits_expected[k])
        fail($sformatf("ecc mixed: SLICE_VOTE[%0d] counts %0d splits, expected %0d", k, value[31:16],
                       splits_expected[k]));
    end

    test_retry_limit();
    ecc_every_position();
  endtask

  // Each of the 72 codeword bits flipped in all eight words of one channel, the other copy clean. Every
  // word must be corrected with no retry.
  task automatic ecc_every_position();
    logic [31:0] logged [4];
    logic [31:0] value;
    int          requests;
    int          count;
    for (int k = 0; k < 4; k++)
      read_register(REG_SLICE_ECC + 8'(4 * k), logged[k]);
    requests = retry_requests;
    for (int channel = 0; channel < 2; channel++)
      for (int index = 0; index < 72; index++)
        place((channel == 0) ? PLAN_EVERY_WORD_A : PLAN_EVERY_WORD_B, 0, index, 1);
    count = placement_q.size();
    traffic(count, PLAN_CLEAN);
    drain(8000, "ecc every position");
    if (retry_requests != requests)
      fail($sformatf("ecc every position: %0d retries for single-bit errors", retry_requests - requests));

    // two corrected words per slice and read
    for (int k = 0; k < 4; k++) begin
      read_register(REG_SLICE_ECC + 8'(4 * k), value);
      if (value !== {logged[k][31:16], logged[k][15:0] + 16'(2 * count)})
        fail($sformatf("ecc every position: SLICE_ECC[%0d] reads %h, expected %h plus %0d corrected", k, value,
                       logged[k], 2 * count));
    end
    check_counters("ecc every position");
  endtask

  // RREADY drops at every beat position and retries behind read-ahead
  task automatic test_rready();
    latency[1] = 31;
    rready_policy = READY_DROPS;
    traffic(400, -2);
    drain(60000, "rready drops");
    if (drops_at_beat[0] == 0 || drops_at_beat[1] == 0)
      fail($sformatf("rready: drops at beat 0 %0d, at beat 1 %0d", drops_at_beat[0], drops_at_beat[1]));

    // retry on read N with N+1 to N+4 already read ahead
    rready_policy = READY_RANDOM;
    retry_ready_policy = 1;
    for (int i = 0; i < 8; i++) begin
      plan_q.push_back(PLAN_CLEAN);
      plan_q.push_back(PLAN_CLEAN);
      plan_q.push_back(PLAN_MISMATCH);
      for (int j = 0; j < 5; j++)
        plan_q.push_back(PLAN_SINGLE_A);
    end
    traffic(plan_q.size(), PLAN_CLEAN);
    drain(40000, "rready retries behind read-ahead");
    check_counters("rready");
  endtask

  // Tag lifetime: freed only after release, retries accepted with no free tag, retries back to back
  task automatic test_tags();
    int start;
    latency[1] = 24;

    // every tag in use, head retried, RREADY low: the retry is still accepted
    rready_policy = READY_LOW;
    plan_q.push_back(PLAN_MISMATCH);
    traffic(tracked + 6, PLAN_CLEAN);
    start = phy_cycle;
    while (!(gen_remaining > 0 && sched_free_tags == 0 && retry_q.size() == 0 && retry_requests > 0 &&
             expect_q.size() > 0 && reads[slot(expect_q[0])].attempts > 1)) begin
      @(negedge clk_phy);
      if (phy_cycle - start > 8000) begin
        fail("tags: scoreboard never full with the head retried");
        break;
      end
    end
    wait_phy(600);
    if (outstanding > tracked + 1)
      fail($sformatf("tags: %0d reads accepted with %0d tags and RREADY low", outstanding, tracked));
    rready_policy = READY_ALWAYS;
    drain(20000, "tags full");

    // retries of reads that were read ahead, each behind an older retry
    rready_policy = READY_RANDOM;
    plan_q = '{PLAN_MISMATCH, PLAN_MISMATCH, PLAN_DOUBLE_BOTH, PLAN_SPLIT_ONCE, PLAN_MISMATCH, PLAN_CLEAN,
               PLAN_WRITE_BETWEEN, PLAN_MISMATCH};
    traffic(40, PLAN_CLEAN);
    drain(40000, "tags retry behind retry");

    // a long round trip with the scoreboard filling behind the retry
    retry_delay = 900;
    rready_policy = READY_ALWAYS;
    plan_q = '{PLAN_MISMATCH};
    traffic(tracked + 40, PLAN_CLEAN);
    drain(40000, "tags long retry");
    retry_delay = 40;
    check_counters("tags");
  endtask

  // rst_core_n with 40 reads outstanding, channel B 1 us behind, and a retry taken before it
  task automatic test_core_reset();
    int start;
    logic [31:0] value;
    latency[0] = 12;
    latency[1] = 12 + int'(1000.0 / period_ns);
    retry_delay = 3000;
    plan_q = '{PLAN_MISMATCH};
    traffic(40, PLAN_CLEAN);
    start = phy_cycle;
    while (retry_requests == 0) begin
      @(negedge clk_phy);
      if (phy_cycle - start > 4000) begin
        fail("core reset: no retry request for the first read");
        break;
      end
    end
    if (outstanding < 40)
      fail($sformatf("core reset: only %0d reads outstanding", outstanding));
    core_reset(1, 2048);
    wait_open(200, "after the core reset");
    if (sched_free_tags != 9'(tracked))
      fail($sformatf("%0d free tags after the core reset", sched_free_tags));
    read_register(REG_CNT_BURSTS, value);
    if (value != 0)
      fail($sformatf("CNT_BURSTS %0d after the core reset", value));
    released_count = 0;
    slverr_count = 0;
    retry_requests = 0;
    retry_delay = 40;
    traffic(300, -2);
    drain(60000, "after the core reset");
    check_counters("core reset");
  endtask

  // Loss of lockstep: a lost copy, a 3-cycle valid, both channels held, and a forced resync
  task automatic lockstep_case(string what, int log_kind, bit all_slverr);
    logic [31:0] value;
    wait_resync_end(30000, what);
    traffic(300, PLAN_CLEAN);
    drain(30000, what);
    read_register(REG_IRQ_STATUS, value);
    if (!value[0])
      fail($sformatf("%s: IRQ_STATUS.LOCKSTEP not set", what));
    read_register(REG_ERR_LOG, value);
    if (log_kind > 0 && (!value[31] || value[10:8] != 3'(log_kind)))
      fail($sformatf("%s: ERR_LOG %h, expected kind %0d", what, value, log_kind));
    write_register(REG_IRQ_STATUS, 32'hF);
    if (window_slverr_count > tracked + 4)
      fail($sformatf("%s: %0d reads ended SLVERR", what, window_slverr_count));
    if (all_slverr && (window_okay_count != 0 || window_slverr_count == 0))
      fail($sformatf("%s: %0d tracked reads left OKAY and %0d SLVERR, expected every one SLVERR", what,
                     window_okay_count, window_slverr_count));
    window_slverr_count = 0;
    window_okay_count = 0;
    window_zero_data = 0;
  endtask

  task automatic test_lockstep();
    int start;
    logic [31:0] value;
    latency[1] = 30;
    rready_policy = READY_ALWAYS;

    drop_serial[1] = next_serial + 40;
    resyncs_expected++;
    traffic(120, PLAN_CLEAN);
    while (next_serial <= drop_serial[1])
      @(negedge clk_phy);
    lockstep_case("lost copy on channel B", 0, 0);

    short_serial[0] = next_serial + 25;
    window_zero_data = 1;
    resyncs_expected++;
    traffic(100, PLAN_CLEAN);
    while (next_serial <= short_serial[0])
      @(negedge clk_phy);
    lockstep_case("3-cycle valid on channel A", LOG_FRAMING_A, 0);

    short_serial[1] = next_serial + 9;
    window_zero_data = 1;
    resyncs_expected++;
    traffic(40, PLAN_CLEAN);
    while (next_serial <= short_serial[1])
      @(negedge clk_phy);
    lockstep_case("3-cycle valid on channel B", LOG_FRAMING_B, 0);

    // both channels held past the deadline with every tag in use; the hold ends with the resync
    channel_hold[0] = 1;
    channel_hold[1] = 1;
    window_zero_data = 1;
    open_window();
    resyncs_expected++;
    traffic(tracked + 20, PLAN_CLEAN);
    lockstep_case("channels held past the deadline", LOG_DEADLINE, 1);

    // a retry taken before a forced resync returns later in the old epoch
    retry_delay = 2500;
    plan_q = '{PLAN_CLEAN, PLAN_MISMATCH};
    traffic(10, PLAN_CLEAN);
    start = phy_cycle;
    while (retry_requests == 0 || retry_q.size() == 0) begin
      @(negedge clk_phy);
      if (phy_cycle - start > 4000) begin
        fail("forced resync: no retry request");
        break;
      end
    end
    open_window();
    window_zero_data = 1;
    resyncs_expected++;
    write_register(REG_CTRL, 32'h3);
    retry_delay = 40;
    lockstep_case("forced resync", LOG_FORCED, 0);
    if (retry_q.size() != 0)
      fail("forced resync: the old-epoch retry was never sent");

    short_run_logs();
    read_register(REG_CNT_LOCKSTEP, value);
    if (value != 32'(resyncs_expected))
      fail($sformatf("CNT_LOCKSTEP %0d, expected %0d", value, resyncs_expected));
  endtask

  // Slice logs after a short valid run on the later channel
  // The READ issued on the short burst's half-0 beat may pass the slices before the resync flushes it. A
  // slice then decodes channel B's new beat k with the previous owner's beat-k+4 word and check bytes, so
  // each slice either logs nothing or exactly that READ: its decodes in SLICE_ECC, one RETRY in SLICE_VOTE,
  // and its tag and syndrome in SLICE_LAST. The previous owner is the read that held the tag one lap of
  // the tags earlier, a clean read outside any resync.
  task automatic short_run_logs();
    string       what;
    logic [31:0] ecc_before [4];
    logic [31:0] vote_before [4];
    logic [31:0] last_before [4];
    int          serial;
    int          previous;
    int          requests;
    int          logged;
    burst_t      copy_a;
    burst_t      copy_b;
    burst_t      short_b;
    what = "short valid run on channel B, slice logs";
    latency[0] = 12;
    latency[1] = 30;
    for (int k = 0; k < 4; k++) begin
      read_register(REG_SLICE_ECC + 8'(4 * k), ecc_before[k]);
      read_register(REG_SLICE_VOTE + 8'(4 * k), vote_before[k]);
      read_register(REG_SLICE_LAST + 8'(4 * k), last_before[k]);
    end
    requests = retry_requests;

    serial = next_serial + 9;
    previous = serial - tracked;
    short_serial[1] = serial;
    window_zero_data = 1;
    resyncs_expected++;
    traffic(20, PLAN_CLEAN);
    while (next_serial <= serial)
      @(negedge clk_phy);
    lockstep_case(what, LOG_FRAMING_B, 0);
    short_serial[1] = -1;
    if (retry_requests != requests)
      fail($sformatf("%s: %0d retry requests", what, retry_requests - requests));
    if (previous < 0 || reads[slot(previous)].tag != reads[slot(serial)].tag ||
        reads[slot(previous)].plan != PLAN_CLEAN || reads[slot(previous)].window) begin
      fail($sformatf("%s: read %0d is not a clean earlier owner of tag %0d", what, previous, reads[slot(serial)].tag));
      return;
    end

    // the copies as the slices read them
    copy_a = copy_for(serial, 0, 0);
    short_b = copy_for(serial, 1, 0);
    copy_b = copy_for(previous, 1, 0);
    for (int beat = 0; beat < 4; beat++)
      copy_b[beat][63:0] = short_b[beat][63:0];

    logged = 0;
    for (int k = 0; k < 4; k++) begin
      int          corrected;
      int          uncorrectable;
      int          retries;
      logic [31:0] ecc_read;
      logic [31:0] vote_read;
      logic [31:0] last_read;
      logic [31:0] ecc_logged;
      logic [31:0] vote_logged;
      logic [31:0] last_logged;
      corrected = 0;
      uncorrectable = 0;
      for (int half = 0; half < 2; half++) begin
        int classes [2];
        classes[0] = ecc_class(copy_a[k + 4 * half]);
        classes[1] = ecc_class(copy_b[k + 4 * half]);
        foreach (classes[channel]) begin
          corrected += (classes[channel] == CLASS_CORRECTED) ? 1 : 0;
          uncorrectable += (classes[channel] == CLASS_UNCORRECTABLE) ? 1 : 0;
        end
      end
      retries = (slice_read_verdict(copy_a, copy_b, k) == VERDICT_RETRY) ? 1 : 0;
      ecc_logged = {ecc_before[k][31:16] + 16'(uncorrectable), ecc_before[k][15:0] + 16'(corrected)};
      vote_logged = {vote_before[k][31:16], vote_before[k][15:0] + 16'(retries)};
      last_logged = {16'h0, short_run_last(copy_a, copy_b, k, last_before[k][15:0], reads[slot(serial)].tag)};

      read_register(REG_SLICE_ECC + 8'(4 * k), ecc_read);
      read_register(REG_SLICE_VOTE + 8'(4 * k), vote_read);
      read_register(REG_SLICE_LAST + 8'(4 * k), last_read);
      if (ecc_read === ecc_logged && vote_read === vote_logged && last_read === last_logged)
        logged++;
      else if (ecc_read !== ecc_before[k] || vote_read !== vote_before[k] || last_read !== last_before[k])
        fail($sformatf("%s: slice %0d reads SLICE_ECC %h SLICE_VOTE %h SLICE_LAST %h, expected %h %h %h unchanged or %h %h %h with the READ of read %0d (tag %0d)",
                       what, k, ecc_read, vote_read, last_read, ecc_before[k], vote_before[k], last_before[k],
                       ecc_logged, vote_logged, last_logged, serial, reads[slot(serial)].tag));
    end
    $display("BENCH NOTE %0t %s: the READ of read %0d (tag %0d) is logged in %0d of 4 slices", $time, what, serial,
             reads[slot(serial)].tag, logged);
  endtask

  // SLICE_LAST after one READ: its tag unless both words are clean, and the syndrome of its last word
  // with a copy that is not clean, channel A's if A is not clean
  function automatic logic [15:0] short_run_last(burst_t copy_a, burst_t copy_b, int slice, logic [15:0] earlier,
                                                  logic [7:0] tag);
    logic [15:0] last;
    last = earlier;
    if (slice_read_verdict(copy_a, copy_b, slice) != VERDICT_CLEAN)
      last[7:0] = tag;
    for (int half = 0; half < 2; half++) begin
      beat_t       copy;
      logic [63:0] data;
      int          class_code;
      logic [6:0]  syndrome;
      copy = (ecc_class(copy_a[slice + 4 * half]) != CLASS_CLEAN) ? copy_a[slice + 4 * half] : copy_b[slice + 4 * half];
      ecc_decode(copy, data, class_code, syndrome);
      if (class_code != CLASS_CLEAN)
        last[15:8] = {^copy, syndrome};
    end
    return last;
  endfunction

  // Each reset alone in traffic at every clk_phy phase of a clk_cfg period, then all together
  task automatic traffic_then(int count);
    int start;
    traffic(count, -1);
    start = phy_cycle;
    while (outstanding < 12 && phy_cycle - start < 400)
      @(negedge clk_phy);
  endtask

  task automatic first_cycle_access(string what);
    logic [31:0] value;
    logic [1:0]  response;
    cfg_write(REG_IRQ_ENABLE, 32'h5, response);
    if (response !== RESP_OKAY)
      fail($sformatf("%s: first write answered %0d", what, response));
    cfg_read(REG_IRQ_ENABLE, value, response);
    if (response !== RESP_OKAY || value != 32'h5)
      fail($sformatf("%s: IRQ_ENABLE reads %h (%0d)", what, value, response));
    expect_register(REG_DEADLINE, deadline_units, 32'hFFFF_FFFF);
    write_register(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_resets();
    for (int phase = 0; phase < 4; phase++) begin
      write_register(REG_DEADLINE, 32'd20);
      traffic_then(60);
      cfg_reset(phase, 4);
      first_cycle_access($sformatf("cfg reset at phase %0d", phase));
      if (deadline_units != 12)
        fail("cfg reset mirror");
      drain(20000, "cfg reset");
    end

    for (int phase = 0; phase < 4; phase++) begin
      traffic_then(60);
      core_reset(phase, 2048);
      gen_remaining = 0;
      first_cycle_access($sformatf("core reset at phase %0d", phase));
      released_count = 0;
      slverr_count = 0;
      retry_requests = 0;
      traffic(60, -1);
      drain(20000, "core reset");
      expect_register(REG_CNT_BURSTS, released_count, 32'hFFFF_FFFF);
    end

    // Minimum-length block resets at every phase, RREADY at random and AXI4-Lite reads in flight: twice
    // alone, then with the core and cfg pins falling in the same cycle, then 7 cycles later
    rready_policy = READY_RANDOM;
    for (int pulse = 0; pulse < 16; pulse++) begin
      int    phase;
      bit    together;
      int    others_after;
      string what;
      logic [31:0] status;
      phase = pulse % 4;
      together = pulse >= 8;
      others_after = (pulse >= 12) ? 7 : 0;
      if (together)
        what = $sformatf("block reset at phase %0d, core and cfg resets %0d cycles later", phase, others_after);
      else
        what = $sformatf("phy reset at phase %0d", phase);
      traffic_then(60);
      fork
        cfg_poll();
      join_none
      begin
        int start;
        start = phy_cycle;
        while (axi_rvalid !== 1'b1 && phy_cycle - start < 2000)
          @(negedge clk_phy);
        if (axi_rvalid !== 1'b1)
          fail("resets: no burst on the R channel before the block reset");
      end
      wait_phy(random_below(6));
      phy_reset(phase, 8, together, together, others_after);
      while (poll_busy)
        @(negedge clk_phy);
      first_cycle_access(what);

      // the block reset clears the epoch and the end of the core domain's reset counts it up once
      read_register(REG_STATUS, status);
      if (status[14:12] != 3'd1)
        fail($sformatf("%s: STATUS epoch %0d, expected 1", what, status[14:12]));

      released_count = 0;
      slverr_count = 0;
      retry_requests = 0;
      traffic(60, -1);
      drain(20000, what);
      check_counters(what);
      if (sched_free_tags != 9'(tracked) && outstanding == 0)
        fail($sformatf("%s: free tags not back to TRACKED_BURSTS", what));
    end
    rready_policy = READY_ALWAYS;

    for (int phase = 0; phase < 4; phase += 2) begin
      traffic_then(60);
      all_resets(phase);
      first_cycle_access($sformatf("all resets at phase %0d", phase));
      released_count = 0;
      slverr_count = 0;
      retry_requests = 0;
      traffic(60, -1);
      drain(20000, "all resets");
      check_counters("all resets");
    end
  endtask

  // Register map, then writes while reads flow
  task automatic test_registers();
    logic [31:0] value;
    logic [1:0]  response;
    logic [7:0]  holes [4] = '{8'h1C, 8'h60, 8'h80, 8'hFC};
    logic [7:0]  read_only [3] = '{REG_STATUS, REG_CNT_BURSTS, REG_SLICE_ECC};

    // reset values
    foreach (holes[i]) begin
      cfg_read(holes[i], value, response);
      if (response !== RESP_SLVERR || value !== 32'h0)
        fail($sformatf("read of hole %h gives %h with response %0d", holes[i], value, response));
      cfg_write(holes[i], 32'hFFFF_FFFF, response);
      if (response !== RESP_SLVERR)
        fail($sformatf("write of hole %h answered %0d", holes[i], response));
    end
    for (int offset = 0; offset < 8'h60; offset += 4) begin
      if (register_exists(8'(offset)) && offset != REG_STATUS)
        expect_register(8'(offset), register_reset(8'(offset)), 32'hFFFF_FFFF);
    end
    expect_register(REG_STATUS, 32'h0, 32'h7FF);
    cfg_read_pair(REG_RETRY_LIMIT, REG_DEADLINE, '{32'd3, 32'd12}, '{RESP_OKAY, RESP_OKAY});
    cfg_read_pair(8'h1C, REG_CTRL, '{32'd0, 32'd1}, '{RESP_SLVERR, RESP_OKAY});

    // stored values
    write_register(REG_RETRY_LIMIT, 32'd0);
    expect_register(REG_RETRY_LIMIT, 32'd2, 32'hFFFF_FFFF);
    write_register(REG_RETRY_LIMIT, 32'hFFFF_FFFD);
    expect_register(REG_RETRY_LIMIT, 32'd5, 32'hFFFF_FFFF);
    write_register(REG_DEADLINE, 32'd3);
    expect_register(REG_DEADLINE, 32'd8, 32'hFFFF_FFFF);
    write_register(REG_DEADLINE, 32'h2A);
    expect_register(REG_DEADLINE, 32'd10, 32'hFFFF_FFFF);
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF);
    write_register(REG_IRQ_ENABLE, 32'h0);
    foreach (read_only[i]) begin
      cfg_write(read_only[i], 32'hFFFF_FFFF, response);
      if (response !== RESP_OKAY)
        fail($sformatf("write of read-only %h answered %0d", read_only[i], response));
    end
    expect_register(REG_CNT_BURSTS, 32'h0, 32'hFFFF_FFFF);
    write_register(REG_RETRY_LIMIT, 32'd3);
    write_register(REG_DEADLINE, 32'd12);

    slice_last_checks();

    // writes while reads flow, with a retried read due while intake is closed
    latency[1] = 40;
    retry_delay = 300;
    rready_policy = READY_RANDOM;
    for (int i = 0; i < 40; i++) begin
      plan_q.push_back(PLAN_CLEAN);
      plan_q.push_back(PLAN_SINGLE_B);
      plan_q.push_back(PLAN_CLEAN);
      plan_q.push_back((i % 4 == 0) ? PLAN_MISMATCH : PLAN_DOUBLE_A);
    end
    traffic(plan_q.size(), PLAN_CLEAN);
    write_register(REG_IRQ_ENABLE, 32'h4);
    write_register(REG_DEADLINE, 32'd20);
    read_register(REG_STATUS, value);
    if (int'(value[10:2]) > tracked)
      fail($sformatf("STATUS gives %0d tags in use", value[10:2]));
    write_register(REG_DEADLINE, 32'd12);
    while (retry_requests == 0)
      @(negedge clk_phy);
    wait_phy(40);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with IRQ_STATUS.RETRY enabled");

    // INTAKE_EN clear closes intake to new reads only
    while (retry_q.size() == 0)
      @(negedge clk_phy);
    write_register(REG_CTRL, 32'h0);
    wait_phy(4);
    begin
      int accepted;
      int sent;
      int closed;
      accepted = next_serial;
      sent = retried_sent;
      closed = 0;
      while (closed < 200 || retry_q.size() > 0) begin
        @(negedge clk_phy);
        closed++;
        if (sched_desc_open !== 1'b1)
          fail("descriptor port closed by CTRL.INTAKE_EN");
        if (sched_free_tags !== 9'd0)
          fail($sformatf("sched_free_tags reads %0d with CTRL.INTAKE_EN clear", sched_free_tags));
        if (closed > 2000) begin
          fail("the retried read was not taken with CTRL.INTAKE_EN clear");
          break;
        end
      end
      if (next_serial != accepted)
        fail("new reads issued with CTRL.INTAKE_EN clear");
      if (retried_sent == sent)
        fail("no retried read sent with CTRL.INTAKE_EN clear");
    end
    write_register(REG_CTRL, 32'h1);
    retry_delay = 40;
    write_register(REG_IRQ_STATUS, 32'h4);
    wait_phy(16);
    read_register(REG_IRQ_STATUS, value);
    if (!value[2] && cfg_irq !== 1'b0)
      fail("cfg_irq high with its cause cleared");
    drain(30000, "registers");
    write_register(REG_IRQ_ENABLE, 32'h0);
    expect_register(REG_CTRL, 32'h1, 32'hFFFF_FFFF);
    check_counters("registers");

    // the core reset clears the counters and SLICE_LAST, not the cfg registers
    write_register(REG_RETRY_LIMIT, 32'd6);
    core_reset(2, 2048);
    wait_open(200, "registers: after the core reset");
    for (int offset = 8'h20; offset < 8'h60; offset += 4)
      expect_register(8'(offset), 32'h0, 32'hFFFF_FFFF);
    expect_register(REG_RETRY_LIMIT, 32'd6, 32'hFFFF_FFFF);
    write_register(REG_RETRY_LIMIT, 32'd3);
  endtask

  // SLICE_LAST after errors placed in known slices and tags, one read at a time
  function automatic logic [15:0] slice_last_of(int serial);
    burst_t      copy_a;
    burst_t      copy_b;
    beat_t       word;
    logic [63:0] data;
    int          class_code;
    logic [6:0]  syndrome;
    int          beat;
    beat   = reads[slot(serial)].beat;
    copy_a = copy_for(serial, 0, 0);
    copy_b = copy_for(serial, 1, 0);
    word   = copy_a[beat];
    ecc_decode(word, data, class_code, syndrome);
    if (class_code == CLASS_CLEAN) begin
      word = copy_b[beat];
      ecc_decode(word, data, class_code, syndrome);
    end
    return {^word, syndrome, reads[slot(serial)].tag};
  endfunction

  task automatic place(int plan, int beat, int bit_index, int bit_other);
    placement_t placement;
    placement.plan      = plan;
    placement.beat      = beat;
    placement.bit_index = bit_index;
    placement.bit_other = bit_other;
    placement_q.push_back(placement);
  endtask

  task automatic expect_slice_last(const ref logic [15:0] expected [4], input string what);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      read_register(REG_SLICE_LAST + 8'(4 * k), value);
      if (value !== {16'h0, expected[k]})
        fail($sformatf("%s: SLICE_LAST[%0d] reads %h, expected %h", what, k, value, expected[k]));
    end
  endtask

  task automatic slice_last_checks();
    logic [15:0] expected [4];
    logic [31:0] value;
    logic [1:0]  response;
    int          head;
    latency[0] = 12;
    latency[1] = 16;
    expected = '{16'h0, 16'h0, 16'h0, 16'h0};

    // one read at a time: clean ones, then single and double errors on chosen bits
    place(PLAN_CLEAN, 0, 0, 1);
    place(PLAN_CLEAN, 0, 0, 1);
    place(PLAN_SINGLE_A, 1, 5, 1);
    place(PLAN_SINGLE_B, 6, 66, 1);
    place(PLAN_DOUBLE_A, 3, 0, 1);
    place(PLAN_CLEAN, 0, 0, 1);
    place(PLAN_SINGLE_B, 4, 71, 1);
    place(PLAN_SINGLE_A, 5, 64, 1);

    // then an uncorrectable word in each slice, word and channel
    for (int word = 0; word < 8; word++)
      for (int channel = 0; channel < 2; channel++)
        place(channel == 0 ? PLAN_DOUBLE_A : PLAN_DOUBLE_B, word, random_below(72), 1 + random_below(70));

    // Uncorrectable words on channel B whose syndrome could be mistaken for a position: two errors that
    // name data bit 0 (c0, c1) and data bit 2 (data bits 0, 1), and three errors that name 72, 80 and 127
    // with odd parity.
    place(PLAN_DOUBLE_B, 0, 47, 1);
    place(PLAN_DOUBLE_B, 4, 55, 1);
    place(PLAN_TRIPLE_B, 0, data_index(65), data_index(9));
    place(PLAN_TRIPLE_B, 4, data_index(65), data_index(17));
    place(PLAN_TRIPLE_B, 2, data_index(71), data_index(56));

    while (placement_q.size() > 0) begin
      int serial;
      int plan;
      int beat;
      serial = next_serial;
      plan = placement_q[0].plan;
      beat = placement_q[0].beat;
      write_register(REG_IRQ_STATUS, 32'hF);
      traffic(1, PLAN_CLEAN);
      drain(2000, "SLICE_LAST");
      if (plan != PLAN_CLEAN)
        expected[beat % 4] = slice_last_of(serial);
      expect_slice_last(expected, $sformatf("read %0d (plan %0d, beat %0d)", serial, plan, beat));
      read_register(REG_IRQ_STATUS, value);
      if (value[3] !== (plan == PLAN_DOUBLE_A || plan == PLAN_DOUBLE_B || plan == PLAN_TRIPLE_B))
        fail($sformatf("read %0d (plan %0d, beat %0d): IRQ_STATUS %h", serial, plan, beat, value));
      count_logs(serial);
      check_slice_logs($sformatf("read %0d (plan %0d, beat %0d)", serial, plan, beat));
    end

    // read-only: a write is answered OKAY and changes nothing
    for (int k = 0; k < 4; k++) begin
      cfg_write(REG_SLICE_LAST + 8'(4 * k), 32'h0000_5A5A, response);
      if (response !== RESP_OKAY)
        fail($sformatf("write of SLICE_LAST[%0d] answered %0d", k, response));
    end
    expect_slice_last(expected, "after writes");

    // A read-ahead burst with an error in slice 2 stays the last one there while the head, which
    // differs in slice 0, waits for its retried read (a LOAD makes no entry).
    retry_delay = 300;
    head = next_serial;
    place(PLAN_MISMATCH, 0, 7, 1);
    place(PLAN_SINGLE_A, 2, 9, 1);
    traffic(5, PLAN_CLEAN);
    while (retry_q.size() == 0)
      @(negedge clk_phy);
    expected[0][7:0] = reads[slot(head)].tag;
    expected[2] = slice_last_of(head + 1);
    expect_slice_last(expected, "during a retry");
    drain(4000, "SLICE_LAST with a retry");
    // the VOTE entries are VOTED, so not CLEAN, in every slice, and slice 2 reads its burst again after them
    for (int k = 0; k < 4; k++)
      expected[k][7:0] = reads[slot(head)].tag;
    expected[2] = slice_last_of(head + 1);
    expect_slice_last(expected, "after a retry");
    retry_delay = 40;
  endtask

  // Skew plus retry round trip near the full-rate window
  task automatic window_case(real total_ns);
    int skew;
    int start_cycle;
    int start_reads;
    int accepted;
    skew = int'(1000.0 / period_ns);
    latency[0] = 12;
    latency[1] = 12 + skew;
    retry_delay = int'(total_ns / period_ns) - skew - latency[1] - 4;
    rready_policy = READY_ALWAYS;
    for (int i = 0; i < 200; i++)
      plan_q.push_back(PLAN_CLEAN);
    plan_q.push_back(PLAN_MISMATCH);
    traffic(1400, PLAN_CLEAN);
    while (retry_requests == 0)
      @(negedge clk_phy);
    start_cycle = core_cycle;
    start_reads = next_serial;
    while (core_cycle - start_cycle < 2000)
      @(negedge clk_phy);
    accepted = next_serial - start_reads;
    $display("FIGURE window_%0dns_beats_per_kcycle %0d", int'(total_ns), accepted * 2 * 1000 / (core_cycle - start_cycle));
    drain(40000, "window");
    retry_requests = 0;
  endtask

  task automatic test_window();
    window_case(4600.0);
    window_case(4690.0);
  endtask

  // Cases found by the protocol models
  task automatic case_retry_read_ahead();
    latency[0] = 12;
    latency[1] = 12;
    for (int ahead = 2; ahead <= 4; ahead += 2) begin
      next_id = 8'h10;
      plan_q.push_back(PLAN_MISMATCH);
      traffic(1 + ahead, PLAN_CLEAN);
      drain(8000, $sformatf("retry with %0d reads ahead", ahead));
    end
  endtask

  task automatic case_reused_tag();
    latency[0] = 14;
    latency[1] = 14;
    traffic(tracked + 8, -1);
    drain(20000, "reused tag: cycling the tags");
    max_latency = 0;
    for (int round = 0; round < 4; round++) begin
      traffic(1, PLAN_CLEAN);
      drain(2000, "reused tag alone");
      wait_phy(10);
    end
    if (max_latency > 14 || max_latency == 0)
      fail($sformatf("reused tag: release latency %0d", max_latency));
    for (int gap = 4; gap <= 7; gap++) begin
      gen_gap = gap;
      traffic(2, PLAN_CLEAN);
      drain(2000, "reused tag behind a read");
      wait_phy(10);
    end
    gen_gap = 4;
  endtask

  task automatic case_every_tag_in_use();
    int start;
    int requests;
    bit seen_full;
    latency[0] = 12;
    latency[1] = 20;
    retry_delay = 1100;
    plan_q.push_back(PLAN_MISMATCH);
    traffic(tracked + 20, PLAN_CLEAN);
    start = phy_cycle;
    seen_full = 0;
    requests = retry_requests;
    while (retry_q.size() > 0 || retry_requests == requests) begin
      @(negedge clk_phy);
      if (retry_q.size() > 0 && retry_q[0].due <= phy_cycle + 1 && sched_free_tags == 0 && gen_remaining > 0)
        seen_full = 1;
      if (phy_cycle - start > 10000)
        break;
    end
    if (!seen_full)
      fail("every tag in use: the retried read was not sent with the tags all in use and a new read waiting");
    retry_delay = 40;
    drain(20000, "every tag in use");
  endtask

  task automatic case_credit_read_ahead();
    latency[0] = 12;
    latency[1] = 16;
    traffic(500, -1);
    for (int round = 0; round < 4; round++) begin
      wait_phy(300 + 37 * round);
      rready_policy = READY_LOW;
      repeat (50) @(posedge clk_core_out);
      rready_policy = READY_ALWAYS;
    end
    drain(20000, "credit at read-ahead");
  endtask

  task automatic case_old_epoch_after_core_reset();
    int start;
    latency[0] = 12;
    latency[1] = 20;
    retry_delay = 1000000;
    plan_q.push_back(PLAN_MISMATCH);
    traffic(1, PLAN_CLEAN);
    start = phy_cycle;
    while (retry_q.size() == 0 && phy_cycle - start < 2000)
      @(negedge clk_phy);
    if (retry_q.size() == 0)
      fail("old epoch: no retry request before the core reset");
    core_reset(0, 2048);
    wait_open(200, "old epoch: after the core reset");
    retry_delay = 40;
    plan_q.push_back(PLAN_MISMATCH);
    traffic(1, PLAN_CLEAN);
    while (gen_remaining > 0)
      @(negedge clk_phy);
    if (reads[slot(next_serial - 1)].tag != 0)
      fail("old epoch: the first read after the core reset did not get tag 0");
    if (retry_q.size() > 0)
      retry_q[0].due = phy_cycle;
    released_count = 0;
    drain(8000, "old epoch after a core reset");
    if (released_count != 1)
      fail($sformatf("old epoch: %0d bursts released, expected 1", released_count));
    traffic(40, -1);
    drain(8000, "old epoch: traffic after");
  endtask

  task automatic test_cases();
    logic [31:0] value;
    rready_policy = READY_ALWAYS;
    case_retry_read_ahead();
    case_reused_tag();
    case_every_tag_in_use();
    case_credit_read_ahead();
    case_old_epoch_after_core_reset();
    test_intake_retry();
    read_register(REG_CNT_LOCKSTEP, value);
    if (value != 0)
      fail($sformatf("cases: %0d losses of lockstep", value));
  endtask

  // Intake closed by software while a retry is outstanding
  task automatic test_intake_retry();
    logic [31:0] value;
    int start;
    rready_policy = READY_ALWAYS;
    latency[1] = 20;
    traffic(20, PLAN_CLEAN);
    drain(4000, "intake retry: warm-up");
    retry_delay = 300;
    plan_q.push_back(PLAN_MISMATCH);
    traffic(8, PLAN_CLEAN);
    start = phy_cycle;
    while (retry_q.size() == 0 && phy_cycle - start < 2000)
      @(negedge clk_phy);
    if (retry_q.size() == 0)
      fail("intake retry: no retry request");
    write_register(REG_CTRL, 32'h0);
    wait_phy(4);
    repeat (2 * 64 * deadline_units + 400) begin
      @(negedge clk_phy);
      if (sched_desc_open !== 1'b1 || sched_free_tags !== 9'd0) begin
        fail($sformatf("intake retry: open %b and %0d free tags with INTAKE_EN clear", sched_desc_open,
                       sched_free_tags));
        break;
      end
    end
    if (retry_q.size() != 0)
      fail("intake retry: the retried read could not be sent with INTAKE_EN clear");
    write_register(REG_CTRL, 32'h1);
    drain(8000, "intake retry");
    read_register(REG_CNT_LOCKSTEP, value);
    if (value != 0)
      fail($sformatf("intake retry: %0d losses of lockstep", value));
  endtask

  // Lost burst on one channel and an uncorrectable word on the other
  // The reads run through the zeroed lines of a sparse page up to its data line, one every 32 clk_core
  // cycles, so a shifted channel's copies agree with their own reads' until that line, and no stamp waits
  // long enough for its deadline. Read 4 of the run can lose its copy on one channel, and read 4 + span, the
  // last zeroed line, can carry an uncorrectable word on the other, in the word that the data line holds.
  int lockstep_ecc_pages;

  task automatic lockstep_ecc_case(string what, int lost_channel, bit lose, bit corrupt, int span);
    int          first;
    int          beat;
    int          count;
    int          corrupt_read;
    int          lost_cycle;
    int          other;
    logic [31:0] value;
    logic [31:0] resume_address;
    other = 1 - lost_channel;
    beat = random_below(8);
    first = next_serial;
    corrupt_read = first + 4 + span;
    count = 4 + span + 5;
    resume_address = next_address;
    next_address = SPARSE_BASE + 32'h1000 * 32'(8 * lockstep_ecc_pages + beat) + 32'h40 * 32'(63 - (5 + span));
    lockstep_ecc_pages++;
    for (int i = 0; i < count; i++) begin
      if (i == 4 + span && corrupt)
        place(other == 0 ? PLAN_DOUBLE_A : PLAN_DOUBLE_B, beat, random_below(72), 1 + random_below(70));
      else
        place(PLAN_CLEAN, 0, 0, 1);
    end
    if (lose) begin
      drop_serial[lost_channel] = first + 4;
      window_zero_data = 1;
      resyncs_expected++;
    end

    gen_gap = 64;
    traffic(count, PLAN_CLEAN);
    while (gen_remaining > 0)
      @(negedge clk_phy);
    gen_gap = 4;
    next_address = resume_address;
    lost_cycle = phy_cycle;
    if (lose)
      lost_cycle = reads[slot(first + 4)].arrival[other];
    while (reads[slot(corrupt_read)].arrival[other] < 0 && phy_cycle - lost_cycle < 8000)
      @(negedge clk_phy);
    if (lose && corrupt)
      $display("BENCH NOTE %s: reads %0d and %0d arrived %0d clk_core cycles apart, deadline %0d units of 64 cycles",
               what, first + 4, corrupt_read, (reads[slot(corrupt_read)].arrival[other] - lost_cycle) / 2,
               deadline_units);

    if (lose) begin
      lockstep_case(what, 0, 0);
      drop_serial[lost_channel] = -1;
    end else begin
      drain(20000, what);
      read_register(REG_CNT_LOCKSTEP, value);
      if (value != 32'(resyncs_seen))
        fail($sformatf("%s: CNT_LOCKSTEP %0d, expected %0d", what, value, resyncs_seen));
    end
  endtask

  // Settle wait on an old-epoch retried read
  // A retry request taken before a forced resync gives a retried read of the old epoch, which both channels
  // still frame. Its read is the data line of a page, which differs from the page's zeroed lines in word w
  // alone. Eight reads run through zeroed lines, and the last one has an uncorrectable word w on channel B.
  // The retried read follows them, so once that read is at the head, channel A has framed every new read and
  // owes only the retried read's burst. Without a loss, A's burst comes late and the head waits for it and
  // then leaves with OKAY. After a loss of read 4 on A, the retried read's burst is framed as the last new
  // read, whose word w would leave with the data line's word. A then never owes a new read, so only the wait's
  // own deadline can end it.
  task automatic old_epoch_retry(int page, string what);
    int start;
    retry_delay = 1000000;
    next_address = SPARSE_BASE + 32'h1000 * 32'(page) + 32'h40 * 32'd63;
    place(PLAN_MISMATCH, random_below(8), random_below(64), 1);
    traffic(1, PLAN_CLEAN);
    start = phy_cycle;
    while (retry_q.size() == 0 && phy_cycle - start < 4000)
      @(negedge clk_phy);
    if (retry_q.size() == 0) begin
      fail($sformatf("%s: no retry request before the forced resync", what));
      return;
    end
    open_window();
    window_zero_data = 1;
    resyncs_expected++;
    write_register(REG_CTRL, 32'h3);
    wait_resync_end(30000, what);
    window_slverr_count = 0;
    window_okay_count = 0;
    window_zero_data = 0;
    write_register(REG_IRQ_STATUS, 32'hF);
    retry_delay = 40;
  endtask

  task automatic settle_case(string what, bit lose);
    int          word;
    int          page;
    int          head;
    int          requests;
    int          slverr_before;
    int          burst_start;
    int          waited;
    int          limit;
    logic [31:0] value;
    logic [31:0] resume_address;
    word = random_below(8);
    page = 8 * lockstep_ecc_pages + word;
    lockstep_ecc_pages++;
    resume_address = next_address;
    old_epoch_retry(page, what);
    if (retry_q.size() == 0)
      return;

    // eight reads through zeroed lines, the last with channel B uncorrectable in word w
    next_address = SPARSE_BASE + 32'h1000 * 32'(page);
    for (int i = 0; i < 7; i++)
      place(PLAN_CLEAN, 0, 0, 1);
    place(PLAN_DOUBLE_B, word, random_below(72), 1 + random_below(70));
    head = next_serial + 7;
    if (lose) begin
      drop_serial[0] = next_serial + 4;
      window_zero_data = 1;
      resyncs_expected++;
    end
    requests = retry_requests;
    traffic(8, PLAN_CLEAN);
    while (gen_remaining > 0)
      @(negedge clk_phy);
    next_address = resume_address;

    // The retried read goes 400 cycles behind after a loss, so that the wait starts well after the head's
    // stamp. Without one, A returns its burst 600 cycles late, inside the deadline.
    if (lose)
      wait_phy(400);
    else
      latency[0] = 12 + 600;
    retry_q[0].due = phy_cycle;
    while (retry_q.size() > 0)
      @(negedge clk_phy);
    burst_start = retried_cycle + latency[0];
    latency[0] = 12;

    // STATUS in the wait shows neither a retry nor a resync
    wait_phy(lose ? 300 : 200);
    read_register(REG_STATUS, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("%s: STATUS %h during the settle wait, expected no retry and no resync", what, value));
    if (!reads[slot(head)].live)
      fail($sformatf("%s: read %0d left before channel A's retried burst", what, head));

    if (!lose) begin
      while (reads[slot(head)].live && phy_cycle < burst_start + 400)
        @(negedge clk_phy);
      if (reads[slot(head)].live)
        fail($sformatf("%s: read %0d still waits %0d cycles after channel A's retried burst", what, head,
                       phy_cycle - burst_start));
      $display("BENCH NOTE %0t %s: read %0d (tag %0d) waited for channel A's retried burst and left %0d clk_core cycles after it",
               $time, what, head, reads[slot(head)].tag, (phy_cycle - burst_start) / 2);
      drain(4000, what);
      if (retry_requests != requests)
        fail($sformatf("%s: %0d retry requests for an ECC-settled read", what, retry_requests - requests));
      read_register(REG_ERR_LOG, value);
      if (value[10:8] != 3'(LOG_FORCED))
        fail($sformatf("%s: ERR_LOG %h, expected the forced resync as the last event", what, value));
      read_register(REG_CNT_LOCKSTEP, value);
      if (value != 32'(resyncs_seen))
        fail($sformatf("%s: CNT_LOCKSTEP %0d, expected %0d", what, value, resyncs_seen));
      return;
    end

    // The wait's deadline fires (DEADLINE-1) x 64 + 1 to DEADLINE x 64 cycles after the wait starts, which is
    // a few cycles after the burst, and intake closes a few cycles later.
    slverr_before = slverr_count;
    limit = 2 * (64 * deadline_units + 200);
    while (sched_desc_open === 1'b1 && phy_cycle - burst_start < limit)
      @(negedge clk_phy);
    waited = (phy_cycle - burst_start) / 2;
    if (sched_desc_open === 1'b1)
      fail($sformatf("%s: no resync %0d clk_core cycles after channel A's last burst", what, waited));
    else if (waited <= 64 * (deadline_units - 1) || waited > 64 * deadline_units + 48)
      fail($sformatf("%s: intake closed %0d clk_core cycles after channel A's last burst, expected %0d to %0d", what,
                     waited, 64 * (deadline_units - 1) + 1, 64 * deadline_units + 48));
    else
      $display("BENCH NOTE %0t %s: read %0d (tag %0d) in a settle wait on a retried read's burst, intake closed %0d clk_core cycles after channel A's last burst, deadline %0d units of 64 cycles",
               $time, what, head, reads[slot(head)].tag, waited, deadline_units);
    while (reads[slot(head)].live && phy_cycle - burst_start < limit + 4000)
      @(negedge clk_phy);
    if (slverr_count != slverr_before + 1)
      fail($sformatf("%s: %0d reads ended SLVERR in the resync, expected the waiting read alone", what,
                     slverr_count - slverr_before));
    lockstep_case(what, LOG_DEADLINE, 0);
    drop_serial[0] = -1;
    if (retry_requests != requests)
      fail($sformatf("%s: %0d retry requests for an ECC-settled read", what, retry_requests - requests));
  endtask

  // Settle wait under traffic
  // Channel A runs behind B and the first read is uncorrectable on B, so it waits while A owes the reads
  // behind it. Reads come slowly enough that the tags run out only after DEADLINE units. Each of A's copies is
  // in time, so the wait outlasts DEADLINE units with no resync and ends when the scheduler stops.
  task automatic settle_traffic_case(string what);
    int head;
    int copies_in;
    int waited;
    int requests;
    latency[0] = 40;
    latency[1] = 12;
    gen_gap = (2 * (64 * deadline_units + 200) + tracked - 1) / tracked;
    if (gen_gap < 4)
      gen_gap = 4;
    head = next_serial;
    requests = retry_requests;
    place(PLAN_DOUBLE_B, random_below(8), random_below(72), 1 + random_below(70));
    traffic(tracked + 40, PLAN_CLEAN);
    while (next_serial <= head || reads[slot(head)].live)
      @(negedge clk_phy);
    copies_in = reads[slot(head)].arrival[0];
    if (reads[slot(head)].arrival[1] > copies_in)
      copies_in = reads[slot(head)].arrival[1];
    waited = (phy_cycle - copies_in) / 2;
    $display("BENCH NOTE %0t %s: read %0d (tag %0d) left %0d clk_core cycles after its copies, %0d reads behind it, deadline %0d units of 64 cycles",
             $time, what, head, reads[slot(head)].tag, waited, next_serial - head - 1, deadline_units);
    if (waited <= 64 * deadline_units)
      fail($sformatf("%s: read %0d left %0d clk_core cycles after its copies, expected a wait past the deadline",
                     what, head, waited));
    drain(20000, what);
    gen_gap = 4;
    latency[0] = 12;
    latency[1] = 30;
    if (retry_requests != requests)
      fail($sformatf("%s: %0d retry requests for an ECC-settled read", what, retry_requests - requests));
  endtask

  // Seven reads apart the two faults come 224 clk_core cycles apart, inside one deadline. At 31 reads they
  // come 992 cycles apart, past the largest deadline at the reset value (768), since traffic that keeps
  // every stamp's copies in time keeps the shift going.
  task automatic test_lockstep_ecc();
    string faults;
    logic [31:0] value;
    latency[0] = 12;
    latency[1] = 30;
    rready_policy = READY_ALWAYS;
    lockstep_ecc_pages = 0;
    faults = "all";
    void'($value$plusargs("faults=%s", faults));
    if (faults != "all" && faults != "lost" && faults != "uncorrectable" && faults != "both" && faults != "late" &&
        faults != "settle")
      fail($sformatf("unknown fault set %s", faults));
    if (faults == "all" || faults == "uncorrectable")
      lockstep_ecc_case("uncorrectable word on channel A alone", 1, 0, 1, 7);
    if (faults == "all" || faults == "lost")
      lockstep_ecc_case("lost burst on channel B alone", 1, 1, 0, 7);
    if (faults == "all" || faults == "both") begin
      lockstep_ecc_case("lost burst on channel B, uncorrectable word on channel A", 1, 1, 1, 7);
      lockstep_ecc_case("lost burst on channel A, uncorrectable word on channel B", 0, 1, 1, 7);
    end
    if (faults == "all" || faults == "late")
      lockstep_ecc_case("lost burst on channel B, uncorrectable word on channel A past the deadline", 1, 1, 1, 31);
    if (faults == "all" || faults == "settle") begin
      settle_traffic_case("uncorrectable word on channel B, channel A behind under traffic");
      settle_case("old-epoch retried read late on channel A", 0);
      settle_case("lost burst on channel A ahead of an old-epoch retried read, uncorrectable word on channel B", 1);
    end
    read_register(REG_CNT_LOCKSTEP, value);
    if (value != 32'(resyncs_expected))
      fail($sformatf("CNT_LOCKSTEP %0d, expected %0d", value, resyncs_expected));
  endtask

  // SPLIT verdicts in every slice past the saturation of SLICE_VOTE
  // At RETRY_LIMIT 7 each read gives seven SPLITs in every slice before it ends SLVERR. The split counts
  // are checked at 65,534, just below the largest count, and then past 65,536, where they must hold at
  // 0xFFFF rather than wrap. The RETRY counts also take the read-ahead bursts that each retry flushes, so
  // they are not checked.
  task automatic check_split_counts(string what);
    logic [31:0] value;
    logic [31:0] values [4];
    for (int k = 0; k < 4; k++) begin
      int expected;
      expected = (splits_expected[k] > 16'hFFFF) ? 16'hFFFF : splits_expected[k];
      read_register(REG_SLICE_VOTE + 8'(4 * k), value);
      if (value[31:16] !== 16'(expected))
        fail($sformatf("%s: SLICE_VOTE[%0d] reads %h, expected %0d splits (%0d verdicts)", what, k, value,
                       expected, splits_expected[k]));
      values[k] = value;
    end
    $display("BENCH NOTE %0t %s: %0d SPLIT verdicts a slice, SLICE_VOTE %h %h %h %h", $time, what,
             splits_expected[0], values[0], values[1], values[2], values[3]);
  endtask

  task automatic test_split_saturation();
    int reads_short;
    latency[0] = 8;
    latency[1] = 8;
    retry_delay = 0;
    rready_policy = READY_ALWAYS;
    write_register(REG_RETRY_LIMIT, 32'd7);
    reads_short = (65535 - 1) / 7;
    traffic(reads_short, PLAN_SPLIT_SLICES);
    drain(600 * reads_short, "split saturation");
    check_split_counts("below saturation");
    traffic(3, PLAN_SPLIT_SLICES);
    drain(2000, "split saturation");
    if (splits_expected[0] <= 65536)
      fail($sformatf("split saturation: only %0d SPLIT verdicts", splits_expected[0]));
    check_split_counts("past saturation");
    check_counters("split saturation");
  endtask

  // RETRY_LIMIT raised while an SLVERR burst is half released
  // A clean read fills the skid buffer with RREADY low, and the read behind it splits on every vote and ends
  // SLVERR at a limit of 2. One RREADY cycle makes room for its first beat, so its second word waits at the
  // FIFO head when the limit goes to 7. The new limit goes to the register at once and to the model only
  // after that read has left, because its last SPLIT was decided at 2.
  task automatic test_retry_limit();
    int          clean;
    int          split;
    int          later;
    int          start;
    int          attempts;
    int          requests;
    int          beats;
    logic [1:0]  response;
    latency[0] = 12;
    latency[1] = 20;
    rready_policy = READY_LOW;
    write_register(REG_RETRY_LIMIT, 32'd2);

    // both reads in, the split one past its second retried read and its last vote
    beats = beats_total;
    clean = next_serial;
    split = next_serial + 1;
    plan_q = '{PLAN_CLEAN, PLAN_SPLIT_ALWAYS};
    traffic(2, PLAN_CLEAN);
    start = phy_cycle;
    while (!(next_serial > split && reads[slot(split)].attempts == 3 && retry_q.size() == 0)) begin
      @(negedge clk_phy);
      if (phy_cycle - start > 4000) begin
        fail($sformatf("retry limit: read %0d has %0d reads after 4000 cycles, expected 3", split,
                       reads[slot(split)].attempts));
        return;
      end
    end
    wait_phy(200);
    if (beats_total != beats || axi_rvalid !== 1'b1 || axi_rid !== reads[slot(clean)].id || axi_rlast !== 1'b0)
      fail($sformatf("retry limit: the clean read's first beat is not waiting on the port (%0d beats taken)",
                     beats_total - beats));

    // one RREADY cycle
    @(posedge clk_core_out);
    rready_policy = READY_ALWAYS;
    @(posedge clk_core_out);
    rready_policy = READY_LOW;
    wait_phy(16);
    if (beats_total != beats + 1 || axi_rvalid !== 1'b1 || axi_rid !== reads[slot(clean)].id || axi_rlast !== 1'b1)
      fail($sformatf("retry limit: %0d beats taken, expected the clean read's first beat alone",
                     beats_total - beats));

    attempts = reads[slot(split)].attempts;
    cfg_write(REG_RETRY_LIMIT, 32'd7, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of register %h answered %0d", REG_RETRY_LIMIT, response));
    wait_phy(1500);
    if (reads[slot(split)].attempts != attempts)
      fail($sformatf("retry limit: read %0d (tag %0d) got %0d retry requests after RETRY_LIMIT went from 2 to 7 with its first beat sent",
                     split, reads[slot(split)].tag, reads[slot(split)].attempts - attempts));

    rready_policy = READY_ALWAYS;
    start = phy_cycle;
    while (reads[slot(split)].live && phy_cycle - start < 4000)
      @(negedge clk_phy);
    if (reads[slot(split)].live)
      fail($sformatf("retry limit: read %0d not released", split));
    retry_limit = 7;

    // A stray beat of the split read then shows as a beat with no read outstanding, not as the next read's.
    wait_phy(40);

    // the next split read uses the new limit
    later = next_serial;
    requests = retry_requests;
    plan_q = '{PLAN_SPLIT_ALWAYS};
    traffic(1, PLAN_CLEAN);
    drain(20000, "retry limit: split read at the new limit");
    if (retry_requests - requests != 7)
      fail($sformatf("retry limit: read %0d got %0d retry requests at RETRY_LIMIT 7", later,
                     retry_requests - requests));
    write_register(REG_RETRY_LIMIT, 32'd3);
    check_counters("retry limit");
  endtask

  // START
  initial begin
    int seed;
    int watchdog_us;
    failures = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    rst_phy_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    phy_a_valid = 1'b0;
    phy_b_valid = 1'b0;
    phy_a_data = '0;
    phy_b_data = '0;
    sched_desc_valid = 1'b0;
    sched_desc_retry = 1'b0;
    sched_desc_id = '0;
    sched_desc_addr = '0;
    sched_desc_tag = '0;
    sched_desc_epoch = '0;
    sched_retry_ready = 1'b0;
    axi_rready = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;

    next_serial = 0;
    for (int tag = 0; tag < 256; tag++)
      tag_owner[tag] = -1;
    tracked = 0;
    alloc_pointer = 0;
    latency[0] = 12;
    latency[1] = 20;
    retry_delay = 40;
    gen_remaining = 0;
    gen_gap = 4;
    gen_plan = PLAN_CLEAN;
    retry_ready_policy = 0;
    rready_policy = READY_ALWAYS;
    for (int channel = 0; channel < 2; channel++) begin
      channel_hold[channel] = 0;
      drop_serial[channel] = -1;
      short_serial[channel] = -1;
      emitting[channel] = 0;
      channel_gap[channel] = 0;
      drops_at_beat[channel] = 0;
    end
    last_desc_cycle = -100;
    last_new_cycle = -100;
    outstanding = 0;
    next_id = 8'h10;
    next_address = 32'h0010_0000 + 32'(seed) * 32'h1_0000;
    released_count = 0;
    slverr_count = 0;
    window_slverr_count = 0;
    retry_requests = 0;
    retried_sent = 0;
    retried_cycle = -1;
    dropped_descriptors = 0;
    resyncs_seen = 0;
    resyncs_expected = 0;
    max_latency = 0;
    beats_total = 0;
    credit_excess = 0;
    splits_expected = '{0, 0, 0, 0};
    retries_expected = '{0, 0, 0, 0};
    corrected_expected = '{0, 0, 0, 0};
    uncorrectable_expected = '{0, 0, 0, 0};
    window_okay_count = 0;
    window_zero_data = 0;
    phy_reset_active = 1;
    core_reset_active = 1;
    cfg_reset_active = 1;
    phy_reset_age = 0;
    core_reset_age = 0;
    cfg_reset_age = 0;
    window_open = 0;
    open_seen = 0;
    judging = 0;
    closed_cycle = -1;
    closed_run = 0;
    grace_until = 0;
    withdraw_cycle = -1;
    retry_valid_before = 0;
    retry_taken_before = 0;
    beat_index = 0;
    first_beat_seen = 0;
    port_beats = 0;
    poll_busy = 0;
    mirror_cfg_reset();

    watchdog_us = (test_name == "split_saturation") ? 200000 : 1000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    start_up();
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "ecc":        test_ecc();
      "rready":     test_rready();
      "tags":       test_tags();
      "core_reset": test_core_reset();
      "lockstep":   test_lockstep();
      "resets":     test_resets();
      "registers":  test_registers();
      "window":     test_window();
      "cases":      test_cases();
      "intake_retry": test_intake_retry();
      "lockstep_ecc": test_lockstep_ecc();
      "split_saturation": test_split_saturation();
      "retry_limit": test_retry_limit();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (resyncs_seen != resyncs_expected)
      fail($sformatf("%0d losses of lockstep seen, %0d expected", resyncs_seen, resyncs_expected));
    finish_bench();
  end

endmodule
