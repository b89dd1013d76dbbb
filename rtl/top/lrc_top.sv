// Sokoto-LRC top: clock root, PHY side, control and the four slices.
module lrc_top #(
  parameter int TRACKED_BURSTS = 256
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_phy,
  input  logic         scan_clk,
  output logic         clk_core_out,
  output logic         clk_cfg_out,
  input  logic         rst_phy_n,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // PHY READ DATA
  input  logic         phy_a_valid,
  input  logic [143:0] phy_a_data,
  input  logic         phy_b_valid,
  input  logic [143:0] phy_b_data,

  // SCHEDULER
  input  logic         sched_desc_valid,
  input  logic         sched_desc_retry,
  input  logic [7:0]   sched_desc_id,
  input  logic [31:0]  sched_desc_addr,
  input  logic [7:0]   sched_desc_tag,
  input  logic [2:0]   sched_desc_epoch,
  output logic         sched_desc_open,
  output logic [8:0]   sched_free_tags,
  output logic         sched_retry_valid,
  input  logic         sched_retry_ready,
  output logic [7:0]   sched_retry_tag,
  output logic [31:0]  sched_retry_addr,
  output logic [2:0]   sched_retry_epoch,

  // AXI4 READ DATA
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [31:0]  axi_ruser,
  output logic [7:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // AXI4-LITE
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

  // CLOCKS AND RESETS
  logic clk_root;
  logic clk_core;
  logic clk_slice;              // clk_core for the four slices
  logic clk_cfg;
  logic core_first;
  logic cfg_last;
  logic core_phase_cfg;
  logic phy_reset_n;
  logic core_reset_n;
  logic port_clear;
  logic cfg_reset_n;

  // PHY SIDE
  logic         a_pin_valid;
  logic [143:0] a_pin_data;
  logic [143:0] a_delay1_data;
  logic [143:0] a_delay2_data;
  logic         b_pin_valid;
  logic [143:0] b_pin_data;
  logic [143:0] b_delay1_data;
  logic [143:0] b_delay2_data;
  logic         a_frame_valid;
  logic [1:0]   a_frame_position;
  logic [7:0]   a_frame_tag;
  logic         b_frame_valid;
  logic [1:0]   b_frame_position;
  logic [7:0]   b_frame_tag;
  logic         desc_push;
  logic         desc_retry;
  logic [7:0]   desc_tag;
  logic         desc_epoch_current;
  logic         desc_refused;
  logic [7:0]   alloc_pointer;
  logic         epoch_change;

  // PHY TO CORE
  logic         arr_a_valid;
  logic         arr_a_half;
  logic [7:0]   arr_a_tag;
  logic         arr_b_valid;
  logic         arr_b_half;
  logic [7:0]   arr_b_tag;
  logic         a_stream_owed;
  logic         b_stream_owed;
  logic         alloc_valid;
  logic [7:0]   alloc_tag;
  logic [7:0]   alloc_id;
  logic [31:0]  alloc_addr;
  logic         fault_valid;
  logic [2:0]   fault_kind;
  logic [2:0]   epoch;
  logic [8:0]   tags_in_use;
  logic         retry_busy;

  // CORE TO PHY
  logic         free_valid;
  logic         retry_push;
  logic [7:0]   retry_tag;
  logic [31:0]  retry_addr;
  logic         resync_start;
  logic         resync_active;
  logic         resync_done;
  logic         intake_enable;

  // SLICES
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [7:0]   cmd_tag;
  logic         cmd_slot;
  logic         flush;
  logic         pop;
  logic [3:0]   gb_a_valid;
  logic [3:0]   gb_a_half;
  logic [31:0]  gb_a_tag;
  logic [287:0] gb_a_beat;
  logic [3:0]   gb_b_valid;
  logic [3:0]   gb_b_half;
  logic [31:0]  gb_b_tag;
  logic [287:0] gb_b_beat;
  logic [3:0]   out_valid;
  logic [3:0]   out_half;
  logic [255:0] out_data;
  logic [31:0]  out_check;
  logic [11:0]  out_verdict;
  logic [7:0]   out_class_a;
  logic [7:0]   out_class_b;
  logic [3:0]   load_done;
  logic [255:0] log_counts;
  logic [31:0]  log_last_tag;
  logic [31:0]  log_last_syndrome;
  logic [15:0]  slice_scan_out;

  // Slice chains pass straight to the pins. The top's own chains on bits 31
  // to 16 are stitched by the flow, so they are tied low here.
  assign scan_out = {16'b0, slice_scan_out};

  // CLOCK ROOT AND RESETS
  lrc_clock_root u_clock_root (
    .clk_phy      (clk_phy),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .rst_phy_n    (rst_phy_n),
    .clk_root     (clk_root),
    .clk_core     (clk_core),
    .clk_slice    (clk_slice),
    .clk_cfg      (clk_cfg),
    .clk_core_out (clk_core_out),
    .clk_cfg_out  (clk_cfg_out)
  );

  lrc_clock_phase u_clock_phase (
    .clk_root       (clk_root),
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_n          (phy_reset_n),
    .core_first     (core_first),
    .cfg_last       (cfg_last),
    .core_phase_cfg (core_phase_cfg)
  );

  lrc_reset_ctrl u_reset_ctrl (
    .clk_root     (clk_root),
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .cfg_last     (cfg_last),
    .scan_mode    (scan_mode),
    .rst_phy_n    (rst_phy_n),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .phy_reset_n  (phy_reset_n),
    .core_reset_n (core_reset_n),
    .port_clear   (port_clear),
    .cfg_reset_n  (cfg_reset_n)
  );

  // PHY CAPTURE
  lrc_phy_capture u_capture_a (
    .clk         (clk_root),
    .rst_n       (phy_reset_n),
    .scan_en     (scan_en),
    .phy_valid   (phy_a_valid),
    .phy_data    (phy_a_data),
    .pin_valid   (a_pin_valid),
    .pin_data    (a_pin_data),
    .delay1_data (a_delay1_data),
    .delay2_data (a_delay2_data)
  );

  lrc_phy_capture u_capture_b (
    .clk         (clk_root),
    .rst_n       (phy_reset_n),
    .scan_en     (scan_en),
    .phy_valid   (phy_b_valid),
    .phy_data    (phy_b_data),
    .pin_valid   (b_pin_valid),
    .pin_data    (b_pin_data),
    .delay1_data (b_delay1_data),
    .delay2_data (b_delay2_data)
  );

  // DESCRIPTOR INTAKE
  lrc_intake #(
    .TRACKED_BURSTS (TRACKED_BURSTS)
  ) u_intake (
    .clk                (clk_root),
    .phy_reset_n        (phy_reset_n),
    .rst_n              (core_reset_n),
    .port_clear         (port_clear),
    .scan_en            (scan_en),
    .core_first         (core_first),
    .sched_desc_valid   (sched_desc_valid),
    .sched_desc_retry   (sched_desc_retry),
    .sched_desc_id      (sched_desc_id),
    .sched_desc_addr    (sched_desc_addr),
    .sched_desc_tag     (sched_desc_tag),
    .sched_desc_epoch   (sched_desc_epoch),
    .sched_desc_open    (sched_desc_open),
    .sched_free_tags    (sched_free_tags),
    .intake_enable      (intake_enable),
    .resync_active      (resync_active),
    .resync_start       (resync_start),
    .free_valid         (free_valid),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_id           (alloc_id),
    .alloc_addr         (alloc_addr),
    .tags_in_use        (tags_in_use),
    .epoch              (epoch),
    .epoch_change       (epoch_change),
    .desc_push          (desc_push),
    .desc_retry         (desc_retry),
    .desc_tag           (desc_tag),
    .desc_epoch_current (desc_epoch_current),
    .desc_refused       (desc_refused),
    .alloc_pointer      (alloc_pointer)
  );

  // FRAMING
  lrc_framing #(
    .TRACKED_BURSTS (TRACKED_BURSTS)
  ) u_framing (
    .clk                (clk_root),
    .rst_n              (core_reset_n),
    .core_first         (core_first),
    .a_pin_valid        (a_pin_valid),
    .b_pin_valid        (b_pin_valid),
    .desc_push          (desc_push),
    .desc_retry         (desc_retry),
    .desc_tag           (desc_tag),
    .desc_epoch_current (desc_epoch_current),
    .desc_refused       (desc_refused),
    .alloc_pointer      (alloc_pointer),
    .epoch_change       (epoch_change),
    .retry_push         (retry_push),
    .retry_tag          (sched_retry_tag),
    .resync_start       (resync_start),
    .resync_active      (resync_active),
    .resync_done        (resync_done),
    .a_frame_valid      (a_frame_valid),
    .a_frame_position   (a_frame_position),
    .a_frame_tag        (a_frame_tag),
    .b_frame_valid      (b_frame_valid),
    .b_frame_position   (b_frame_position),
    .b_frame_tag        (b_frame_tag),
    .arr_a_valid        (arr_a_valid),
    .arr_a_half         (arr_a_half),
    .arr_a_tag          (arr_a_tag),
    .arr_b_valid        (arr_b_valid),
    .arr_b_half         (arr_b_half),
    .arr_b_tag          (arr_b_tag),
    .a_stream_owed      (a_stream_owed),
    .b_stream_owed      (b_stream_owed),
    .fault_valid        (fault_valid),
    .fault_kind         (fault_kind)
  );

  // RETRY PORT
  lrc_retry_port u_retry_port (
    .clk               (clk_root),
    .rst_n             (core_reset_n),
    .port_clear        (port_clear),
    .core_first        (core_first),
    .retry_push        (retry_push),
    .retry_tag         (retry_tag),
    .retry_addr        (retry_addr),
    .retry_busy        (retry_busy),
    .epoch             (epoch),
    .epoch_change      (epoch_change),
    .sched_retry_valid (sched_retry_valid),
    .sched_retry_ready (sched_retry_ready),
    .sched_retry_tag   (sched_retry_tag),
    .sched_retry_addr  (sched_retry_addr),
    .sched_retry_epoch (sched_retry_epoch)
  );

  // GEARBOX AND SLICES
  // Slice k takes beats k and k+4. Slices 0 and 1 find them in the first
  // clk_phy cycle of a pair, slices 2 and 3 in the second, so the aligned and
  // misaligned sources differ by one register stage between the two groups.
  for (genvar k = 0; k < 4; k++) begin : g_slice
    localparam int LANE = (k % 2) * 72;

    logic [71:0] a_aligned_beat;
    logic [71:0] a_misaligned_beat;
    logic [71:0] b_aligned_beat;
    logic [71:0] b_misaligned_beat;

    if (k < 2) begin : g_first_pair
      assign a_aligned_beat = a_delay1_data[LANE +: 72];
      assign a_misaligned_beat = a_delay2_data[LANE +: 72];
      assign b_aligned_beat = b_delay1_data[LANE +: 72];
      assign b_misaligned_beat = b_delay2_data[LANE +: 72];
    end else begin : g_second_pair
      assign a_aligned_beat = a_pin_data[LANE +: 72];
      assign a_misaligned_beat = a_delay1_data[LANE +: 72];
      assign b_aligned_beat = b_pin_data[LANE +: 72];
      assign b_misaligned_beat = b_delay1_data[LANE +: 72];
    end

    lrc_gearbox u_gearbox (
      .clk               (clk_root),
      .rst_n             (core_reset_n),
      .core_first        (core_first),
      .a_frame_valid     (a_frame_valid),
      .a_frame_position  (a_frame_position),
      .a_frame_tag       (a_frame_tag),
      .a_aligned_beat    (a_aligned_beat),
      .a_misaligned_beat (a_misaligned_beat),
      .b_frame_valid     (b_frame_valid),
      .b_frame_position  (b_frame_position),
      .b_frame_tag       (b_frame_tag),
      .b_aligned_beat    (b_aligned_beat),
      .b_misaligned_beat (b_misaligned_beat),
      .gb_a_valid        (gb_a_valid[k]),
      .gb_a_half         (gb_a_half[k]),
      .gb_a_tag          (gb_a_tag[8*k +: 8]),
      .gb_a_beat         (gb_a_beat[72*k +: 72]),
      .gb_b_valid        (gb_b_valid[k]),
      .gb_b_half         (gb_b_half[k]),
      .gb_b_tag          (gb_b_tag[8*k +: 8]),
      .gb_b_beat         (gb_b_beat[72*k +: 72])
    );
  end

  lrc_slice u_slice0 (
    .clk_core          (clk_slice),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (slice_scan_out[3:0]),
    .gb_a_valid        (gb_a_valid[0]),
    .gb_a_half         (gb_a_half[0]),
    .gb_a_tag          (gb_a_tag[7:0]),
    .gb_a_beat         (gb_a_beat[71:0]),
    .gb_b_valid        (gb_b_valid[0]),
    .gb_b_half         (gb_b_half[0]),
    .gb_b_tag          (gb_b_tag[7:0]),
    .gb_b_beat         (gb_b_beat[71:0]),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_tag           (cmd_tag),
    .cmd_slot          (cmd_slot),
    .flush             (flush),
    .pop               (pop),
    .out_valid         (out_valid[0]),
    .out_half          (out_half[0]),
    .out_data          (out_data[63:0]),
    .out_check         (out_check[7:0]),
    .out_verdict       (out_verdict[2:0]),
    .out_class_a       (out_class_a[1:0]),
    .out_class_b       (out_class_b[1:0]),
    .load_done         (load_done[0]),
    .log_corrected     (log_counts[15:0]),
    .log_uncorrectable (log_counts[31:16]),
    .log_retry         (log_counts[47:32]),
    .log_split         (log_counts[63:48]),
    .log_last_tag      (log_last_tag[7:0]),
    .log_last_syndrome (log_last_syndrome[7:0])
  );

  lrc_slice u_slice1 (
    .clk_core          (clk_slice),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (slice_scan_out[7:4]),
    .gb_a_valid        (gb_a_valid[1]),
    .gb_a_half         (gb_a_half[1]),
    .gb_a_tag          (gb_a_tag[15:8]),
    .gb_a_beat         (gb_a_beat[143:72]),
    .gb_b_valid        (gb_b_valid[1]),
    .gb_b_half         (gb_b_half[1]),
    .gb_b_tag          (gb_b_tag[15:8]),
    .gb_b_beat         (gb_b_beat[143:72]),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_tag           (cmd_tag),
    .cmd_slot          (cmd_slot),
    .flush             (flush),
    .pop               (pop),
    .out_valid         (out_valid[1]),
    .out_half          (out_half[1]),
    .out_data          (out_data[127:64]),
    .out_check         (out_check[15:8]),
    .out_verdict       (out_verdict[5:3]),
    .out_class_a       (out_class_a[3:2]),
    .out_class_b       (out_class_b[3:2]),
    .load_done         (load_done[1]),
    .log_corrected     (log_counts[79:64]),
    .log_uncorrectable (log_counts[95:80]),
    .log_retry         (log_counts[111:96]),
    .log_split         (log_counts[127:112]),
    .log_last_tag      (log_last_tag[15:8]),
    .log_last_syndrome (log_last_syndrome[15:8])
  );

  lrc_slice u_slice2 (
    .clk_core          (clk_slice),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (slice_scan_out[11:8]),
    .gb_a_valid        (gb_a_valid[2]),
    .gb_a_half         (gb_a_half[2]),
    .gb_a_tag          (gb_a_tag[23:16]),
    .gb_a_beat         (gb_a_beat[215:144]),
    .gb_b_valid        (gb_b_valid[2]),
    .gb_b_half         (gb_b_half[2]),
    .gb_b_tag          (gb_b_tag[23:16]),
    .gb_b_beat         (gb_b_beat[215:144]),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_tag           (cmd_tag),
    .cmd_slot          (cmd_slot),
    .flush             (flush),
    .pop               (pop),
    .out_valid         (out_valid[2]),
    .out_half          (out_half[2]),
    .out_data          (out_data[191:128]),
    .out_check         (out_check[23:16]),
    .out_verdict       (out_verdict[8:6]),
    .out_class_a       (out_class_a[5:4]),
    .out_class_b       (out_class_b[5:4]),
    .load_done         (load_done[2]),
    .log_corrected     (log_counts[143:128]),
    .log_uncorrectable (log_counts[159:144]),
    .log_retry         (log_counts[175:160]),
    .log_split         (log_counts[191:176]),
    .log_last_tag      (log_last_tag[23:16]),
    .log_last_syndrome (log_last_syndrome[23:16])
  );

  lrc_slice u_slice3 (
    .clk_core          (clk_slice),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (slice_scan_out[15:12]),
    .gb_a_valid        (gb_a_valid[3]),
    .gb_a_half         (gb_a_half[3]),
    .gb_a_tag          (gb_a_tag[31:24]),
    .gb_a_beat         (gb_a_beat[287:216]),
    .gb_b_valid        (gb_b_valid[3]),
    .gb_b_half         (gb_b_half[3]),
    .gb_b_tag          (gb_b_tag[31:24]),
    .gb_b_beat         (gb_b_beat[287:216]),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_tag           (cmd_tag),
    .cmd_slot          (cmd_slot),
    .flush             (flush),
    .pop               (pop),
    .out_valid         (out_valid[3]),
    .out_half          (out_half[3]),
    .out_data          (out_data[255:192]),
    .out_check         (out_check[31:24]),
    .out_verdict       (out_verdict[11:9]),
    .out_class_a       (out_class_a[7:6]),
    .out_class_b       (out_class_b[7:6]),
    .load_done         (load_done[3]),
    .log_corrected     (log_counts[207:192]),
    .log_uncorrectable (log_counts[223:208]),
    .log_retry         (log_counts[239:224]),
    .log_split         (log_counts[255:240]),
    .log_last_tag      (log_last_tag[31:24]),
    .log_last_syndrome (log_last_syndrome[31:24])
  );

  // CONTROL
  lrc_control #(
    .TRACKED_BURSTS (TRACKED_BURSTS)
  ) u_control (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (core_reset_n),
    .rst_phy_n      (phy_reset_n),
    .axi_clear      (port_clear),
    .rst_cfg_n      (cfg_reset_n),
    .scan_en        (scan_en),
    .core_phase_cfg (core_phase_cfg),
    .arr_a_valid    (arr_a_valid),
    .arr_a_half     (arr_a_half),
    .arr_a_tag      (arr_a_tag),
    .arr_b_valid    (arr_b_valid),
    .arr_b_half     (arr_b_half),
    .arr_b_tag      (arr_b_tag),
    .a_stream_owed  (a_stream_owed),
    .b_stream_owed  (b_stream_owed),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_id       (alloc_id),
    .alloc_addr     (alloc_addr),
    .fault_valid    (fault_valid),
    .fault_kind     (fault_kind),
    .epoch          (epoch),
    .tags_in_use    (tags_in_use),
    .free_valid     (free_valid),
    .retry_push     (retry_push),
    .retry_tag      (retry_tag),
    .retry_addr     (retry_addr),
    .retry_busy     (retry_busy),
    .resync_start   (resync_start),
    .resync_active  (resync_active),
    .resync_done    (resync_done),
    .intake_enable  (intake_enable),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_tag        (cmd_tag),
    .cmd_slot       (cmd_slot),
    .flush          (flush),
    .pop            (pop),
    .out_valid      (out_valid),
    .out_half       (out_half),
    .out_data       (out_data),
    .out_check      (out_check),
    .out_verdict    (out_verdict),
    .out_class_a    (out_class_a),
    .out_class_b    (out_class_b),
    .load_done      (load_done),
    .log_counts     (log_counts),
    .log_last_tag      (log_last_tag),
    .log_last_syndrome (log_last_syndrome),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_ruser      (axi_ruser),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq)
  );

endmodule
