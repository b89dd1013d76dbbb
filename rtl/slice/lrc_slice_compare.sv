// Compare or vote of one word pair, its re-encoding and the result registers.
module lrc_slice_compare
  import lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   low_enable,     // the beat-k pair is at the inputs
  input  logic                   high_enable,    // the beat-k+4 pair is at the inputs
  input  logic                   vote,
  input  logic [DATA_WIDTH-1:0]  word_a,
  input  logic [1:0]             class_a,
  input  logic [DATA_WIDTH-1:0]  word_b,
  input  logic [1:0]             class_b,
  input  logic [DATA_WIDTH-1:0]  voted,
  input  logic                   split,
  output logic [DATA_WIDTH-1:0]  low_word,
  output logic [CHECK_WIDTH-1:0] low_check,
  output logic [2:0]             low_verdict,
  output logic [1:0]             low_class_a,
  output logic [1:0]             low_class_b,
  output logic [DATA_WIDTH-1:0]  high_word,
  output logic [CHECK_WIDTH-1:0] high_check,
  output logic [2:0]             high_verdict,
  output logic [1:0]             high_class_a,
  output logic [1:0]             high_class_b
);

  logic                   bad_a;
  logic                   bad_b;
  logic [DATA_WIDTH-1:0]  word;
  logic [CHECK_WIDTH-1:0] check;
  logic [2:0]             verdict;
  logic                   low_clk;
  logic                   high_clk;

  // COMPARE
  assign bad_a = (class_a == CLASS_UNCORRECTABLE);
  assign bad_b = (class_b == CLASS_UNCORRECTABLE);

  always_comb begin
    if (vote) begin
      word = voted;
      verdict = split ? VERDICT_SPLIT : VERDICT_VOTED;
    end else begin
      word = (bad_a & ~bad_b) ? word_b : word_a;
      if (bad_a & bad_b) begin
        verdict = VERDICT_RETRY;
      end else if (bad_a | bad_b) begin
        verdict = VERDICT_ECC_SETTLED;
      end else if (word_a != word_b) begin
        verdict = VERDICT_RETRY;
      end else if (class_a == CLASS_CLEAN && class_b == CLASS_CLEAN) begin
        verdict = VERDICT_CLEAN;
      end else begin
        verdict = VERDICT_CORRECTED;
      end
    end
  end

  // RE-ENCODE
  lrc_secded_encode u_encode (
    .data  (word),
    .check (check)
  );

  // RESULT REGISTERS
  lrc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_word <= '0;
      low_check <= '0;
      low_verdict <= VERDICT_CLEAN;
      low_class_a <= CLASS_CLEAN;
      low_class_b <= CLASS_CLEAN;
    end else begin
      low_word <= word;
      low_check <= check;
      low_verdict <= verdict;
      low_class_a <= class_a;
      low_class_b <= class_b;
    end
  end

  lrc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_word <= '0;
      high_check <= '0;
      high_verdict <= VERDICT_CLEAN;
      high_class_a <= CLASS_CLEAN;
      high_class_b <= CLASS_CLEAN;
    end else begin
      high_word <= word;
      high_check <= check;
      high_verdict <= verdict;
      high_class_a <= class_a;
      high_class_b <= class_b;
    end
  end

endmodule
