// Core and configuration side of the top: scoreboard, sequencer, descriptors, AXI4 R and registers.
module lrc_control #(
  parameter int TRACKED_BURSTS = 256
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_phy_n,           // block reset, for the AXI R registers at power-up
  input  logic         axi_clear,           // synchronous clear of the AXI R output registers
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  input  logic         core_phase_cfg,

  // arrivals, the gearbox control of the slices
  input  logic         arr_a_valid,
  input  logic         arr_a_half,
  input  logic [7:0]   arr_a_tag,
  input  logic         arr_b_valid,
  input  logic         arr_b_half,
  input  logic [7:0]   arr_b_tag,
  input  logic         a_stream_owed,
  input  logic         b_stream_owed,

  // descriptor intake
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_tag,
  input  logic [7:0]   alloc_id,
  input  logic [31:0]  alloc_addr,

  // phy side state
  input  logic         fault_valid,
  input  logic [2:0]   fault_kind,
  input  logic [2:0]   epoch,
  input  logic [8:0]   tags_in_use,

  // to the phy side
  output logic         free_valid,
  output logic         retry_push,
  output logic [7:0]   retry_tag,
  output logic [31:0]  retry_addr,
  input  logic         retry_busy,
  output logic         resync_start,
  output logic         resync_active,
  output logic         resync_done,
  output logic         intake_enable,

  // slices
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [7:0]   cmd_tag,
  output logic         cmd_slot,
  output logic         flush,
  output logic         pop,
  input  logic [3:0]   out_valid,
  input  logic [3:0]   out_half,
  input  logic [255:0] out_data,
  input  logic [31:0]  out_check,
  input  logic [11:0]  out_verdict,
  input  logic [7:0]   out_class_a,
  input  logic [7:0]   out_class_b,
  input  logic [3:0]   load_done,
  input  logic [255:0] log_counts,
  input  logic [31:0]  log_last_tag,
  input  logic [31:0]  log_last_syndrome,

  // AXI4 R
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [31:0]  axi_ruser,
  output logic [7:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // AXI4-Lite
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [7:0]   cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [7:0]   cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq
);

  // PHY-SIDE INPUT REGISTERS
  // These come from clk_phy registers in the south strip and have one clk_phy
  // cycle to cross the slice row, so each is caught by a bare register here.
  // A copy counts as arrived while its half-0 beat is in the slice capture
  // register. A READ issued then meets the half-1 write at the check SRAM in
  // the next cycle and takes the word by write-through.
  logic        arrive_a_valid;
  logic [7:0]  arrive_a_tag;
  logic        arrive_b_valid;
  logic [7:0]  arrive_b_tag;
  logic        stream_owed_a;
  logic        stream_owed_b;
  logic        intake_valid;
  logic [7:0]  intake_tag;
  logic [7:0]  intake_id;
  logic [31:0] intake_addr;
  logic        fault_seen;
  logic [2:0]  fault_seen_kind;
  logic [2:0]  epoch_seen;
  logic [8:0]  tags_in_use_seen;
  logic        retry_busy_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arrive_a_valid <= 1'b0;
      arrive_a_tag <= '0;
      arrive_b_valid <= 1'b0;
      arrive_b_tag <= '0;
      stream_owed_a <= 1'b0;
      stream_owed_b <= 1'b0;
      intake_valid <= 1'b0;
      intake_tag <= '0;
      intake_id <= '0;
      intake_addr <= '0;
      fault_seen <= 1'b0;
      fault_seen_kind <= '0;
      epoch_seen <= '0;
      tags_in_use_seen <= '0;
      retry_busy_seen <= 1'b0;
    end else begin
      arrive_a_valid <= arr_a_valid & ~arr_a_half;
      arrive_a_tag <= arr_a_tag;
      arrive_b_valid <= arr_b_valid & ~arr_b_half;
      arrive_b_tag <= arr_b_tag;
      stream_owed_a <= a_stream_owed;
      stream_owed_b <= b_stream_owed;
      intake_valid <= alloc_valid;
      intake_tag <= alloc_tag;
      intake_id <= alloc_id;
      intake_addr <= alloc_addr;
      fault_seen <= fault_valid;
      fault_seen_kind <= fault_kind;
      epoch_seen <= epoch;
      tags_in_use_seen <= tags_in_use;
      retry_busy_seen <= retry_busy;
    end
  end

  // SCOREBOARD
  logic [5:0] tick;
  logic       clear_valid;
  logic [7:0] clear_tag;
  logic [7:0] probe_tag;
  logic       probe_arrived_a;
  logic       probe_arrived_b;
  logic [7:0] watch_tag;
  logic [5:0] watch_stamp;

  lrc_scoreboard #(
    .TRACKED_BURSTS (TRACKED_BURSTS)
  ) u_scoreboard (
    .clk_core        (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .tick            (tick),
    .stamp_valid     (intake_valid),
    .stamp_tag       (intake_tag),
    .arrive_a_valid  (arrive_a_valid),
    .arrive_a_tag    (arrive_a_tag),
    .arrive_b_valid  (arrive_b_valid),
    .arrive_b_tag    (arrive_b_tag),
    .clear_valid     (clear_valid),
    .clear_tag       (clear_tag),
    .probe_tag       (probe_tag),
    .probe_arrived_a (probe_arrived_a),
    .probe_arrived_b (probe_arrived_b),
    .watch_tag       (watch_tag),
    .watch_stamp     (watch_stamp)
  );

  // DESCRIPTORS
  logic        lookup_valid;
  logic [7:0]  lookup_tag;
  logic        result_valid;
  logic [7:0]  result_id;
  logic [31:0] result_addr;
  logic        result_parity_error;

  lrc_desc_store u_desc_store (
    .clk_core            (clk_core),
    .rst_n               (rst_core_n),
    .write_valid         (intake_valid),
    .write_tag           (intake_tag),
    .write_id            (intake_id),
    .write_addr          (intake_addr),
    .read_valid          (lookup_valid),
    .read_tag            (lookup_tag),
    .result_valid        (result_valid),
    .result_id           (result_id),
    .result_addr         (result_addr),
    .result_parity_error (result_parity_error)
  );

  // SEQUENCER
  logic [2:0] retry_limit_field;
  logic [4:0] deadline_field;
  logic       force_resync;
  logic       push;
  logic       push_blank;
  logic [7:0] push_id;
  logic [1:0] push_resp;
  logic       push_last;
  logic       room_next;
  logic       event_release;
  logic       event_slverr;
  logic       event_retry;
  logic       event_lockstep;
  logic       event_uncorrectable;
  logic       log_valid;
  logic [2:0] log_kind;
  logic [7:0] log_tag;
  logic [2:0] log_epoch;
  logic       retry_active;

  lrc_sequencer #(
    .TRACKED_BURSTS (TRACKED_BURSTS)
  ) u_sequencer (
    .clk_core            (clk_core),
    .rst_n               (rst_core_n),
    .core_phase_cfg      (core_phase_cfg),
    .alloc_valid         (intake_valid),
    .arrive_a_valid      (arrive_a_valid),
    .arrive_a_tag        (arrive_a_tag),
    .arrive_b_valid      (arrive_b_valid),
    .arrive_b_tag        (arrive_b_tag),
    .stream_owed_a       (stream_owed_a),
    .stream_owed_b       (stream_owed_b),
    .fault_valid         (fault_seen),
    .fault_kind          (fault_seen_kind),
    .epoch               (epoch_seen),
    .retry_busy          (retry_busy_seen),
    .retry_limit         (retry_limit_field),
    .deadline            (deadline_field),
    .force_resync        (force_resync),
    .tick                (tick),
    .clear_valid         (clear_valid),
    .clear_tag           (clear_tag),
    .probe_tag           (probe_tag),
    .probe_arrived_a     (probe_arrived_a),
    .probe_arrived_b     (probe_arrived_b),
    .watch_tag           (watch_tag),
    .watch_stamp         (watch_stamp),
    .lookup_valid        (lookup_valid),
    .lookup_tag          (lookup_tag),
    .result_valid        (result_valid),
    .result_id           (result_id),
    .result_addr         (result_addr),
    .result_parity_error (result_parity_error),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_tag             (cmd_tag),
    .cmd_slot            (cmd_slot),
    .flush               (flush),
    .pop                 (pop),
    .out_valid           (out_valid),
    .out_half            (out_half),
    .out_verdict         (out_verdict),
    .out_class_a         (out_class_a),
    .out_class_b         (out_class_b),
    .load_done           (load_done),
    .push                (push),
    .push_blank          (push_blank),
    .push_id             (push_id),
    .push_resp           (push_resp),
    .push_last           (push_last),
    .room_next           (room_next),
    .free_valid          (free_valid),
    .retry_push          (retry_push),
    .retry_tag           (retry_tag),
    .retry_addr          (retry_addr),
    .resync_start        (resync_start),
    .resync_active       (resync_active),
    .resync_done         (resync_done),
    .event_release       (event_release),
    .event_slverr        (event_slverr),
    .event_retry         (event_retry),
    .event_lockstep      (event_lockstep),
    .event_uncorrectable (event_uncorrectable),
    .log_valid           (log_valid),
    .log_kind            (log_kind),
    .log_tag             (log_tag),
    .log_epoch           (log_epoch),
    .retry_active        (retry_active)
  );

  // AXI4 R
  lrc_axi_out u_axi_out (
    .clk_core   (clk_core),
    .rst_n      (rst_phy_n),
    .clear      (axi_clear),
    .push       (push),
    .push_data  (push_blank ? 256'd0 : out_data),
    .push_user  (push_blank ? 32'd0 : out_check),
    .push_id    (push_id),
    .push_resp  (push_resp),
    .push_last  (push_last),
    .room_next  (room_next),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_ruser  (axi_ruser),
    .axi_rid    (axi_rid),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast)
  );

  // REGISTERS
  lrc_regs u_regs (
    .clk_core            (clk_core),
    .clk_cfg             (clk_cfg),
    .rst_core_n          (rst_core_n),
    .rst_cfg_n           (rst_cfg_n),
    .core_phase_cfg      (core_phase_cfg),
    .event_release       (event_release),
    .event_slverr        (event_slverr),
    .event_retry         (event_retry),
    .event_lockstep      (event_lockstep),
    .event_uncorrectable (event_uncorrectable),
    .log_valid           (log_valid),
    .log_kind            (log_kind),
    .log_tag             (log_tag),
    .log_epoch           (log_epoch),
    .resync_active       (resync_active),
    .retry_active        (retry_active),
    .tags_in_use         (tags_in_use_seen),
    .epoch               (epoch_seen),
    .log_counts          (log_counts),
    .log_last_tag        (log_last_tag),
    .log_last_syndrome   (log_last_syndrome),
    .intake_enable       (intake_enable),
    .force_resync        (force_resync),
    .retry_limit         (retry_limit_field),
    .deadline            (deadline_field),
    .cfg_awvalid         (cfg_awvalid),
    .cfg_awready         (cfg_awready),
    .cfg_awaddr          (cfg_awaddr),
    .cfg_wvalid          (cfg_wvalid),
    .cfg_wready          (cfg_wready),
    .cfg_wdata           (cfg_wdata),
    .cfg_wstrb           (cfg_wstrb),
    .cfg_bvalid          (cfg_bvalid),
    .cfg_bready          (cfg_bready),
    .cfg_bresp           (cfg_bresp),
    .cfg_arvalid         (cfg_arvalid),
    .cfg_arready         (cfg_arready),
    .cfg_araddr          (cfg_araddr),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rready          (cfg_rready),
    .cfg_rdata           (cfg_rdata),
    .cfg_rresp           (cfg_rresp),
    .cfg_irq             (cfg_irq)
  );

endmodule
