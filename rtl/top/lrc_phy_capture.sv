// PHY pin registers of one channel and the two delayed copies the gearbox selects from.
module lrc_phy_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         phy_valid,
  input  logic [143:0] phy_data,
  output logic         pin_valid,
  output logic [143:0] pin_data,
  output logic [143:0] delay1_data,
  output logic [143:0] delay2_data
);

  logic delay_clk;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data <= '0;
    end else begin
      pin_valid <= phy_valid;
      pin_data <= phy_data;
    end
  end

  // DELAYED COPIES
  // Both copies shift only while the pin register holds a valid cycle. The
  // gearbox selects a copy only inside a burst, whose four valid cycles keep
  // both copies shifting, so idle cycles may leave stale contents behind.
  lrc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_data <= '0;
      delay2_data <= '0;
    end else begin
      delay1_data <= pin_data;
      delay2_data <= delay1_data;
    end
  end

endmodule
