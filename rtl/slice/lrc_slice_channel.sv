// Storage and decode of one channel's copy in a slice.
module lrc_slice_channel
  import lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   beat_valid,
  input  logic                   beat_half,
  input  logic [TAG_WIDTH-1:0]   beat_tag,
  input  logic [BEAT_WIDTH-1:0]  beat,
  input  logic                   low_read,          // command cycle: read beat k and check bytes
  input  logic [TAG_WIDTH-1:0]   low_tag,
  input  logic                   high_read,         // cycle after the command: read beat k+4
  input  logic [TAG_WIDTH-1:0]   high_tag,
  input  logic                   low_read_done,
  input  logic                   high_read_done,
  input  logic                   decode_enable,
  input  logic                   decode_high,
  output logic [DATA_WIDTH-1:0]  word,
  output logic [1:0]             ecc_class,
  output logic [7:0]             syndrome
);

  logic                   captured_valid;
  logic                   captured_half;
  logic [TAG_WIDTH-1:0]   captured_tag;
  logic [BEAT_WIDTH-1:0]  captured_beat;
  logic [CHECK_WIDTH-1:0] check_low;
  logic                   low_write;
  logic                   high_write;

  logic                   low_enable;
  logic                   low_sram_write;
  logic [TAG_WIDTH-1:0]   low_address;
  logic [DATA_WIDTH-1:0]  low_wdata;
  logic [DATA_WIDTH-1:0]  low_rdata;
  logic                   high_enable;
  logic                   high_sram_write;
  logic [TAG_WIDTH-1:0]   high_address;
  logic [DATA_WIDTH-1:0]  high_wdata;
  logic [DATA_WIDTH-1:0]  high_rdata;
  logic                   check_enable;
  logic                   check_sram_write;
  logic [TAG_WIDTH-1:0]   check_address;
  logic [15:0]            check_wdata;
  logic [15:0]            check_rdata;

  // CAPTURE
  lrc_slice_capture u_capture (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_half      (beat_half),
    .beat_tag       (beat_tag),
    .beat           (beat),
    .captured_valid (captured_valid),
    .captured_half  (captured_half),
    .captured_tag   (captured_tag),
    .captured_beat  (captured_beat),
    .check_low      (check_low)
  );

  assign low_write = captured_valid & ~captured_half;
  assign high_write = captured_valid & captured_half;

  // BEAT K
  lrc_slice_write #(.WIDTH(DATA_WIDTH)) u_low_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_valid   (low_read),
    .read_tag     (low_tag),
    .write_valid  (low_write),
    .write_tag    (captured_tag),
    .write_data   (captured_beat[DATA_WIDTH-1:0]),
    .sram_enable  (low_enable),
    .sram_write   (low_sram_write),
    .sram_address (low_address),
    .sram_wdata   (low_wdata)
  );

  lrc_sram_256x64 u_low_sram (
    .clk     (clk),
    .enable  (low_enable),
    .write   (low_sram_write),
    .address (low_address),
    .wdata   (low_wdata),
    .rdata   (low_rdata)
  );

  // BEAT K+4
  lrc_slice_write #(.WIDTH(DATA_WIDTH)) u_high_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_valid   (high_read),
    .read_tag     (high_tag),
    .write_valid  (high_write),
    .write_tag    (captured_tag),
    .write_data   (captured_beat[DATA_WIDTH-1:0]),
    .sram_enable  (high_enable),
    .sram_write   (high_sram_write),
    .sram_address (high_address),
    .sram_wdata   (high_wdata)
  );

  lrc_sram_256x64 u_high_sram (
    .clk     (clk),
    .enable  (high_enable),
    .write   (high_sram_write),
    .address (high_address),
    .wdata   (high_wdata),
    .rdata   (high_rdata)
  );

  // CHECK BYTES
  lrc_slice_write #(.WIDTH(16)) u_check_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_valid   (low_read),
    .read_tag     (low_tag),
    .write_valid  (high_write),
    .write_tag    (captured_tag),
    .write_data   ({captured_beat[BEAT_WIDTH-1:DATA_WIDTH], check_low}),
    .sram_enable  (check_enable),
    .sram_write   (check_sram_write),
    .sram_address (check_address),
    .sram_wdata   (check_wdata)
  );

  lrc_sram_256x16 u_check_sram (
    .clk     (clk),
    .enable  (check_enable),
    .write   (check_sram_write),
    .address (check_address),
    .wdata   (check_wdata),
    .rdata   (check_rdata)
  );

  // READ AND DECODE
  lrc_slice_read u_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .low_read_done  (low_read_done),
    .high_read_done (high_read_done),
    .low_rdata      (low_rdata),
    .high_rdata     (high_rdata),
    .check_rdata    (check_rdata),
    .decode_enable  (decode_enable),
    .decode_high    (decode_high),
    .word           (word),
    .ecc_class      (ecc_class),
    .syndrome       (syndrome)
  );

endmodule
