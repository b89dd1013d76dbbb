// Error counters and the last error seen by a slice.
module lrc_slice_log
  import lrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 decode_valid,     // a decoded pair of a READ or VOTE
  input  logic [1:0]           class_a,
  input  logic [1:0]           class_b,
  input  logic [7:0]           syndrome_a,
  input  logic [7:0]           syndrome_b,
  input  logic                 entry_valid,      // a burst enters the output FIFO
  input  logic                 entry_vote,
  input  logic [2:0]           entry_verdict,
  input  logic [TAG_WIDTH-1:0] entry_tag,
  output logic [15:0]          log_corrected,
  output logic [15:0]          log_uncorrectable,
  output logic [15:0]          log_retry,
  output logic [15:0]          log_split,
  output logic [7:0]           log_last_tag,
  output logic [7:0]           log_last_syndrome
);

  logic [1:0]  corrected_count;
  logic [1:0]  uncorrectable_count;
  logic        retry_seen;
  logic        split_seen;
  logic        retry_event;
  logic        split_event;
  logic        error_seen;
  logic        syndrome_seen;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;
  logic [16:0] retry_sum;
  logic [16:0] split_sum;

  // EVENTS
  assign corrected_count = decode_valid ? 2'(class_a == CLASS_CORRECTED) + 2'(class_b == CLASS_CORRECTED) : 2'd0;
  assign uncorrectable_count = decode_valid ? 2'(class_a == CLASS_UNCORRECTABLE) + 2'(class_b == CLASS_UNCORRECTABLE) : 2'd0;
  assign retry_seen = entry_valid & ~entry_vote & (entry_verdict == VERDICT_RETRY);
  assign split_seen = entry_valid & entry_vote & (entry_verdict == VERDICT_SPLIT);
  assign error_seen = entry_valid & (entry_verdict != VERDICT_CLEAN);
  assign syndrome_seen = decode_valid & ((class_a != CLASS_CLEAN) | (class_b != CLASS_CLEAN));

  // The retry and split events are registered before their counters, because
  // entry_valid carries the flush input, which arrives late from the top.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_event <= 1'b0;
      split_event <= 1'b0;
    end else begin
      retry_event <= retry_seen;
      split_event <= split_seen;
    end
  end

  // SATURATING COUNTERS
  assign corrected_sum = {1'b0, log_corrected} + 17'(corrected_count);
  assign uncorrectable_sum = {1'b0, log_uncorrectable} + 17'(uncorrectable_count);
  assign retry_sum = {1'b0, log_retry} + 17'(retry_event);
  assign split_sum = {1'b0, log_split} + 17'(split_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_corrected <= '0;
      log_uncorrectable <= '0;
      log_retry <= '0;
      log_split <= '0;
    end else begin
      log_corrected <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      log_uncorrectable <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
      log_retry <= retry_sum[16] ? 16'hffff : retry_sum[15:0];
      log_split <= split_sum[16] ? 16'hffff : split_sum[15:0];
    end
  end

  // LAST ERROR
  // These registers are read by software after reset, so they run on the
  // free clock with an enable rather than behind a clock gate: behind a gate
  // they saw no clock edge during a reset that was low from power-up, and a
  // simulation from a random start kept its random value there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_last_tag <= '0;
    end else if (error_seen) begin
      log_last_tag <= entry_tag;
    end
  end

  // Channel A is logged when both copies of a word have errors.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_last_syndrome <= '0;
    end else if (syndrome_seen) begin
      log_last_syndrome <= (class_a != CLASS_CLEAN) ? syndrome_a : syndrome_b;
    end
  end

endmodule
