// Retry buffer of two copy pairs and the bitwise vote over four copies.
module lrc_slice_vote
  import lrc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  store,      // write the new pair into the slot
  input  logic                  slot,
  input  logic                  high,       // 0: beat-k words, 1: beat-k+4 words
  input  logic [DATA_WIDTH-1:0] new_a,
  input  logic [DATA_WIDTH-1:0] new_b,
  output logic [DATA_WIDTH-1:0] voted,
  output logic                  split
);

  logic [1:0][1:0][DATA_WIDTH-1:0] copy_a;   // [slot][half]
  logic [1:0][1:0][DATA_WIDTH-1:0] copy_b;
  logic [DATA_WIDTH-1:0]           old_a;
  logic [DATA_WIDTH-1:0]           old_b;
  logic [DATA_WIDTH-1:0]           tie;

  // SLOTS
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic                  bank_enable;
      logic                  bank_clk;
      logic [DATA_WIDTH-1:0] stored_a;
      logic [DATA_WIDTH-1:0] stored_b;

      assign bank_enable = store & (slot == 1'(s)) & (high == 1'(h));

      lrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_a <= '0;
          stored_b <= '0;
        end else begin
          stored_a <= new_a;
          stored_b <= new_b;
        end
      end

      assign copy_a[s][h] = stored_a;
      assign copy_b[s][h] = stored_b;
    end
  end

  // VOTE
  // The other slot holds the previous pair. A bit is settled by three or four
  // equal copies. On a two-two tie the new channel A bit is taken, which is
  // what new_a ? (b | c | d) : (b & c & d) gives.
  assign old_a = copy_a[~slot][high];
  assign old_b = copy_b[~slot][high];

  assign voted = (new_a & (new_b | old_a | old_b)) | (~new_a & new_b & old_a & old_b);
  assign tie = ~(new_a ^ new_b ^ old_a ^ old_b) & (new_a | new_b | old_a | old_b) & ~(new_a & new_b & old_a & old_b);
  assign split = |tie;

endmodule
