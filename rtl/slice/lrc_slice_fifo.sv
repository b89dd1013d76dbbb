// Four-burst output FIFO whose head is presented one word at a time.
module lrc_slice_fifo
  import lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic                   pop,
  input  logic                   write,
  input  slice_entry_t           entry,
  output logic                   out_valid,
  output logic                   out_half,
  output logic [DATA_WIDTH-1:0]  out_data,
  output logic [CHECK_WIDTH-1:0] out_check,
  output logic [2:0]             out_verdict,
  output logic [1:0]             out_class_a,
  output logic [1:0]             out_class_b
);

  slice_entry_t [3:0] entries;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         count;            // entries held, the presented one included
  logic               head_pop;
  logic               accept;
  logic               pop_word;
  logic               pop_entry;
  logic               out_enable;
  logic               data_enable;
  logic               out_clk;
  slice_entry_t       source;
  logic               source_half;
  logic               next_valid;
  logic               next_half;

  // flush arrives late from the top, so it only reaches the pointers and the
  // valid flags. The storage and the head word are loaded as if there were no
  // flush, and whatever they take in a flush cycle is never presented.
  assign head_pop = pop & out_valid;
  assign accept = write & ~flush;
  assign pop_word = head_pop & ~flush;
  assign pop_entry = pop_word & out_half;

  // STORAGE
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_enable;
    logic         entry_clk;
    slice_entry_t stored;

    assign entry_enable = write & (write_pointer == 2'(e));

    lrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= entry;
      end
    end

    assign entries[e] = stored;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(accept);
      read_pointer <= read_pointer + 2'(pop_entry);
      count <= count + 3'(accept) - 3'(pop_entry);
    end
  end

  // HEAD WORD
  // The presented word always mirrors the entry at the read pointer. A burst
  // written into an empty FIFO goes straight to the output as well, so it is
  // presented in the cycle after its write.
  always_comb begin
    source = entries[read_pointer];
    source_half = 1'b0;
    if (head_pop && !out_half) begin
      source_half = 1'b1;
    end else if (head_pop && count > 3'd1) begin
      source = entries[read_pointer + 2'd1];
    end else if (write) begin
      source = entry;
    end
  end

  always_comb begin
    next_valid = 1'b0;
    next_half = 1'b0;
    if (flush) begin
      next_valid = 1'b0;
    end else if (pop_word && !out_half) begin
      next_valid = 1'b1;
      next_half = 1'b1;
    end else if (pop_entry && count > 3'd1) begin
      next_valid = 1'b1;
    end else if (accept) begin
      next_valid = 1'b1;
    end
  end

  assign out_enable = flush | pop_word | (~out_valid & accept);
  assign data_enable = head_pop | (~out_valid & write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_half <= 1'b0;
    end else if (out_enable) begin
      out_valid <= next_valid;
      out_half <= next_half;
    end
  end

  lrc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_check <= '0;
      out_verdict <= VERDICT_CLEAN;
      out_class_a <= CLASS_CLEAN;
      out_class_b <= CLASS_CLEAN;
    end else begin
      out_data <= source_half ? source.high_word : source.low_word;
      out_check <= source_half ? source.high_check : source.low_check;
      out_verdict <= source.verdict;
      out_class_a <= source.class_a;
      out_class_b <= source.class_b;
    end
  end

endmodule
