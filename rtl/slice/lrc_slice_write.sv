// Port control of one slice SRAM: reads win, a displaced write waits one cycle.
module lrc_slice_write
  import lrc_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 read_valid,
  input  logic [TAG_WIDTH-1:0] read_tag,
  input  logic                 write_valid,
  input  logic [TAG_WIDTH-1:0] write_tag,
  input  logic [WIDTH-1:0]     write_data,
  output logic                 sram_enable,
  output logic                 sram_write,
  output logic [TAG_WIDTH-1:0] sram_address,
  output logic [WIDTH-1:0]     sram_wdata
);

  logic                 hold_valid;
  logic [TAG_WIDTH-1:0] hold_tag;
  logic [WIDTH-1:0]     hold_data;
  logic                 hold_clk;
  logic                 hold_load;
  logic                 pending_valid;
  logic [TAG_WIDTH-1:0] pending_tag;
  logic                 write_through;
  logic                 write_now;

  // PENDING WRITE
  assign pending_valid = hold_valid | write_valid;
  assign pending_tag = hold_valid ? hold_tag : write_tag;

  // A read of the address being written takes the new word by write-through
  // instead of displacing the write, so a read may follow the last beat of its
  // burst without waiting for the write slot.
  assign write_through = read_valid & pending_valid & (pending_tag == read_tag);
  assign write_now = pending_valid & (~read_valid | write_through);

  // SRAM PINS
  assign sram_enable = read_valid | pending_valid;
  assign sram_write = write_now;
  assign sram_address = read_valid ? read_tag : pending_tag;
  assign sram_wdata = hold_valid ? hold_data : write_data;

  // HOLD REGISTER
  assign hold_load = write_valid & ~hold_valid & ~write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= pending_valid & ~write_now;
    end
  end

  lrc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_tag <= '0;
      hold_data <= '0;
    end else begin
      hold_tag <= write_tag;
      hold_data <= write_data;
    end
  end

endmodule
