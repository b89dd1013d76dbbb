// Burst framing of one PHY channel: position, stream count and tag of each burst.
module lrc_framing_channel #(
  parameter int TRACKED_BURSTS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_valid,
  input  logic        drop,
  input  logic        realign,
  input  logic [7:0]  realign_tag,

  // descriptor stream and retry insertion queue
  input  logic [8:0]  desc_count,
  input  logic [2:0]  queue_write,
  input  logic [35:0] queue_position,
  input  logic [31:0] queue_tag,
  input  logic [3:0]  queue_keep,
  output logic [2:0]  queue_read,

  // to the gearbox
  output logic        frame_valid,
  output logic [1:0]  frame_position,
  output logic [7:0]  frame_tag,

  output logic        stream_owed,        // a descriptor's burst has not started yet
  output logic        fault
);

  localparam logic [7:0] LAST_TAG = 8'(TRACKED_BURSTS - 1);

  logic [8:0] burst_count;        // stream position of the next burst
  logic [7:0] next_tag;           // tag of the next new read
  logic [1:0] head_index;
  logic       head_match;
  logic       upcoming_known;
  logic       upcoming_retry;
  logic       upcoming_keep;
  logic [7:0] upcoming_tag;
  logic       current_keep;
  logic [7:0] current_tag;
  logic       burst_start;
  logic       frame_keep;
  logic       short_run;
  logic       orphan;

  // POSITION IN THE BURST
  // frame_position is the position of the cycle now in the pin register, so a
  // run that stops at any position but 3 leaves it nonzero behind an idle cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_position <= '0;
    end else if (pin_valid) begin
      frame_position <= frame_position + 2'd1;
    end else begin
      frame_position <= '0;
    end
  end

  assign burst_start = pin_valid & (frame_position == 2'd0);

  // NEXT BURST
  // Worked out a cycle ahead from registers, so a burst start only selects
  // between two registered tags. Descriptors lead their bursts by at least
  // eight cycles and burst starts are at least two cycles apart.
  assign head_index = queue_read[1:0];
  assign head_match = (queue_read != queue_write) & (queue_position[9*head_index +: 9] == burst_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upcoming_known <= 1'b0;
      upcoming_retry <= 1'b0;
      upcoming_keep <= 1'b0;
      upcoming_tag <= '0;
    end else begin
      upcoming_known <= desc_count != burst_count;
      upcoming_retry <= head_match;
      upcoming_keep <= ~head_match | queue_keep[head_index];
      upcoming_tag <= head_match ? queue_tag[8*head_index +: 8] : next_tag;
    end
  end

  // STREAM STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
      next_tag <= '0;
      queue_read <= '0;
    end else if (realign) begin
      burst_count <= '0;
      next_tag <= realign_tag;
      queue_read <= '0;
    end else if (burst_start & upcoming_known) begin
      burst_count <= burst_count + 9'd1;
      if (upcoming_retry) begin
        queue_read <= queue_read + 3'd1;
      end else begin
        next_tag <= next_tag == LAST_TAG ? 8'd0 : next_tag + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_keep <= 1'b0;
      current_tag <= '0;
    end else if (burst_start) begin
      current_keep <= upcoming_keep & upcoming_known;
      current_tag <= upcoming_tag;
    end
  end

  // TO THE GEARBOX
  // A retried read that the queue marks as not kept, and a burst without a
  // descriptor, are framed but not delivered.
  assign frame_keep = frame_position == 2'd0 ? upcoming_keep & upcoming_known : current_keep;
  assign frame_valid = pin_valid & frame_keep & ~drop;
  assign frame_tag = frame_position == 2'd0 ? upcoming_tag : current_tag;

  assign stream_owed = upcoming_known;

  // FRAMING ERRORS
  assign short_run = ~pin_valid & (frame_position != 2'd0);
  assign orphan = burst_start & ~upcoming_known;
  assign fault = (short_run | orphan) & ~drop;

endmodule
