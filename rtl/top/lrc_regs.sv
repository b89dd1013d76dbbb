// AXI4-Lite register block on clk_cfg, with the hand-over of clk_core events.
module lrc_regs (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         core_phase_cfg,

  // clk_core events, one-cycle pulses from registers
  input  logic         event_release,
  input  logic         event_slverr,
  input  logic         event_retry,
  input  logic         event_lockstep,
  input  logic         event_uncorrectable,
  input  logic         log_valid,
  input  logic [2:0]   log_kind,
  input  logic [7:0]   log_tag,
  input  logic [2:0]   log_epoch,

  // status, from registers
  input  logic         resync_active,
  input  logic         retry_active,
  input  logic [8:0]   tags_in_use,
  input  logic [2:0]   epoch,
  input  logic [255:0] log_counts,
  input  logic [31:0]  log_last_tag,
  input  logic [31:0]  log_last_syndrome,

  // fields
  output logic         intake_enable,
  output logic         force_resync,   // one clk_cfg cycle
  output logic [2:0]   retry_limit,
  output logic [4:0]   deadline,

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

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_RETRY_LIMIT = 6'h01;
  localparam logic [5:0] ADDR_DEADLINE = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h04;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h05;
  localparam logic [5:0] ADDR_ERR_LOG = 6'h06;
  localparam logic [5:0] ADDR_CNT_BURSTS = 6'h08;
  localparam logic [5:0] ADDR_CNT_RETRIES = 6'h09;
  localparam logic [5:0] ADDR_CNT_SLVERR = 6'h0a;
  localparam logic [5:0] ADDR_CNT_LOCKSTEP = 6'h0b;

  // EVENT HAND-OVER
  // A clk_cfg edge samples every other clk_core edge. Events of the clk_core
  // cycle before the one that ends on a clk_cfg edge are held for one cycle,
  // so clk_cfg logic sees each event exactly once, as the pair (now, held).
  logic       held_release;
  logic       held_slverr;
  logic       held_retry;
  logic       held_lockstep;
  logic       held_uncorrectable;
  logic       held_log_valid;
  logic [2:0] held_log_kind;
  logic [7:0] held_log_tag;
  logic [2:0] held_log_epoch;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_release <= 1'b0;
      held_slverr <= 1'b0;
      held_retry <= 1'b0;
      held_lockstep <= 1'b0;
      held_uncorrectable <= 1'b0;
      held_log_valid <= 1'b0;
      held_log_kind <= '0;
      held_log_tag <= '0;
      held_log_epoch <= '0;
    end else begin
      held_release <= event_release & ~core_phase_cfg;
      held_slverr <= event_slverr & ~core_phase_cfg;
      held_retry <= event_retry & ~core_phase_cfg;
      held_lockstep <= event_lockstep & ~core_phase_cfg;
      held_uncorrectable <= event_uncorrectable & ~core_phase_cfg;
      held_log_valid <= log_valid & ~core_phase_cfg;
      if (log_valid) begin
        held_log_kind <= log_kind;
        held_log_tag <= log_tag;
        held_log_epoch <= log_epoch;
      end
    end
  end

  logic [1:0] add_release;
  logic [1:0] add_slverr;
  logic [1:0] add_retry;
  logic [1:0] add_lockstep;
  logic [3:0] irq_set;

  assign add_release = 2'(event_release) + 2'(held_release);
  assign add_slverr = 2'(event_slverr) + 2'(held_slverr);
  assign add_retry = 2'(event_retry) + 2'(held_retry);
  assign add_lockstep = 2'(event_lockstep) + 2'(held_lockstep);
  assign irq_set[0] = event_lockstep | held_lockstep;
  assign irq_set[1] = event_slverr | held_slverr;
  assign irq_set[2] = event_retry | held_retry;
  assign irq_set[3] = event_uncorrectable | held_uncorrectable;

  // WRITE CHANNEL
  logic        aw_full;
  logic [5:0]  aw_word;
  logic        w_full;
  logic [7:0]  w_byte;
  logic        w_byte_enable;
  logic        b_room;
  logic        b_room_next;
  logic        write_fire;
  logic        write_known;
  logic        aw_full_next;
  logic        w_full_next;

  assign write_fire = aw_full & w_full & b_room;
  assign aw_full_next = aw_full & ~write_fire | cfg_awvalid & cfg_awready;
  assign w_full_next = w_full & ~write_fire | cfg_wvalid & cfg_wready;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      aw_full <= 1'b0;
      aw_word <= '0;
      w_full <= 1'b0;
      w_byte <= '0;
      w_byte_enable <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      b_room <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      cfg_awready <= ~aw_full_next;
      cfg_wready <= ~w_full_next;
      b_room <= b_room_next;
      if (cfg_awvalid & cfg_awready) begin
        aw_word <= cfg_awaddr[7:2];
      end
      if (cfg_wvalid & cfg_wready) begin
        w_byte <= cfg_wdata[7:0];
        w_byte_enable <= cfg_wstrb[0];
      end
    end
  end

  // Every written field lies in byte 0, so only that lane is kept.
  assign write_known = (aw_word <= ADDR_ERR_LOG) | (aw_word >= ADDR_CNT_BURSTS) & (aw_word <= 6'h17);

  logic write_byte0;

  assign write_byte0 = write_fire & w_byte_enable;

  lrc_skid_buffer #(
    .WIDTH (2)
  ) u_b_skid (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .clear     (1'b0),
    .push      (write_fire),
    .push_data (write_known ? RESP_OKAY : RESP_SLVERR),
    .out_valid (cfg_bvalid),
    .out_data  (cfg_bresp),
    .out_ready (cfg_bready),
    .room_next (b_room_next)
  );

  // FIELDS
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_clear;

  assign irq_clear = write_byte0 && aw_word == ADDR_IRQ_STATUS ? w_byte[3:0] : 4'b0000;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      intake_enable <= 1'b1;
      force_resync <= 1'b0;
      retry_limit <= 3'd3;
      deadline <= 5'd12;
      irq_enable <= '0;
      irq_status <= '0;
      cfg_irq <= 1'b0;
    end else begin
      force_resync <= write_byte0 && aw_word == ADDR_CTRL && w_byte[1];
      if (write_byte0 && aw_word == ADDR_CTRL) begin
        intake_enable <= w_byte[0];
      end
      if (write_byte0 && aw_word == ADDR_RETRY_LIMIT) begin
        retry_limit <= w_byte[2:1] == 2'b00 ? 3'd2 : w_byte[2:0];
      end
      if (write_byte0 && aw_word == ADDR_DEADLINE) begin
        deadline <= w_byte[4:3] == 2'b00 ? 5'd8 : w_byte[4:0];
      end
      if (write_byte0 && aw_word == ADDR_IRQ_ENABLE) begin
        irq_enable <= w_byte[3:0];
      end
      irq_status <= irq_status & ~irq_clear | irq_set;
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

  // ERROR LOG
  // The later of two events in one clk_cfg cycle is kept.
  logic        err_valid;
  logic [2:0]  err_kind;
  logic [7:0]  err_tag;
  logic [2:0]  err_epoch;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      err_valid <= 1'b0;
      err_kind <= '0;
      err_tag <= '0;
      err_epoch <= '0;
    end else if (log_valid) begin
      err_valid <= 1'b1;
      err_kind <= log_kind;
      err_tag <= log_tag;
      err_epoch <= log_epoch;
    end else if (held_log_valid) begin
      err_valid <= 1'b1;
      err_kind <= held_log_kind;
      err_tag <= held_log_tag;
      err_epoch <= held_log_epoch;
    end
  end

  // COUNTERS
  // The counters belong to the core reset. rst_core_n is asserted and
  // released on a clk_core edge, and every clk_cfg edge is one, so its
  // recovery and removal on these clk_cfg flops are timed like data.
  logic [31:0] count_bursts;
  logic [31:0] count_retries;
  logic [31:0] count_slverr;
  logic [31:0] count_lockstep;

  // The increments are caught first, so the 32-bit sums start from clk_cfg
  // registers and get a whole clk_cfg cycle.
  logic [1:0]  pending_release;
  logic [1:0]  pending_retry;
  logic [1:0]  pending_slverr;
  logic [1:0]  pending_lockstep;

  always_ff @(posedge clk_cfg or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_release <= '0;
      pending_retry <= '0;
      pending_slverr <= '0;
      pending_lockstep <= '0;
      count_bursts <= '0;
      count_retries <= '0;
      count_slverr <= '0;
      count_lockstep <= '0;
    end else begin
      pending_release <= add_release;
      pending_retry <= add_retry;
      pending_slverr <= add_slverr;
      pending_lockstep <= add_lockstep;
      count_bursts <= count_bursts + 32'(pending_release);
      count_retries <= count_retries + 32'(pending_retry);
      count_slverr <= count_slverr + 32'(pending_slverr);
      count_lockstep <= count_lockstep + 32'(pending_lockstep);
    end
  end

  // READ CHANNEL
  logic        ar_full;
  logic [5:0]  ar_word;
  logic        r_room;
  logic        r_room_next;
  logic        read_fire;
  logic        ar_full_next;
  logic [31:0] read_data;
  logic        read_known;

  assign read_fire = ar_full & r_room;
  assign ar_full_next = ar_full & ~read_fire | cfg_arvalid & cfg_arready;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      ar_full <= 1'b0;
      ar_word <= '0;
      cfg_arready <= 1'b0;
      r_room <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      cfg_arready <= ~ar_full_next;
      r_room <= r_room_next;
      if (cfg_arvalid & cfg_arready) begin
        ar_word <= cfg_araddr[7:2];
      end
    end
  end

  always_comb begin
    read_known = 1'b1;
    read_data = '0;
    case (ar_word)
      ADDR_CTRL: read_data = {31'd0, intake_enable};
      ADDR_RETRY_LIMIT: read_data = {29'd0, retry_limit};
      ADDR_DEADLINE: read_data = {27'd0, deadline};
      ADDR_STATUS: read_data = {17'd0, epoch, 1'b0, tags_in_use, retry_active, resync_active};
      ADDR_IRQ_STATUS: read_data = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: read_data = {28'd0, irq_enable};
      ADDR_ERR_LOG: read_data = {err_valid, 17'd0, err_epoch, err_kind, err_tag};
      ADDR_CNT_BURSTS: read_data = count_bursts;
      ADDR_CNT_RETRIES: read_data = count_retries;
      ADDR_CNT_SLVERR: read_data = count_slverr;
      ADDR_CNT_LOCKSTEP: read_data = count_lockstep;
      6'h0c, 6'h0d, 6'h0e, 6'h0f: read_data = log_counts[64 * ar_word[1:0] +: 32];
      6'h10, 6'h11, 6'h12, 6'h13: read_data = log_counts[64 * ar_word[1:0] + 32 +: 32];
      6'h14, 6'h15, 6'h16, 6'h17: read_data = {16'd0, log_last_syndrome[8 * ar_word[1:0] +: 8], log_last_tag[8 * ar_word[1:0] +: 8]};
      default: read_known = 1'b0;
    endcase
  end

  lrc_skid_buffer #(
    .WIDTH (34)
  ) u_r_skid (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .clear     (1'b0),
    .push      (read_fire),
    .push_data ({read_known ? RESP_OKAY : RESP_SLVERR, read_data}),
    .out_valid (cfg_rvalid),
    .out_data  ({cfg_rresp, cfg_rdata}),
    .out_ready (cfg_rready),
    .room_next (r_room_next)
  );

endmodule
