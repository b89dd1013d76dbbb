// Two-entry output skid buffer whose ready input drives the entry enables.
module lrc_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,       // synchronous, ahead of every load
  input  logic             push,        // only while room was given for this cycle
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             room_next    // a push is allowed in the next cycle
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             head_load;
  logic             spare_load;
  logic [1:0]       count_next;

  // ENABLES
  // out_ready comes straight from the port. It reaches these enables and
  // room_next over a timed path, never through a register.
  assign take = out_valid & out_ready;
  assign head_load = ~out_valid | take;

  // A clear also stops the spare load, so no data register loads while the
  // logic that pushes is being reset.
  assign spare_load = (push & ~head_load | push & spare_valid) & ~clear;

  assign count_next = 2'(out_valid) + 2'(spare_valid) + 2'(push) - 2'(take);
  assign room_next = count_next < 2'd2;

  // HEAD ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (head_load) begin
      out_valid <= spare_valid | push;
      out_data <= spare_valid ? spare_data : push_data;
    end
  end

  // SPARE ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (clear) begin
      spare_valid <= 1'b0;
    end else if (head_load) begin
      spare_valid <= spare_valid & push;
    end else begin
      spare_valid <= spare_valid | push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else if (spare_load) begin
      spare_data <= push_data;
    end
  end

endmodule
