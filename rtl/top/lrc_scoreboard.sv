// Tracked-burst scoreboard: arrival marks per channel and the intake stamp of every tag.
module lrc_scoreboard #(
  parameter int TRACKED_BURSTS = 256
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [5:0] tick,             // time in units of 64 cycles

  // write ports
  input  logic       stamp_valid,      // allocation
  input  logic [7:0] stamp_tag,
  input  logic       arrive_a_valid,   // half-0 beat of channel A captured in the slices
  input  logic [7:0] arrive_a_tag,
  input  logic       arrive_b_valid,
  input  logic [7:0] arrive_b_tag,
  input  logic       clear_valid,      // free, or the head going into retry
  input  logic [7:0] clear_tag,

  // read ports
  input  logic [7:0] probe_tag,
  output logic       probe_arrived_a,
  output logic       probe_arrived_b,
  input  logic [7:0] watch_tag,
  output logic [5:0] watch_stamp
);

  localparam int INDEX_WIDTH = $clog2(TRACKED_BURSTS);

  logic [TRACKED_BURSTS-1:0]      arrived_a;
  logic [TRACKED_BURSTS-1:0]      arrived_b;
  logic [TRACKED_BURSTS-1:0][5:0] stamp;

  // ENTRIES
  // The stamp of an entry is only written at allocation, so its clock gate
  // opens for that alone and the stamp flops need no hold path.
  for (genvar entry = 0; entry < TRACKED_BURSTS; entry++) begin : g_entry
    logic       stamp_clk;
    logic [5:0] entry_stamp;
    logic set_a;
    logic set_b;
    logic clear;

    assign set_a = arrive_a_valid & (arrive_a_tag == 8'(entry));
    assign set_b = arrive_b_valid & (arrive_b_tag == 8'(entry));
    assign clear = clear_valid & (clear_tag == 8'(entry));

    lrc_clock_gate u_stamp_gate (
      .clk         (clk_core),
      .enable      (stamp_valid & (stamp_tag == 8'(entry))),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_stamp <= '0;
      end else begin
        entry_stamp <= tick;
      end
    end

    assign stamp[entry] = entry_stamp;

    // A mark set in the cycle of a clear wins, since a clear always comes
    // before the arrivals that it waits for.
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        arrived_a[entry] <= 1'b0;
        arrived_b[entry] <= 1'b0;
      end else begin
        arrived_a[entry] <= set_a | arrived_a[entry] & ~clear;
        arrived_b[entry] <= set_b | arrived_b[entry] & ~clear;
      end
    end
  end

  // READ PORTS
  // Tags stay below TRACKED_BURSTS, so the upper tag bit is unused below 256.
  assign probe_arrived_a = arrived_a[probe_tag[INDEX_WIDTH-1:0]];
  assign probe_arrived_b = arrived_b[probe_tag[INDEX_WIDTH-1:0]];
  assign watch_stamp = stamp[watch_tag[INDEX_WIDTH-1:0]];

endmodule
