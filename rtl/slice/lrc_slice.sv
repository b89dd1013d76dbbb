// One data slice: both channel copies of beats k and k+4, checked, compared and queued.
module lrc_slice
  import lrc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        gb_a_valid,
  input  logic        gb_a_half,
  input  logic [7:0]  gb_a_tag,
  input  logic [71:0] gb_a_beat,
  input  logic        gb_b_valid,
  input  logic        gb_b_half,
  input  logic [7:0]  gb_b_tag,
  input  logic [71:0] gb_b_beat,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [7:0]  cmd_tag,
  input  logic        cmd_slot,
  input  logic        flush,
  input  logic        pop,
  output logic        out_valid,
  output logic        out_half,
  output logic [63:0] out_data,
  output logic [7:0]  out_check,
  output logic [2:0]  out_verdict,
  output logic [1:0]  out_class_a,
  output logic [1:0]  out_class_b,
  output logic        load_done,
  output logic [15:0] log_corrected,
  output logic [15:0] log_uncorrectable,
  output logic [15:0] log_retry,
  output logic [15:0] log_split,
  output logic [7:0]  log_last_tag,
  output logic [7:0]  log_last_syndrome
);

  // The chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // COMMAND PIPELINE
  // Stage n holds the command issued n cycles ago. Stage 1 reads beat k+4,
  // stage 2 loads it and decodes beat k, stage 3 decodes beat k+4 and
  // compares beat k, stage 4 compares beat k+4, stage 5 writes the FIFO.
  // A flush drops stages 2 to 5 but keeps a command of the flush cycle.
  logic                 stage1_valid;
  logic [1:0]           stage1_op;
  logic                 stage1_slot;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic                 stage2_valid;
  logic [1:0]           stage2_op;
  logic                 stage2_slot;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic                 stage3_valid;
  logic [1:0]           stage3_op;
  logic                 stage3_slot;
  logic [TAG_WIDTH-1:0] stage3_tag;
  logic                 stage4_valid;
  logic [1:0]           stage4_op;
  logic                 stage4_slot;
  logic [TAG_WIDTH-1:0] stage4_tag;
  logic                 stage5_valid;
  logic [1:0]           stage5_op;
  logic [TAG_WIDTH-1:0] stage5_tag;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_op <= OP_READ;
      stage1_slot <= 1'b0;
      stage1_tag <= '0;
      stage2_valid <= 1'b0;
      stage2_op <= OP_READ;
      stage2_slot <= 1'b0;
      stage2_tag <= '0;
      stage3_valid <= 1'b0;
      stage3_op <= OP_READ;
      stage3_slot <= 1'b0;
      stage3_tag <= '0;
      stage4_valid <= 1'b0;
      stage4_op <= OP_READ;
      stage4_slot <= 1'b0;
      stage4_tag <= '0;
      stage5_valid <= 1'b0;
      stage5_op <= OP_READ;
      stage5_tag <= '0;
    end else begin
      stage1_valid <= cmd_valid;
      stage1_op <= cmd_op;
      stage1_slot <= cmd_slot;
      stage1_tag <= cmd_tag;
      stage2_valid <= stage1_valid & ~flush;
      stage2_op <= stage1_op;
      stage2_slot <= stage1_slot;
      stage2_tag <= stage1_tag;
      stage3_valid <= stage2_valid & ~flush;
      stage3_op <= stage2_op;
      stage3_slot <= stage2_slot;
      stage3_tag <= stage2_tag;
      stage4_valid <= stage3_valid & ~flush;
      stage4_op <= stage3_op;
      stage4_slot <= stage3_slot;
      stage4_tag <= stage3_tag;
      stage5_valid <= stage4_valid & ~flush;
      stage5_op <= stage4_op;
      stage5_tag <= stage4_tag;
    end
  end

  // CHANNELS
  logic                  decode_enable;
  logic [DATA_WIDTH-1:0] word_a;
  logic [1:0]            class_a;
  logic [7:0]            syndrome_a;
  logic [DATA_WIDTH-1:0] word_b;
  logic [1:0]            class_b;
  logic [7:0]            syndrome_b;

  assign decode_enable = stage2_valid | stage3_valid;

  lrc_slice_channel u_channel_a (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (gb_a_valid),
    .beat_half      (gb_a_half),
    .beat_tag       (gb_a_tag),
    .beat           (gb_a_beat),
    .low_read       (cmd_valid),
    .low_tag        (cmd_tag),
    .high_read      (stage1_valid),
    .high_tag       (stage1_tag),
    .low_read_done  (stage1_valid),
    .high_read_done (stage2_valid),
    .decode_enable  (decode_enable),
    .decode_high    (stage3_valid),
    .word           (word_a),
    .ecc_class      (class_a),
    .syndrome       (syndrome_a)
  );

  lrc_slice_channel u_channel_b (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (gb_b_valid),
    .beat_half      (gb_b_half),
    .beat_tag       (gb_b_tag),
    .beat           (gb_b_beat),
    .low_read       (cmd_valid),
    .low_tag        (cmd_tag),
    .high_read      (stage1_valid),
    .high_tag       (stage1_tag),
    .low_read_done  (stage1_valid),
    .high_read_done (stage2_valid),
    .decode_enable  (decode_enable),
    .decode_high    (stage3_valid),
    .word           (word_b),
    .ecc_class      (class_b),
    .syndrome       (syndrome_b)
  );

  // RETRY BUFFER AND VOTE
  logic                  store;
  logic                  compare_high;
  logic                  compare_slot;
  logic                  compare_vote;
  logic [DATA_WIDTH-1:0] voted;
  logic                  split;

  assign store = (stage3_valid & (stage3_op != OP_READ)) | (stage4_valid & (stage4_op != OP_READ));
  assign compare_high = stage4_valid;
  assign compare_slot = stage4_valid ? stage4_slot : stage3_slot;
  assign compare_vote = stage4_valid ? (stage4_op == OP_VOTE) : (stage3_op == OP_VOTE);

  lrc_slice_vote u_vote (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .store   (store),
    .slot    (compare_slot),
    .high    (compare_high),
    .new_a   (word_a),
    .new_b   (word_b),
    .voted   (voted),
    .split   (split)
  );

  // COMPARE AND RE-ENCODE
  logic                   compare_low_enable;
  logic                   compare_high_enable;
  logic [DATA_WIDTH-1:0]  low_word;
  logic [CHECK_WIDTH-1:0] low_check;
  logic [2:0]             low_verdict;
  logic [1:0]             low_class_a;
  logic [1:0]             low_class_b;
  logic [DATA_WIDTH-1:0]  high_word;
  logic [CHECK_WIDTH-1:0] high_check;
  logic [2:0]             high_verdict;
  logic [1:0]             high_class_a;
  logic [1:0]             high_class_b;

  assign compare_low_enable = stage3_valid & (stage3_op != OP_LOAD);
  assign compare_high_enable = stage4_valid & (stage4_op != OP_LOAD);

  lrc_slice_compare u_compare (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .low_enable   (compare_low_enable),
    .high_enable  (compare_high_enable),
    .vote         (compare_vote),
    .word_a       (word_a),
    .class_a      (class_a),
    .word_b       (word_b),
    .class_b      (class_b),
    .voted        (voted),
    .split        (split),
    .low_word     (low_word),
    .low_check    (low_check),
    .low_verdict  (low_verdict),
    .low_class_a  (low_class_a),
    .low_class_b  (low_class_b),
    .high_word    (high_word),
    .high_check   (high_check),
    .high_verdict (high_verdict),
    .high_class_a (high_class_a),
    .high_class_b (high_class_b)
  );

  // LOAD DONE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      load_done <= 1'b0;
    end else begin
      load_done <= stage4_valid & (stage4_op == OP_LOAD) & ~flush;
    end
  end

  // OUTPUT FIFO
  // The burst takes the higher verdict and class of its two words.
  logic         entry_write;
  slice_entry_t entry;

  assign entry_write = stage5_valid & (stage5_op != OP_LOAD);

  assign entry.low_word = low_word;
  assign entry.low_check = low_check;
  assign entry.high_word = high_word;
  assign entry.high_check = high_check;
  assign entry.verdict = (high_verdict > low_verdict) ? high_verdict : low_verdict;
  assign entry.class_a = (high_class_a > low_class_a) ? high_class_a : low_class_a;
  assign entry.class_b = (high_class_b > low_class_b) ? high_class_b : low_class_b;

  lrc_slice_fifo u_fifo (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .pop         (pop),
    .write       (entry_write),
    .entry       (entry),
    .out_valid   (out_valid),
    .out_half    (out_half),
    .out_data    (out_data),
    .out_check   (out_check),
    .out_verdict (out_verdict),
    .out_class_a (out_class_a),
    .out_class_b (out_class_b)
  );

  // LOG
  logic log_decode_valid;

  assign log_decode_valid = compare_low_enable | compare_high_enable;

  lrc_slice_log u_log (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .decode_valid      (log_decode_valid),
    .class_a           (class_a),
    .class_b           (class_b),
    .syndrome_a        (syndrome_a),
    .syndrome_b        (syndrome_b),
    .entry_valid       (entry_write & ~flush),
    .entry_vote        (stage5_op == OP_VOTE),
    .entry_verdict     (entry.verdict),
    .entry_tag         (stage5_tag),
    .log_corrected     (log_corrected),
    .log_uncorrectable (log_uncorrectable),
    .log_retry         (log_retry),
    .log_split         (log_split),
    .log_last_tag      (log_last_tag),
    .log_last_syndrome (log_last_syndrome)
  );

endmodule
