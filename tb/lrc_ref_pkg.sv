package lrc_ref_pkg;

  // CODES
  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int CLASS_CLEAN         = 0;
  localparam int CLASS_CORRECTED     = 1;
  localparam int CLASS_UNCORRECTABLE = 2;

  localparam int VERDICT_CLEAN       = 0;
  localparam int VERDICT_CORRECTED   = 1;
  localparam int VERDICT_ECC_SETTLED = 2;
  localparam int VERDICT_RETRY       = 3;
  localparam int VERDICT_VOTED       = 4;
  localparam int VERDICT_SPLIT       = 5;

  localparam int MAX_ATTEMPTS = 8;

  typedef logic [71:0]        beat_t;
  typedef logic [7:0][71:0]   burst_t;

  // One burst as it leaves the AXI port: beat b is data[256b+:256], user[32b+:32]
  typedef struct packed {
    logic [1:0]   resp;
    logic [511:0] data;
    logic [63:0]  user;
  } result_t;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL         = 8'h00;
  localparam logic [7:0] REG_RETRY_LIMIT  = 8'h04;
  localparam logic [7:0] REG_DEADLINE     = 8'h08;
  localparam logic [7:0] REG_STATUS       = 8'h0C;
  localparam logic [7:0] REG_IRQ_STATUS   = 8'h10;
  localparam logic [7:0] REG_IRQ_ENABLE   = 8'h14;
  localparam logic [7:0] REG_ERR_LOG      = 8'h18;
  localparam logic [7:0] REG_CNT_BURSTS   = 8'h20;
  localparam logic [7:0] REG_CNT_RETRIES  = 8'h24;
  localparam logic [7:0] REG_CNT_SLVERR   = 8'h28;
  localparam logic [7:0] REG_CNT_LOCKSTEP = 8'h2C;
  localparam logic [7:0] REG_SLICE_ECC    = 8'h30;
  localparam logic [7:0] REG_SLICE_VOTE   = 8'h40;
  localparam logic [7:0] REG_SLICE_LAST   = 8'h50;

  localparam logic [31:0] IRQ_LOCKSTEP      = 32'h1;
  localparam logic [31:0] IRQ_SLVERR        = 32'h2;
  localparam logic [31:0] IRQ_RETRY         = 32'h4;
  localparam logic [31:0] IRQ_UNCORRECTABLE = 32'h8;

  localparam int LOG_RETRY    = 1;
  localparam int LOG_SLVERR   = 2;
  localparam int LOG_DEADLINE = 3;
  localparam int LOG_FRAMING_A = 4;
  localparam int LOG_FRAMING_B = 5;
  localparam int LOG_FORCED   = 6;
  localparam int LOG_PROTOCOL = 7;

  // SEC-DED CODE
  // Position of data bit i: the i-th of 3..71 that is not a power of two.
  function automatic int data_position(int index);
    int count;
    count = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          return position;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [447:0] check_masks();
    logic [447:0] masks;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      int position;
      position = data_position(i);
      for (int j = 0; j < 7; j++)
        if (((position >> j) & 1) != 0)
          masks[64*j + i] = 1'b1;
    end
    return masks;
  endfunction

  localparam logic [447:0] CHECK_MASKS = check_masks();

  function automatic logic [7:0] ecc_check(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 7; j++)
      check[j] = ^(data & CHECK_MASKS[64*j +: 64]);
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic beat_t ecc_encode(logic [63:0] data);
    return {ecc_check(data), data};
  endfunction

  // Inverse of data_position for a position that is not a power of two
  function automatic int data_index(int position);
    int powers;
    powers = 0;
    for (int j = 0; j < 7; j++)
      if ((1 << j) <= position)
        powers++;
    return position - 1 - powers;
  endfunction

  function automatic void ecc_decode(input beat_t beat, output logic [63:0] data, output int class_code,
                                     output logic [6:0] syndrome);
    logic parity;
    for (int j = 0; j < 7; j++)
      syndrome[j] = beat[64 + j] ^ (^(beat[63:0] & CHECK_MASKS[64*j +: 64]));
    parity = ^beat;
    data = beat[63:0];
    if (syndrome == 0 && !parity) begin
      class_code = CLASS_CLEAN;
    end else if (parity && syndrome <= 71) begin
      class_code = CLASS_CORRECTED;
      if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0)
        data[data_index(int'(syndrome))] = ~data[data_index(int'(syndrome))];
    end else begin
      class_code = CLASS_UNCORRECTABLE;
    end
  endfunction

  function automatic logic [63:0] corrected_word(beat_t beat);
    logic [63:0] data;
    int          class_code;
    logic [6:0]  syndrome;
    ecc_decode(beat, data, class_code, syndrome);
    return data;
  endfunction

  function automatic int ecc_class(beat_t beat);
    logic [63:0] data;
    int          class_code;
    logic [6:0]  syndrome;
    ecc_decode(beat, data, class_code, syndrome);
    return class_code;
  endfunction

  // WORD COMPARE
  function automatic int compare_word(input beat_t copy_a, input beat_t copy_b, output logic [63:0] word);
    logic [63:0] data_a;
    logic [63:0] data_b;
    int          class_a;
    int          class_b;
    logic [6:0]  syndrome;
    ecc_decode(copy_a, data_a, class_a, syndrome);
    ecc_decode(copy_b, data_b, class_b, syndrome);
    word = data_a;
    if (class_a != CLASS_UNCORRECTABLE && class_b != CLASS_UNCORRECTABLE) begin
      if (data_a != data_b)
        return VERDICT_RETRY;
      return (class_a == CLASS_CLEAN && class_b == CLASS_CLEAN) ? VERDICT_CLEAN : VERDICT_CORRECTED;
    end
    if (class_a == CLASS_UNCORRECTABLE && class_b == CLASS_UNCORRECTABLE)
      return VERDICT_RETRY;
    if (class_a == CLASS_UNCORRECTABLE)
      word = data_b;
    return VERDICT_ECC_SETTLED;
  endfunction

  // Bitwise vote over two pairs. A two-two split takes the newer pair's channel A bit.
  function automatic bit vote_word(input logic [63:0] old_a, input logic [63:0] old_b,
                                   input logic [63:0] new_a, input logic [63:0] new_b,
                                   output logic [63:0] word);
    bit split;
    split = 0;
    for (int i = 0; i < 64; i++) begin
      int ones;
      ones = int'(old_a[i]) + int'(old_b[i]) + int'(new_a[i]) + int'(new_b[i]);
      if (ones >= 3)
        word[i] = 1'b1;
      else if (ones <= 1)
        word[i] = 1'b0;
      else begin
        word[i] = new_a[i];
        split = 1;
      end
    end
    return split;
  endfunction

  function automatic result_t pack_result(logic [1:0] resp, logic [7:0][63:0] words);
    result_t result;
    result.resp = resp;
    for (int beat = 0; beat < 8; beat++) begin
      result.data[64*beat +: 64] = words[beat];
      result.user[8*beat +: 8]   = ecc_check(words[beat]);
    end
    return result;
  endfunction

  // Bursts ended by a loss of lockstep carry zero data and zero check bytes
  function automatic result_t resync_result();
    result_t result;
    result = '0;
    result.resp = RESP_SLVERR;
    return result;
  endfunction

  // BURST OUTCOME
  // Returns 0 with the outcome in result once the copies received so far settle the burst, or the
  // number of copies that must exist before it can settle (a retry is owed).
  function automatic int burst_outcome(input burst_t copies_a [MAX_ATTEMPTS], input burst_t copies_b [MAX_ATTEMPTS],
                                       input int count, input int retry_limit, output result_t result,
                                       output int retries);
    logic [7:0][63:0] words;
    bit               retry;
    retry = 0;
    retries = 0;
    result = '0;
    for (int beat = 0; beat < 8; beat++)
      if (compare_word(copies_a[0][beat], copies_b[0][beat], words[beat]) == VERDICT_RETRY)
        retry = 1;
    if (!retry) begin
      result = pack_result(RESP_OKAY, words);
      return 0;
    end

    for (int attempt = 1; attempt < MAX_ATTEMPTS; attempt++) begin
      bit split;
      if (attempt >= count)
        return attempt + 1;
      retries = attempt;
      split = 0;
      for (int beat = 0; beat < 8; beat++)
        if (vote_word(corrected_word(copies_a[attempt - 1][beat]), corrected_word(copies_b[attempt - 1][beat]),
                      corrected_word(copies_a[attempt][beat]), corrected_word(copies_b[attempt][beat]),
                      words[beat]))
          split = 1;
      if (!split) begin
        result = pack_result(RESP_OKAY, words);
        return 0;
      end
      if (attempt >= retry_limit) begin
        result = pack_result(RESP_SLVERR, words);
        return 0;
      end
    end
    return MAX_ATTEMPTS + 1;
  endfunction

  // Worst verdict of a slice over its two words in the first read (for the slice counters)
  function automatic int slice_read_verdict(input burst_t copy_a, input burst_t copy_b, input int slice);
    logic [63:0] word;
    int          low;
    int          high;
    low  = compare_word(copy_a[slice], copy_b[slice], word);
    high = compare_word(copy_a[slice + 4], copy_b[slice + 4], word);
    return (low > high) ? low : high;
  endfunction

  // REGISTERS
  function automatic logic [31:0] register_reset(logic [7:0] offset);
    case (offset)
      REG_CTRL:        return 32'h1;
      REG_RETRY_LIMIT: return 32'd3;
      REG_DEADLINE:    return 32'd12;
      default:         return 32'h0;
    endcase
  endfunction

  // Value that a write leaves in a read-write register
  function automatic logic [31:0] register_written(logic [7:0] offset, logic [31:0] value);
    case (offset)
      REG_CTRL:        return {31'd0, value[0]};
      REG_RETRY_LIMIT: return (value[2:0] < 3'd2) ? 32'd2 : {29'd0, value[2:0]};
      REG_DEADLINE:    return (value[4:0] < 5'd8) ? 32'd8 : {27'd0, value[4:0]};
      REG_IRQ_ENABLE:  return {28'd0, value[3:0]};
      default:         return 32'h0;
    endcase
  endfunction

  function automatic bit register_exists(logic [7:0] offset);
    if (offset[1:0] != 2'b00)
      return 0;
    if (offset <= REG_ERR_LOG || (offset >= REG_CNT_BURSTS && offset <= 8'h5C))
      return 1;
    return 0;
  endfunction

  function automatic bit register_writable(logic [7:0] offset);
    return offset == REG_CTRL || offset == REG_RETRY_LIMIT || offset == REG_DEADLINE ||
           offset == REG_IRQ_ENABLE || offset == REG_IRQ_STATUS;
  endfunction

  // TEST DATA
  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value ^ (value >> 33);
    value = value * 64'hff51afd7ed558ccd;
    value = value ^ (value >> 33);
    value = value * 64'hc4ceb9fe1a85ec53;
    value = value ^ (value >> 33);
    return value;
  endfunction

  // Memory contents: a word per address, version and beat
  // From SPARSE_BASE up the memory reads as zeros, except the last line of each 4 KiB page, which holds
  // data in the one word that bits 14:12 of the address name. Neighbouring lines there differ in one word
  // at most, as in a zeroed buffer.
  localparam logic [31:0] SPARSE_BASE = 32'h8000_0000;

  function automatic logic [63:0] memory_word(logic [31:0] address, int version, int beat);
    if (address >= SPARSE_BASE && (address[11:6] != 6'h3F || beat != int'(address[14:12])))
      return '0;
    return mix64({address, 8'(version), 16'h5a3c, 8'(beat)});
  endfunction

endpackage
