// SRAM output registers and the SEC-DED decode stage of one channel.
module lrc_slice_read
  import lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   low_read_done,     // beat-k and check SRAMs were read last cycle
  input  logic                   high_read_done,    // beat-k+4 SRAM was read last cycle
  input  logic [DATA_WIDTH-1:0]  low_rdata,
  input  logic [DATA_WIDTH-1:0]  high_rdata,
  input  logic [15:0]            check_rdata,
  input  logic                   decode_enable,
  input  logic                   decode_high,       // decode the beat-k+4 word this cycle
  output logic [DATA_WIDTH-1:0]  word,
  output logic [1:0]             ecc_class,
  output logic [7:0]             syndrome
);

  logic [DATA_WIDTH-1:0]  low_q;
  logic [DATA_WIDTH-1:0]  high_q;
  logic [15:0]            check_q;
  logic                   low_clk;
  logic                   high_clk;
  logic                   decode_clk;
  logic [BEAT_WIDTH-1:0]  codeword;
  logic [DATA_WIDTH-1:0]  decoded_word;
  logic [1:0]             decoded_class;
  logic [7:0]             decoded_syndrome;

  // SRAM OUTPUT REGISTERS
  // Nothing but the clock gate sits in front of these, because the SRAM read
  // access takes more than half of the cycle.
  lrc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_read_done),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
      check_q <= '0;
    end else begin
      low_q <= low_rdata;
      check_q <= check_rdata;
    end
  end

  lrc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_read_done),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q <= '0;
    end else begin
      high_q <= high_rdata;
    end
  end

  // DECODE
  assign codeword = decode_high ? {check_q[15:8], high_q} : {check_q[7:0], low_q};

  lrc_secded_decode u_decode (
    .codeword  (codeword),
    .data      (decoded_word),
    .ecc_class (decoded_class),
    .syndrome  (decoded_syndrome)
  );

  lrc_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      ecc_class <= CLASS_CLEAN;
      syndrome <= '0;
    end else begin
      word <= decoded_word;
      ecc_class <= decoded_class;
      syndrome <= decoded_syndrome;
    end
  end

endmodule
