// Syndrome, class and single-bit correction of one (72,64) codeword.
module lrc_secded_decode
  import lrc_pkg::*;
(
  input  logic [BEAT_WIDTH-1:0] codeword,   // {check byte, data}
  output logic [DATA_WIDTH-1:0] data,
  output logic [1:0]            ecc_class,
  output logic [7:0]            syndrome    // {overall parity, position}
);

  logic [DATA_WIDTH-1:0]  received;
  logic [CHECK_WIDTH-1:0] check;
  logic [6:0]             position;
  logic                   parity;
  logic [DATA_WIDTH-1:0]  flip;

  assign received = codeword[DATA_WIDTH-1:0];
  assign check = codeword[BEAT_WIDTH-1:DATA_WIDTH];

  // SYNDROME
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      position[j] = check[j] ^ ^(received & CHECK_MASKS[j]);
    end
  end

  assign parity = ^codeword;

  // CORRECTION
  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++) begin
      flip[i] = parity & (position == DATA_POSITIONS[i]);
    end
  end

  assign data = received ^ flip;

  // CLASS
  // Positions above 71 do not exist, so an odd count there is uncorrectable.
  always_comb begin
    if (!parity && position == 7'd0) begin
      ecc_class = CLASS_CLEAN;
    end else if (parity && position < 7'd72) begin
      ecc_class = CLASS_CORRECTED;
    end else begin
      ecc_class = CLASS_UNCORRECTABLE;
    end
  end

  assign syndrome = {parity, position};

endmodule
