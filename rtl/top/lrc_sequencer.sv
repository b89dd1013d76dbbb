// In-order release sequencer: read-ahead, release and free, head retry and settle wait, deadline and resync.
module lrc_sequencer
  import lrc_pkg::*;
#(
  parameter int TRACKED_BURSTS = 256
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         core_phase_cfg,

  // phy side, registered on entry
  input  logic         alloc_valid,
  input  logic         arrive_a_valid,     // half-0 beats only
  input  logic [7:0]   arrive_a_tag,
  input  logic         arrive_b_valid,
  input  logic [7:0]   arrive_b_tag,
  input  logic         stream_owed_a,      // a descriptor's burst has not started on channel A
  input  logic         stream_owed_b,
  input  logic         fault_valid,
  input  logic [2:0]   fault_kind,
  input  logic [2:0]   epoch,
  input  logic         retry_busy,

  // register fields
  input  logic [2:0]   retry_limit,
  input  logic [4:0]   deadline,
  input  logic         force_resync,

  // scoreboard
  output logic [5:0]   tick,
  output logic         clear_valid,
  output logic [7:0]   clear_tag,
  output logic [7:0]   probe_tag,
  input  logic         probe_arrived_a,
  input  logic         probe_arrived_b,
  output logic [7:0]   watch_tag,
  input  logic [5:0]   watch_stamp,

  // descriptor store
  output logic         lookup_valid,
  output logic [7:0]   lookup_tag,
  input  logic         result_valid,
  input  logic [7:0]   result_id,
  input  logic [31:0]  result_addr,
  input  logic         result_parity_error,

  // slices
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [7:0]   cmd_tag,
  output logic         cmd_slot,
  output logic         flush,
  output logic         pop,
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_half,
  input  logic [11:0]  out_verdict,
  input  logic [7:0]   out_class_a,
  input  logic [7:0]   out_class_b,
  input  logic [3:0]   load_done,

  // AXI output stage
  output logic         push,
  output logic         push_blank,         // data 0, for a burst ended by a resync
  output logic [7:0]   push_id,
  output logic [1:0]   push_resp,
  output logic         push_last,
  input  logic         room_next,

  // phy side
  output logic         free_valid,
  output logic         retry_push,
  output logic [7:0]   retry_tag,
  output logic [31:0]  retry_addr,
  output logic         resync_start,
  output logic         resync_active,
  output logic         resync_done,

  // events and status
  output logic         event_release,
  output logic         event_slverr,
  output logic         event_retry,
  output logic         event_lockstep,
  output logic         event_uncorrectable,
  output logic         log_valid,
  output logic [2:0]   log_kind,
  output logic [7:0]   log_tag,
  output logic [2:0]   log_epoch,
  output logic         retry_active
);

  localparam logic [7:0] LAST_TAG = 8'(TRACKED_BURSTS - 1);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [2:0] KIND_RETRY = 3'd1;
  localparam logic [2:0] KIND_SLVERR = 3'd2;
  localparam logic [2:0] KIND_DEADLINE = 3'd3;
  localparam logic [2:0] KIND_FORCED = 3'd6;
  // A command reaches the FIFO head six cycles after it is issued, so seven
  // quiet cycles leave the slice read pipelines empty.
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  typedef enum logic [3:0] {
    RUN,             // read-ahead and release
    RETRY_START,     // head needs a retry: wait for a free command slot and request port
    RETRY_DRAIN,     // wait for an empty read pipeline, then flush
    RETRY_WAIT,      // both retried copies, then VOTE
    HEAD_ONLY,       // release of the voted or read-again head, read-ahead behind it
    SETTLE_DRAIN,    // head takes a word from a channel that owes a burst: wait for an empty read pipeline, then flush
    SETTLE_WAIT,     // until that channel owes no burst, then READ the head again
    RESYNC_DRAIN,    // loss of lockstep: wait for an empty read pipeline, then flush
    RESYNC_END       // end every tracked burst with SLVERR and wait out the drain
  } mode_t;

  function automatic logic [7:0] next_tag(logic [7:0] tag);
    return tag == LAST_TAG ? 8'd0 : tag + 8'd1;
  endfunction

  mode_t       mode;
  logic [7:0]  release_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  channel_a_pointer;       // oldest new read not yet in on channel A
  logic [7:0]  channel_b_pointer;
  logic [8:0]  tracked;
  logic [8:0]  owed_a;
  logic [8:0]  owed_b;
  logic [2:0]  ahead;                   // bursts looked up past the release pointer
  logic [2:0]  quiet;
  logic [2:0]  retry_count;
  logic        vote_slot;
  logic        load_sent;
  logic [3:0]  load_seen;
  logic [5:0]  retry_stamp;
  logic [5:0]  prescale;
  logic [5:0]  drain_units;
  logic        release_half;            // next beat of the head burst
  logic        burst_error;             // a beat of the head burst already left with SLVERR
  logic        emit;                    // a blank SLVERR beat this cycle
  logic        lookup_for_id_1;
  logic        lookup_for_id_2;
  logic        wait_a;                  // the settle wait is for channel A
  logic        wait_b;
  logic        framing_confirmed;       // the head's single copies are its own

  // HEAD VERDICT
  logic       all_valid;
  logic       any_retry;
  logic       any_split;
  logic       any_uncorrectable;
  logic       settled_a;                 // a word of the head is channel A's copy alone
  logic       settled_b;
  logic       limit_reached;
  logic       head_held;                 // the visible head needs a retry
  logic       head_waits;                // the visible head needs a settle wait
  logic       head_stop;                 // the visible head may not leave
  logic       arrived_a;
  logic       arrived_b;
  logic       both_in;
  logic       release_mode;

  assign all_valid = &out_valid;
  assign limit_reached = retry_count >= retry_limit;

  always_comb begin
    any_retry = 1'b0;
    any_split = 1'b0;
    any_uncorrectable = 1'b0;
    settled_a = 1'b0;
    settled_b = 1'b0;
    for (int k = 0; k < 4; k++) begin
      any_retry |= out_verdict[3 * k +: 3] == VERDICT_RETRY;
      any_split |= out_verdict[3 * k +: 3] == VERDICT_SPLIT;
      any_uncorrectable |= out_class_a[2 * k +: 2] == CLASS_UNCORRECTABLE;
      any_uncorrectable |= out_class_b[2 * k +: 2] == CLASS_UNCORRECTABLE;
      settled_a |= out_verdict[3 * k +: 3] == VERDICT_ECC_SETTLED & out_class_b[2 * k +: 2] == CLASS_UNCORRECTABLE;
      settled_b |= out_verdict[3 * k +: 3] == VERDICT_ECC_SETTLED & out_class_a[2 * k +: 2] == CLASS_UNCORRECTABLE;
    end
  end

  // RETRY_LIMIT is read live, so a write that raises it could hold a SPLIT
  // head between its two beats. A burst whose first beat has left is never
  // held again, and its second beat follows with the same response.
  assign head_held = all_valid & ~release_half & (any_retry | any_split & ~limit_reached);

  // A channel that lost a burst frames every later burst one place early, and
  // a single copy cannot show it. An ECC_SETTLED head therefore waits, before
  // its first word leaves, until the channel whose copy it takes has started
  // a burst for every descriptor. After a loss that never happens, and a
  // deadline ends the head with SLVERR.
  assign head_waits = all_valid & ~out_half[0] & ~framing_confirmed
                      & (settled_a & stream_owed_a | settled_b & stream_owed_b);
  assign head_stop = head_held | head_waits;
  assign release_mode = mode == RUN | mode == HEAD_ONLY;

  // ID QUEUE
  logic       id_push;
  logic       id_pop;
  logic       id_trim;
  logic [1:0] id_valid;
  logic       id_ready_next;
  logic       id_bad;

  assign id_push = result_valid;

  // The head entry stays in place through a retry, so the retry port takes
  // the request's address straight from it.
  lrc_id_queue u_id_queue (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .push       (id_push),
    .push_id    (result_id),
    .push_addr  (result_addr),
    .push_bad   (result_parity_error),
    .pop        (id_pop),
    .trim       (id_trim),
    .occupied   (id_valid),
    .head_id    (push_id),
    .head_addr  (retry_addr),
    .head_bad   (id_bad)
  );

  assign id_ready_next = (id_pop ? id_valid[1] : id_valid[0]) | id_push;

  // RELEASE
  // pop is raised ahead of the head becoming visible, so a burst leaves in
  // the cycle that it reaches the head. The slices ignore a pop while their
  // FIFO is empty. A popped word is only pushed if its burst may leave. A
  // held burst is read again by the retry, and a resync ends it blank, so a
  // word popped and not pushed is never missed.
  logic push_word;
  logic beat_error;
  logic freeing;

  assign push_word = pop & all_valid & release_mode & ~head_stop;
  assign push = push_word | emit;
  assign push_blank = emit;
  assign push_last = emit ? release_half : out_half[0];
  assign beat_error = emit | any_split | id_bad;
  assign push_resp = beat_error ? RESP_SLVERR : RESP_OKAY;
  assign freeing = push & push_last;
  assign id_pop = freeing;

  // LOSS OF LOCKSTEP
  logic [5:0] watch_age;
  logic [5:0] retry_age;
  logic [5:0] settle_stamp;
  logic [5:0] settle_age;
  logic       settle_unframed;
  logic       watch_b;
  logic       watch_b_q;
  logic [7:0] watch_tag_q;
  logic [5:0] watch_stamp_q;
  logic       watch_owed_q;
  logic       overdue_channel;
  logic       overdue_retry_held;
  logic       overdue_retry;
  logic       overdue_settle;
  logic       force_now;
  logic       resyncing;
  logic       settling;
  logic       trigger;
  logic [2:0] trigger_kind;
  logic [7:0] trigger_tag;

  // The two channels share one stamp read port and take turns.
  assign watch_tag = watch_b ? channel_b_pointer : channel_a_pointer;
  assign watch_age = tick - watch_stamp_q;
  assign retry_age = tick - retry_stamp;
  assign settle_age = tick - settle_stamp;

  // A stamp read in the cycle of its own allocation is the old owner's, so
  // the watch only counts if a copy was already owed when it was read. Both
  // checks are registered before they act, which moves the deadline by one
  // cycle of its 64-cycle unit.
  logic overdue_channel_next;
  logic overdue_retry_next;
  logic overdue_settle_next;

  assign overdue_channel_next = watch_owed_q
                                & (watch_b_q ? channel_b_pointer == watch_tag_q : channel_a_pointer == watch_tag_q)
                                & watch_age >= 6'(deadline);
  assign overdue_retry_next = mode == RETRY_WAIT & ~both_in & retry_age >= 6'(deadline);

  // The channel watch sees only missing new reads. A settle wait whose
  // channel owes only a retried read's burst gets a deadline of its own, so
  // that a loss hidden behind an old-epoch retried read ends in a resync.
  assign settle_unframed = mode == SETTLE_WAIT
                           & (wait_a & stream_owed_a & owed_a == 9'd0 | wait_b & stream_owed_b & owed_b == 9'd0);
  assign overdue_settle_next = settle_unframed & settle_age >= 6'(deadline);

  // FORCE_RESYNC is a clk_cfg register and lasts two clk_core cycles.
  assign force_now = force_resync & core_phase_cfg;
  assign resyncing = mode == RESYNC_DRAIN | mode == RESYNC_END;
  assign overdue_retry = overdue_retry_held & mode == RETRY_WAIT;
  assign trigger = ~resyncing & (fault_valid | overdue_channel | overdue_retry | overdue_settle | force_now);

  always_comb begin
    trigger_kind = KIND_FORCED;
    trigger_tag = release_pointer;
    if (fault_valid) begin
      trigger_kind = fault_kind;
    end else if (overdue_channel) begin
      trigger_kind = KIND_DEADLINE;
      trigger_tag = watch_tag_q;
    end else if (overdue_retry | overdue_settle) begin
      trigger_kind = KIND_DEADLINE;
    end
  end

  // ISSUE
  logic read_go;
  logic fetch_go;
  logic load_go;
  logic vote_go;
  logic retry_go;
  logic drained;
  logic retry_flush;
  logic settle_flush;
  logic head_flush;
  logic reread_go;
  logic resync_flush;
  logic drain_over;
  logic done_go;

  // The mark is written at the end of this cycle, so the registered arrival
  // also counts here.
  assign probe_tag = release_mode ? read_pointer : release_pointer;
  assign arrived_a = probe_arrived_a | arrive_a_valid & arrive_a_tag == probe_tag;
  assign arrived_b = probe_arrived_b | arrive_b_valid & arrive_b_tag == probe_tag;
  assign both_in = arrived_a & arrived_b;

  assign drained = quiet == QUIET_CYCLES & ~lookup_valid;
  // A burst that leaves in this cycle gives its FIFO credit back at once,
  // since a READ now reaches the FIFO six cycles later.
  assign read_go = release_mode & ~trigger & ~head_stop & ~cmd_valid & ~lookup_valid
                   & ahead - 3'(freeing) < 3'd4 & 9'(ahead) < tracked & both_in;
  assign fetch_go = mode == RESYNC_END & ~lookup_valid & ahead < 3'd4 & 9'(ahead) < tracked;
  // A LOAD is the last command before the flush, so the flush follows its
  // completion instead of seven quiet cycles.
  assign retry_flush = mode == RETRY_DRAIN & (load_sent ? &(load_seen | load_done) : drained) & ~trigger;
  assign settle_flush = mode == SETTLE_DRAIN & drained & ~trigger;
  assign head_flush = retry_flush | settle_flush;
  assign reread_go = mode == SETTLE_WAIT & ~(wait_a & stream_owed_a) & ~(wait_b & stream_owed_b)
                     & ~cmd_valid & ~trigger;
  assign resync_flush = mode == RESYNC_DRAIN & drained;
  // The retry request leaves with the LOAD command, ahead of the drain. The
  // LOAD has read the head's copies two cycles later, and a retried copy
  // needs its descriptor lead and the gearbox, at least six cycles, to reach
  // an SRAM, so it never overwrites a word that the LOAD still needs.
  assign retry_go = (release_mode & head_held | mode == RETRY_START) & ~cmd_valid & ~retry_busy & ~retry_push
                    & ~trigger;
  assign load_go = retry_go & retry_count == 3'd0;
  assign vote_go = mode == RETRY_WAIT & both_in & ~cmd_valid & ~trigger;
  assign drain_over = drain_units == 6'd0;
  assign done_go = mode == RESYNC_END & drain_over & tracked == 9'd0 & ~emit & ~lookup_valid
                   & ~lookup_for_id_1 & ~lookup_for_id_2;

  // STATE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mode <= RUN;
    end else if (trigger) begin
      mode <= RESYNC_DRAIN;
    end else begin
      case (mode)
        RUN: begin
          if (head_held) begin
            mode <= retry_go ? RETRY_DRAIN : RETRY_START;
          end else if (head_waits) begin
            mode <= SETTLE_DRAIN;
          end
        end
        RETRY_START: if (retry_go) mode <= RETRY_DRAIN;
        RETRY_DRAIN: if (retry_flush) mode <= RETRY_WAIT;
        RETRY_WAIT: if (vote_go) mode <= HEAD_ONLY;
        HEAD_ONLY: begin
          if (head_held) begin
            mode <= retry_go ? RETRY_DRAIN : RETRY_START;
          end else if (freeing) begin
            mode <= RUN;
          end
        end
        SETTLE_DRAIN: if (settle_flush) mode <= SETTLE_WAIT;
        SETTLE_WAIT: if (reread_go) mode <= HEAD_ONLY;
        RESYNC_DRAIN: if (resync_flush) mode <= RESYNC_END;
        RESYNC_END: if (done_go) mode <= RUN;
        default: mode <= RUN;
      endcase
    end
  end

  assign settling = mode == SETTLE_DRAIN | mode == SETTLE_WAIT | framing_confirmed;
  assign retry_active = mode != RUN & ~resyncing & ~settling;
  assign id_trim = head_flush;

  // POINTERS AND COUNTS
  logic new_a;
  logic new_b;

  assign new_a = arrive_a_valid & owed_a != 9'd0 & arrive_a_tag == channel_a_pointer;
  assign new_b = arrive_b_valid & owed_b != 9'd0 & arrive_b_tag == channel_b_pointer;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      release_pointer <= '0;
      read_pointer <= '0;
      channel_a_pointer <= '0;
      channel_b_pointer <= '0;
      tracked <= '0;
      owed_a <= '0;
      owed_b <= '0;
      ahead <= '0;
    end else begin
      tracked <= tracked + 9'(alloc_valid) - 9'(freeing);

      if (freeing) begin
        release_pointer <= next_tag(release_pointer);
      end

      if (done_go) begin
        read_pointer <= release_pointer;
        ahead <= '0;
      end else if (head_flush) begin
        read_pointer <= next_tag(release_pointer);
        ahead <= 3'd1;
      end else begin
        if (read_go | fetch_go) begin
          read_pointer <= next_tag(read_pointer);
        end
        ahead <= ahead + 3'(read_go | fetch_go) - 3'(freeing);
      end

      // Realignment puts both channels at the allocation pointer, which is
      // the release pointer once every tracked burst has ended.
      if (done_go) begin
        channel_a_pointer <= release_pointer;
        channel_b_pointer <= release_pointer;
        owed_a <= 9'(alloc_valid);
        owed_b <= 9'(alloc_valid);
      end else begin
        if (new_a) begin
          channel_a_pointer <= next_tag(channel_a_pointer);
        end
        if (new_b) begin
          channel_b_pointer <= next_tag(channel_b_pointer);
        end
        owed_a <= owed_a + 9'(alloc_valid) - 9'(new_a);
        owed_b <= owed_b + 9'(alloc_valid) - 9'(new_b);
      end
    end
  end

  // TIME
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= '0;
      drain_units <= '0;
      watch_b <= 1'b0;
      watch_b_q <= 1'b0;
      watch_tag_q <= '0;
      watch_stamp_q <= '0;
      watch_owed_q <= 1'b0;
      overdue_channel <= 1'b0;
      overdue_retry_held <= 1'b0;
      overdue_settle <= 1'b0;
      settle_stamp <= '0;
    end else begin
      prescale <= prescale + 6'd1;
      if (prescale == 6'd63) begin
        tick <= tick + 6'd1;
      end
      // one unit more than DEADLINE, so the drain covers DEADLINE whole units
      if (trigger) begin
        drain_units <= 6'(deadline) + 6'd1;
      end else if (prescale == 6'd63 & ~drain_over) begin
        drain_units <= drain_units - 6'd1;
      end
      watch_b <= ~watch_b;
      watch_b_q <= watch_b;
      watch_tag_q <= watch_tag;
      watch_stamp_q <= watch_stamp;
      watch_owed_q <= (watch_b ? owed_b != 9'd0 & ~new_b : owed_a != 9'd0 & ~new_a) & ~done_go;
      overdue_channel <= overdue_channel_next & ~trigger & ~resyncing;
      overdue_retry_held <= overdue_retry_next & ~trigger;
      overdue_settle <= overdue_settle_next & ~trigger;
      if (~settle_unframed) begin
        settle_stamp <= tick;
      end
    end
  end

  // RETRY
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      retry_count <= '0;
      vote_slot <= 1'b0;
      load_sent <= 1'b0;
      load_seen <= '0;
      retry_stamp <= '0;
      retry_tag <= '0;
    end else begin
      if (freeing | trigger) begin
        retry_count <= '0;
      end else if (retry_go) begin
        retry_count <= retry_count + 3'd1;
      end
      if (load_go) begin
        vote_slot <= 1'b1;
      end else if (vote_go) begin
        vote_slot <= ~vote_slot;
      end
      if (load_go) begin
        load_sent <= 1'b1;
        load_seen <= '0;
      end else begin
        load_sent <= load_sent & ~retry_flush & ~trigger;
        load_seen <= load_seen | load_done;
      end
      if (retry_go) begin
        retry_stamp <= tick;
        retry_tag <= release_pointer;
      end
    end
  end

  // SETTLE WAIT
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wait_a <= 1'b0;
      wait_b <= 1'b0;
      framing_confirmed <= 1'b0;
    end else begin
      if (mode == RUN & head_waits) begin
        wait_a <= settled_a;
        wait_b <= settled_b;
      end
      if (freeing | trigger) begin
        framing_confirmed <= 1'b0;
      end else if (reread_go) begin
        framing_confirmed <= 1'b1;
      end
    end
  end

  // COMMANDS AND LOOKUPS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= OP_READ;
      cmd_tag <= '0;
      cmd_slot <= 1'b0;
      flush <= 1'b0;
      quiet <= '0;
      lookup_valid <= 1'b0;
      lookup_tag <= '0;
      lookup_for_id_1 <= 1'b0;
      lookup_for_id_2 <= 1'b0;
    end else begin
      cmd_valid <= read_go | reread_go | load_go | vote_go;
      if (read_go) begin
        cmd_op <= OP_READ;
        cmd_tag <= read_pointer;
      end else if (reread_go) begin
        cmd_op <= OP_READ;
        cmd_tag <= release_pointer;
      end else if (load_go) begin
        cmd_op <= OP_LOAD;
        cmd_tag <= release_pointer;
        cmd_slot <= 1'b0;
      end else if (vote_go) begin
        cmd_op <= OP_VOTE;
        cmd_tag <= release_pointer;
        cmd_slot <= vote_slot;
      end
      flush <= head_flush | resync_flush;
      if (cmd_valid) begin
        quiet <= '0;
      end else if (quiet != QUIET_CYCLES) begin
        quiet <= quiet + 3'd1;
      end
      lookup_valid <= read_go | fetch_go;
      if (read_go | fetch_go) begin
        lookup_tag <= read_pointer;
      end
      lookup_for_id_1 <= lookup_valid;
      lookup_for_id_2 <= lookup_for_id_1;
    end
  end

  // BEATS OUT
  logic pop_next;
  logic emit_next;

  assign pop_next = release_mode & ~trigger & ~head_stop & room_next & id_ready_next;
  assign emit_next = mode == RESYNC_END & room_next & id_ready_next;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pop <= 1'b0;
      emit <= 1'b0;
      release_half <= 1'b0;
      burst_error <= 1'b0;
    end else begin
      pop <= pop_next;
      emit <= emit_next;
      if (push) begin
        release_half <= ~push_last;
        burst_error <= ~push_last & (burst_error | beat_error);
      end
    end
  end

  // PHY SIDE AND EVENTS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      clear_valid <= 1'b0;
      clear_tag <= '0;
      retry_push <= 1'b0;
      resync_start <= 1'b0;
      resync_active <= 1'b0;
      resync_done <= 1'b0;
      event_release <= 1'b0;
      event_slverr <= 1'b0;
      event_retry <= 1'b0;
      event_lockstep <= 1'b0;
      event_uncorrectable <= 1'b0;
      log_valid <= 1'b0;
      log_kind <= '0;
      log_tag <= '0;
      log_epoch <= '0;
    end else begin
      free_valid <= freeing;
      clear_valid <= freeing | retry_go;
      clear_tag <= release_pointer;
      retry_push <= retry_go;
      resync_start <= trigger;
      resync_done <= done_go;
      if (trigger) begin
        resync_active <= 1'b1;
      end else if (done_go) begin
        resync_active <= 1'b0;
      end
      event_release <= freeing;
      event_slverr <= freeing & (burst_error | beat_error);
      event_retry <= retry_go;
      event_lockstep <= trigger;
      event_uncorrectable <= push_word & ~push_last & any_uncorrectable;
      log_valid <= trigger | retry_go | push_word & push_last & (burst_error | beat_error);
      log_epoch <= epoch;
      if (trigger) begin
        log_kind <= trigger_kind;
        log_tag <= trigger_tag;
      end else if (retry_go) begin
        log_kind <= KIND_RETRY;
        log_tag <= release_pointer;
      end else begin
        log_kind <= KIND_SLVERR;
        log_tag <= release_pointer;
      end
    end
  end

endmodule
