// Check byte of the (72,64) extended Hamming code.
module lrc_secded_encode
  import lrc_pkg::*;
(
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  assign check = secded_check(data);

endmodule
