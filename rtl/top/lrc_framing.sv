// PHY framing: descriptor order, retry insertion queue, faults and arrivals for the core side.
module lrc_framing #(
  parameter int TRACKED_BURSTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,               // core reset
  input  logic        core_first,

  input  logic        a_pin_valid,
  input  logic        b_pin_valid,

  // descriptors from intake, in order
  input  logic        desc_push,
  input  logic        desc_retry,
  input  logic [7:0]  desc_tag,
  input  logic        desc_epoch_current,
  input  logic        desc_refused,
  input  logic [7:0]  alloc_pointer,
  input  logic        epoch_change,

  // retry requests
  input  logic        retry_push,
  input  logic [7:0]  retry_tag,

  // from the core side
  input  logic        resync_start,
  input  logic        resync_active,
  input  logic        resync_done,

  // to the gearbox
  output logic        a_frame_valid,
  output logic [1:0]  a_frame_position,
  output logic [7:0]  a_frame_tag,
  output logic        b_frame_valid,
  output logic [1:0]  b_frame_position,
  output logic [7:0]  b_frame_tag,

  // to the core side
  output logic        arr_a_valid,
  output logic        arr_a_half,
  output logic [7:0]  arr_a_tag,
  output logic        arr_b_valid,
  output logic        arr_b_half,
  output logic [7:0]  arr_b_tag,
  output logic        a_stream_owed,
  output logic        b_stream_owed,
  output logic        fault_valid,
  output logic [2:0]  fault_kind
);

  localparam logic [2:0] KIND_FRAMING_A = 3'd4;
  localparam logic [2:0] KIND_FRAMING_B = 3'd5;
  localparam logic [2:0] KIND_PROTOCOL  = 3'd7;

  logic        drop;
  logic        realign;
  logic [8:0]  desc_count;
  logic [2:0]  queue_write;
  logic [35:0] queue_position;
  logic [31:0] queue_tag;
  logic [3:0]  queue_keep;
  logic [2:0]  a_queue_read;
  logic [2:0]  b_queue_read;
  logic        queue_full;
  logic        queue_push;
  logic        overflow;
  logic        retry_expected;
  logic        retry_pushed;
  logic        retry_answered;
  logic        wrong_retry;
  logic        a_fault;
  logic        b_fault;
  logic        a_fault_pending;
  logic        b_fault_pending;
  logic        protocol_pending;
  logic        a_fault_next;
  logic        b_fault_next;
  logic        protocol_next;

  // RESYNC
  // Arrivals are dropped from the resync start to the end of its drain. The
  // realignment is taken once, at the end of the first half.
  assign drop = resync_start | resync_active;
  assign realign = resync_done & core_first;

  // DESCRIPTOR ORDER
  // Every accepted descriptor takes one place in both channel streams. A
  // retried read also enters the insertion queue with its stream position.
  // Its copies are kept only when it answers the request of the current
  // epoch, so an old-epoch or unexpected retried read never reaches a slice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= '0;
    end else if (realign) begin
      desc_count <= '0;
    end else if (desc_push) begin
      desc_count <= desc_count + 9'd1;
    end
  end

  // RETRY INSERTION QUEUE
  // An entry leaves once both channels have framed its burst.
  assign queue_full = (queue_write - a_queue_read == 3'd4) | (queue_write - b_queue_read == 3'd4);
  assign queue_push = desc_push & desc_retry & ~queue_full;
  assign overflow = desc_push & desc_retry & queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
    end else if (realign) begin
      queue_write <= '0;
    end else if (queue_push) begin
      queue_write <= queue_write + 3'd1;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_position[9*entry +: 9] <= '0;
        queue_tag[8*entry +: 8] <= '0;
        queue_keep[entry] <= 1'b0;
      end else if (queue_push && queue_write[1:0] == 2'(entry)) begin
        queue_position[9*entry +: 9] <= desc_count;
        queue_tag[8*entry +: 8] <= desc_tag;
        queue_keep[entry] <= retry_answered;
      end
    end
  end

  // CHANNELS
  lrc_framing_channel #(
    .TRACKED_BURSTS (TRACKED_BURSTS)
  ) u_channel_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .pin_valid      (a_pin_valid),
    .drop           (drop),
    .realign        (realign),
    .realign_tag    (alloc_pointer),
    .desc_count     (desc_count),
    .queue_write    (queue_write),
    .queue_position (queue_position),
    .queue_tag      (queue_tag),
    .queue_keep     (queue_keep),
    .queue_read     (a_queue_read),
    .frame_valid    (a_frame_valid),
    .frame_position (a_frame_position),
    .frame_tag      (a_frame_tag),
    .stream_owed    (a_stream_owed),
    .fault          (a_fault)
  );

  lrc_framing_channel #(
    .TRACKED_BURSTS (TRACKED_BURSTS)
  ) u_channel_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .pin_valid      (b_pin_valid),
    .drop           (drop),
    .realign        (realign),
    .realign_tag    (alloc_pointer),
    .desc_count     (desc_count),
    .queue_write    (queue_write),
    .queue_position (queue_position),
    .queue_tag      (queue_tag),
    .queue_keep     (queue_keep),
    .queue_read     (b_queue_read),
    .frame_valid    (b_frame_valid),
    .frame_position (b_frame_position),
    .frame_tag      (b_frame_tag),
    .stream_owed    (b_stream_owed),
    .fault          (b_fault)
  );

  // RETRY EXPECTED
  // Set by each retry request and cleared by its retried read or an epoch
  // change. A current-epoch retried read that matches no request is a
  // protocol error.
  assign retry_pushed = retry_push & core_first;
  assign retry_answered = desc_push & desc_retry & desc_epoch_current & retry_expected & (desc_tag == retry_tag);
  assign wrong_retry = desc_push & desc_retry & desc_epoch_current & ~retry_answered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_expected <= 1'b0;
    end else if (epoch_change) begin
      retry_expected <= 1'b0;
    end else if (retry_pushed) begin
      retry_expected <= 1'b1;
    end else if (retry_answered) begin
      retry_expected <= 1'b0;
    end
  end

  // FAULTS TO THE CORE SIDE
  // Faults wait in pending flags and leave one per clk_core cycle. Faults
  // during a resync are not reported, since the drain and realignment clear
  // their cause.
  assign a_fault_next = a_fault_pending | a_fault;
  assign b_fault_next = b_fault_pending | b_fault;
  assign protocol_next = protocol_pending | (overflow | wrong_retry | desc_refused) & ~drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_fault_pending <= 1'b0;
      b_fault_pending <= 1'b0;
      protocol_pending <= 1'b0;
    end else if (core_first) begin
      a_fault_pending <= 1'b0;
      b_fault_pending <= a_fault_next & b_fault_next;
      protocol_pending <= (a_fault_next | b_fault_next) & protocol_next;
    end else begin
      a_fault_pending <= a_fault_next;
      b_fault_pending <= b_fault_next;
      protocol_pending <= protocol_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
      fault_kind <= '0;
    end else if (core_first) begin
      fault_valid <= a_fault_next | b_fault_next | protocol_next;
      if (a_fault_next) begin
        fault_kind <= KIND_FRAMING_A;
      end else if (b_fault_next) begin
        fault_kind <= KIND_FRAMING_B;
      end else begin
        fault_kind <= KIND_PROTOCOL;
      end
    end
  end

  // ARRIVALS TO THE CORE SIDE
  // The same values and launch edge as the gearbox registers in front of
  // the slices.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arr_a_valid <= 1'b0;
      arr_a_half <= 1'b0;
      arr_a_tag <= '0;
      arr_b_valid <= 1'b0;
      arr_b_half <= 1'b0;
      arr_b_tag <= '0;
    end else if (core_first) begin
      arr_a_valid <= a_frame_valid;
      arr_a_half <= a_frame_position[1];
      arr_a_tag <= a_frame_tag;
      arr_b_valid <= b_frame_valid;
      arr_b_half <= b_frame_position[1];
      arr_b_tag <= b_frame_tag;
    end
  end

endmodule
