// Capture register of one channel's gearbox beat and the early check byte.
module lrc_slice_capture
  import lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   beat_valid,
  input  logic                   beat_half,
  input  logic [TAG_WIDTH-1:0]   beat_tag,
  input  logic [BEAT_WIDTH-1:0]  beat,
  output logic                   captured_valid,
  output logic                   captured_half,
  output logic [TAG_WIDTH-1:0]   captured_tag,
  output logic [BEAT_WIDTH-1:0]  captured_beat,
  output logic [CHECK_WIDTH-1:0] check_low        // check byte of the last half-0 beat
);

  logic check_clk;
  logic check_enable;

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= beat_valid;
    end
  end

  // BEAT
  // Taken at every clk_core edge, valid or not. beat_valid comes from the
  // gearbox's clk_phy registers, and a clock gate here would put that
  // crossing at the gate's clock pin, above the leaves (RV-3 in the design
  // review). An enable multiplexer is not allowed in front of this register.
  // Every load and SRAM write enable that uses these bits is qualified by
  // captured_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_half <= 1'b0;
      captured_tag <= '0;
      captured_beat <= '0;
    end else begin
      captured_half <= beat_half;
      captured_tag <= beat_tag;
      captured_beat <= beat;
    end
  end

  // EARLY CHECK BYTE
  // Both check bytes of a burst go into the check SRAM in one word, so the
  // half-0 byte waits here for the half-1 beat.
  assign check_enable = captured_valid & ~captured_half;

  lrc_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_low <= '0;
    end else begin
      check_low <= captured_beat[BEAT_WIDTH-1:DATA_WIDTH];
    end
  end

endmodule
