// Gearbox of one slice: beat select and burst control for both channels.
module lrc_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_first,
  input  logic        a_frame_valid,
  input  logic [1:0]  a_frame_position,
  input  logic [7:0]  a_frame_tag,
  input  logic [71:0] a_aligned_beat,
  input  logic [71:0] a_misaligned_beat,
  input  logic        b_frame_valid,
  input  logic [1:0]  b_frame_position,
  input  logic [7:0]  b_frame_tag,
  input  logic [71:0] b_aligned_beat,
  input  logic [71:0] b_misaligned_beat,
  output logic        gb_a_valid,
  output logic        gb_a_half,
  output logic [7:0]  gb_a_tag,
  output logic [71:0] gb_a_beat,
  output logic        gb_b_valid,
  output logic        gb_b_half,
  output logic [7:0]  gb_b_tag,
  output logic [71:0] gb_b_beat
);

  logic a_misaligned;
  logic b_misaligned;

  // BURST CONTROL
  // Loaded only at the end of the first clk_phy cycle of a clk_core cycle, so
  // the slice captures each value once, one clk_phy cycle after its launch.
  // A burst at position 0 or 2 there is aligned and takes its pair from
  // delay 1 and the pin register; at 1 or 3 it takes delay 2 and delay 1.
  // These are enable flops rather than a gated branch because core_first
  // starts at a clk_core register: a gate's clock pin sits above the clk_phy
  // leaves and would take that crossing with too much skew (RV-3 in the
  // design review).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gb_a_valid <= 1'b0;
      gb_a_half <= 1'b0;
      gb_a_tag <= '0;
      a_misaligned <= 1'b0;
    end else if (core_first) begin
      gb_a_valid <= a_frame_valid;
      gb_a_half <= a_frame_position[1];
      gb_a_tag <= a_frame_tag;
      a_misaligned <= a_frame_position[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gb_b_valid <= 1'b0;
      gb_b_half <= 1'b0;
      gb_b_tag <= '0;
      b_misaligned <= 1'b0;
    end else if (core_first) begin
      gb_b_valid <= b_frame_valid;
      gb_b_half <= b_frame_position[1];
      gb_b_tag <= b_frame_tag;
      b_misaligned <= b_frame_position[0];
    end
  end

  // BEAT SELECT
  // The slice capture register takes this select straight from the clk_phy
  // registers over one clk_phy cycle. Nothing else may be added here.
  assign gb_a_beat = a_misaligned ? a_misaligned_beat : a_aligned_beat;
  assign gb_b_beat = b_misaligned ? b_misaligned_beat : b_aligned_beat;

endmodule
