// Descriptor store: AXI ID and retry address of every tag, with byte parity.
module lrc_desc_store (
  input  logic        clk_core,
  input  logic        rst_n,

  // allocation
  input  logic        write_valid,
  input  logic [7:0]  write_tag,
  input  logic [7:0]  write_id,
  input  logic [31:0] write_addr,

  // lookup, at most one every two cycles
  input  logic        read_valid,
  input  logic [7:0]  read_tag,
  output logic        result_valid,     // two cycles after read_valid
  output logic [7:0]  result_id,
  output logic [31:0] result_addr,
  output logic        result_parity_error
);

  logic        hold_valid;
  logic [7:0]  hold_tag;
  logic [47:0] hold_word;
  logic [47:0] write_word;
  logic [4:0]  write_parity;
  logic        write_now;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] sram_wdata;
  logic [47:0] sram_rdata;
  logic        read_pending;
  logic [47:0] read_word;
  logic [4:0]  read_parity;

  // WRITE WORD
  // Parity bit k makes byte k of {addr, id} even. The three spare bits stay 0.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      write_parity[k] = ^({write_addr, write_id} >> (8 * k) & 40'hff);
    end
  end

  assign write_word = {3'b000, write_parity, write_addr, write_id};

  // HOLD REGISTER
  // A read takes the SRAM in its cycle and the write waits one cycle here.
  // Lookups and allocations each come at most every other cycle, so the
  // register is always empty again before the next allocation.
  assign write_now = hold_valid | write_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_tag <= '0;
      hold_word <= '0;
    end else if (read_valid) begin
      hold_valid <= write_now;
      if (write_valid) begin
        hold_tag <= write_tag;
        hold_word <= write_word;
      end
    end else begin
      hold_valid <= hold_valid & write_valid;
      if (hold_valid & write_valid) begin
        hold_tag <= write_tag;
        hold_word <= write_word;
      end
    end
  end

  // SRAM PORT
  assign sram_enable = read_valid | write_now;
  assign sram_write = ~read_valid & write_now;
  assign sram_address = read_valid ? read_tag : hold_valid ? hold_tag : write_tag;
  assign sram_wdata = hold_valid ? hold_word : write_word;

  lrc_sram_256x48 u_sram (
    .clk     (clk_core),
    .enable  (sram_enable),
    .write   (sram_write),
    .address (sram_address),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // READ REGISTER
  // The SRAM output is registered with no logic in front of it.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      result_valid <= 1'b0;
      read_word <= '0;
    end else begin
      read_pending <= read_valid;
      result_valid <= read_pending;
      if (read_pending) begin
        read_word <= sram_rdata;
      end
    end
  end

  // PARITY CHECK
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_parity[k] = ^(read_word[39:0] >> (8 * k) & 40'hff) ^ read_word[40 + k];
    end
  end

  assign result_id = read_word[7:0];
  assign result_addr = read_word[39:8];
  assign result_parity_error = |read_parity;

endmodule
