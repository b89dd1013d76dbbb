// AXI4 read-data port: a two-entry skid buffer whose head drives the port.
module lrc_axi_out (
  input  logic         clk_core,
  input  logic         rst_n,               // block reset
  input  logic         clear,

  // beat from the release logic
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [31:0]  push_user,
  input  logic [7:0]   push_id,
  input  logic [1:0]   push_resp,
  input  logic         push_last,
  output logic         room_next,

  // AXI4 R
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [31:0]  axi_ruser,
  output logic [7:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam int BEAT_WIDTH = 256 + 32 + 8 + 2 + 1;

  logic [BEAT_WIDTH-1:0] beat_in;
  logic [BEAT_WIDTH-1:0] beat_out;

  assign beat_in = {push_data, push_user, push_id, push_resp, push_last};

  // The port registers clear synchronously, so every change at the port
  // follows a clk_core edge over a timed path. The block reset also clears
  // them directly, for power-up, when clk_core has no edge until the reset
  // ends. At any later block reset the synchronous clear has already acted
  // at the edge where the reset is asserted.
  lrc_skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_skid (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .clear     (clear),
    .push      (push),
    .push_data (beat_in),
    .out_valid (axi_rvalid),
    .out_data  (beat_out),
    .out_ready (axi_rready),
    .room_next (room_next)
  );

  assign {axi_rdata, axi_ruser, axi_rid, axi_rresp, axi_rlast} = beat_out;

endmodule
