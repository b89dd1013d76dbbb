// Codes, widths and the (72,64) SEC-DED code shared by the slice and the top.
package lrc_pkg;

  // WIDTHS
  localparam int TAG_WIDTH   = 8;
  localparam int DATA_WIDTH  = 64;
  localparam int CHECK_WIDTH = 8;
  localparam int BEAT_WIDTH  = DATA_WIDTH + CHECK_WIDTH;

  // SLICE COMMANDS
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_VOTE = 2'd2;

  // ECC CLASSES
  localparam logic [1:0] CLASS_CLEAN         = 2'd0;
  localparam logic [1:0] CLASS_CORRECTED     = 2'd1;
  localparam logic [1:0] CLASS_UNCORRECTABLE = 2'd2;

  // VERDICTS
  localparam logic [2:0] VERDICT_CLEAN       = 3'd0;
  localparam logic [2:0] VERDICT_CORRECTED   = 3'd1;
  localparam logic [2:0] VERDICT_ECC_SETTLED = 3'd2;
  localparam logic [2:0] VERDICT_RETRY       = 3'd3;
  localparam logic [2:0] VERDICT_VOTED       = 3'd4;
  localparam logic [2:0] VERDICT_SPLIT       = 3'd5;

  // SLICE OUTPUT FIFO ENTRY
  typedef struct packed {
    logic [DATA_WIDTH-1:0]  low_word;       // beat k
    logic [CHECK_WIDTH-1:0] low_check;
    logic [DATA_WIDTH-1:0]  high_word;      // beat k+4
    logic [CHECK_WIDTH-1:0] high_check;
    logic [2:0]             verdict;
    logic [1:0]             class_a;
    logic [1:0]             class_b;
  } slice_entry_t;

  // CODE TABLES
  // Data bit i sits at the i-th position of 3..71 that is not a power of two.
  function automatic logic [DATA_WIDTH-1:0][6:0] build_positions();
    logic [DATA_WIDTH-1:0][6:0] positions;
    int index;
    index = 0;
    positions = '0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [DATA_WIDTH-1:0][6:0] DATA_POSITIONS = build_positions();

  function automatic logic [6:0][DATA_WIDTH-1:0] build_check_masks();
    logic [6:0][DATA_WIDTH-1:0] masks;
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < DATA_WIDTH; i++) begin
        masks[j][i] = DATA_POSITIONS[i][j];
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][DATA_WIDTH-1:0] CHECK_MASKS = build_check_masks();

  // ENCODER
  function automatic logic [CHECK_WIDTH-1:0] secded_check(logic [DATA_WIDTH-1:0] data);
    logic [CHECK_WIDTH-1:0] check;
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(data & CHECK_MASKS[j]);
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

endpackage
