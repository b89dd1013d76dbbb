// AXI IDs and retry addresses of the bursts from the release pointer on, in tag order.
module lrc_id_queue (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        push,
  input  logic [7:0]  push_id,
  input  logic [31:0] push_addr,
  input  logic        push_bad,        // descriptor parity error
  input  logic        pop,
  input  logic        trim,            // keep the head entry alone
  output logic [1:0]  occupied,        // head and next entry
  output logic [7:0]  head_id,
  output logic [31:0] head_addr,
  output logic        head_bad
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0][7:0]  id;
  logic [DEPTH-1:0][31:0] addr;
  logic [DEPTH-1:0]       bad;
  logic [DEPTH-1:0]       kept;
  logic [DEPTH-1:0]       shifted;
  logic [DEPTH-1:0]       filled;

  // The queue shifts toward entry 0 on a pop and fills the first free entry.
  assign kept = trim ? {{(DEPTH - 1){1'b0}}, valid[0]} : valid;
  assign shifted = pop ? kept >> 1 : kept;
  assign filled = shifted | {shifted[DEPTH-2:0], 1'b1} & {DEPTH{push}};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      id <= '0;
      addr <= '0;
      bad <= '0;
    end else begin
      valid <= filled;
      for (int i = 0; i < DEPTH; i++) begin
        if (filled[i] & ~shifted[i]) begin
          id[i] <= push_id;
          addr[i] <= push_addr;
          bad[i] <= push_bad;
        end else if (pop & (i < DEPTH - 1)) begin
          id[i] <= id[(i + 1) % DEPTH];
          addr[i] <= addr[(i + 1) % DEPTH];
          bad[i] <= bad[(i + 1) % DEPTH];
        end
      end
    end
  end

  assign occupied = valid[1:0];
  assign head_id = id[0];
  assign head_addr = addr[0];
  assign head_bad = bad[0];

endmodule
