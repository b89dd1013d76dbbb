`timescale 1ns/1ps

module reset_sweep_tb;
  import lrc_ref_pkg::*;

  // SETTINGS
  string   sweep;                 // core or cfg
  int      first_step;
  int      last_step;
  int      step_ps;
  int      core_cycles;           // pulse length of rst_core_n in clk_core cycles
  int      cfg_cycles;            // pulse length of rst_cfg_n in clk_cfg cycles
  int      recovery_reads;        // reads released with good data after each release
  int      read_gap;              // clk_phy cycles between new reads
  realtime phy_insertion;         // mean clk_phy arrival at the port registers
  realtime phy_period;
  realtime core_period;
  realtime cfg_period;

  // Budgets of the interface, with the forwarded-clock and clk_phy skew allowance
  localparam realtime PHY_OUTPUT_DELAY = 2.3;
  localparam realtime AXI_OUTPUT_DELAY = 4.6;
  localparam realtime CFG_OUTPUT_DELAY = 6.5;
  localparam realtime SKEW_ALLOWANCE   = 0.5;

  // The bench drives inputs 1 ns after the mean register clock of their domain, inside every input budget,
  // and samples outputs where the output budget says they have settled.
  localparam realtime INPUT_DELAY = 1.0;

  // CLOCKS
  // phy_board is clk_phy as the port registers see it
  logic clk_phy = 1'b0;
  logic phy_board = 1'b0;

  localparam int PHY_LATENCY_A = 12;
  localparam int PHY_LATENCY_B = 15;

  initial begin
    if (!$value$plusargs("sweep=%s", sweep))
      sweep = "core";
    if (!$value$plusargs("first_step=%d", first_step))
      first_step = 0;
    if (!$value$plusargs("last_step=%d", last_step))
      last_step = 185;
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 100;
    if (!$value$plusargs("core_cycles=%d", core_cycles))
      core_cycles = 2048;
    if (!$value$plusargs("cfg_cycles=%d", cfg_cycles))
      cfg_cycles = 4;
    if (!$value$plusargs("recovery_reads=%d", recovery_reads))
      recovery_reads = 24;
    if (!$value$plusargs("read_gap=%d", read_gap))
      read_gap = 4;
    if (!$value$plusargs("phy_insertion_ns=%f", phy_insertion))
      phy_insertion = 5.68;
    if (!$value$plusargs("period_ns=%f", phy_period))
      phy_period = 4.630;
    core_period = 2.0 * phy_period;
    cfg_period = 4.0 * phy_period;
    fork
      forever #(phy_period / 2.0) clk_phy = ~clk_phy;
      begin
        #(phy_insertion);
        forever #(phy_period / 2.0) phy_board = ~phy_board;
      end
    join_none
  end

  // DESIGN
  logic         clk_core_out;
  logic         clk_cfg_out;
  logic         rst_phy_n;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic [31:0]  scan_out;
  logic         phy_a_valid;
  logic [143:0] phy_a_data;
  logic         phy_b_valid;
  logic [143:0] phy_b_data;
  logic         sched_desc_valid;
  logic         sched_desc_retry;
  logic [7:0]   sched_desc_id;
  logic [31:0]  sched_desc_addr;
  logic [7:0]   sched_desc_tag;
  logic [2:0]   sched_desc_epoch;
  logic         sched_desc_open;
  logic [8:0]   sched_free_tags;
  logic         sched_retry_valid;
  logic         sched_retry_ready;
  logic [7:0]   sched_retry_tag;
  logic [31:0]  sched_retry_addr;
  logic [2:0]   sched_retry_epoch;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [31:0]  axi_ruser;
  logic [7:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [7:0]   cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  lrc_top dut (
    .clk_phy           (clk_phy),
    .clk_core_out      (clk_core_out),
    .clk_cfg_out       (clk_cfg_out),
    .rst_phy_n         (rst_phy_n),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (32'b0),
    .scan_out          (scan_out),
    .phy_a_valid       (phy_a_valid),
    .phy_a_data        (phy_a_data),
    .phy_b_valid       (phy_b_valid),
    .phy_b_data        (phy_b_data),
    .sched_desc_valid  (sched_desc_valid),
    .sched_desc_retry  (sched_desc_retry),
    .sched_desc_id     (sched_desc_id),
    .sched_desc_addr   (sched_desc_addr),
    .sched_desc_tag    (sched_desc_tag),
    .sched_desc_epoch  (sched_desc_epoch),
    .sched_desc_open   (sched_desc_open),
    .sched_free_tags   (sched_free_tags),
    .sched_retry_valid (sched_retry_valid),
    .sched_retry_ready (sched_retry_ready),
    .sched_retry_tag   (sched_retry_tag),
    .sched_retry_addr  (sched_retry_addr),
    .sched_retry_epoch (sched_retry_epoch),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_ruser         (axi_ruser),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_irq           (cfg_irq)
  );

  // Registers of the top netlist held in reset at a clock edge, one probe each
  reset_sweep_held held ();

  // FAILURES
  int failures;
  int step;
  int step_failures;

  initial begin
    failures = 0;
    step = -1;
    step_failures = 0;
  end

  int step_unknown;
  int step_late;
  int step_late_reported;
  int step_printed;

  // At most five messages a step; every failure is counted
  function automatic void fail(string message);
    failures++;
    step_failures++;
    if (message.substr(message.len() - 7, message.len() - 1) == "unknown")
      step_unknown++;
    if (step_printed < 5)
      $display("SWEEP FAIL %0t step %0d: %s", $time, step, message);
    step_printed++;
  endfunction

  // STATE
  bit judging;          // the block reset is over and every output has been written
  bit judging_traffic;
  logic       last_open;
  logic [8:0] last_free;
  bit core_pin_low;
  bit cfg_pin_low;
  bit phy_pin_low;
  int phy_cycle;
  int core_cycle;
  int cfg_cycle;
  int pin_core_cycle;   // clk_core cycle of the last pin change
  int pin_cfg_cycle;

  initial begin
    judging = 0;
    judging_traffic = 0;
    last_open = 1'b0;
    last_free = '0;
    core_pin_low = 1;
    cfg_pin_low = 1;
    phy_pin_low = 1;
    phy_cycle = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    pin_core_cycle = 0;
    pin_cfg_cycle = 0;
  end

  // READS
  typedef struct {
    logic [7:0]  id;
    logic [31:0] address;
  } read_t;

  typedef struct {
    int    start;
    read_t read;
  } job_t;

  read_t       expect_q [$];
  job_t        channel_q [2][$];
  logic [7:0]  next_id;
  logic [31:0] next_address;
  int          last_new_cycle;
  bit          presented;
  read_t       presented_read;
  int          released;          // reads released with good data
  int          beat_index;
  int          stale_beats;       // beats of reads accepted before a core reset

  initial begin
    next_id = 8'd0;
    next_address = 32'h1000;
    last_new_cycle = -1000;
    presented = 0;
    released = 0;
    beat_index = 0;
    stale_beats = 0;
  end

  function automatic logic [63:0] word_of(read_t read, int beat);
    return memory_word(read.address, 0, beat);
  endfunction

  // PHY AND SCHEDULER
  // Outputs launched at a board edge are read 3.5 ns later, past the 2.3 ns output budget and the skew.
  logic [143:0] channel_data [2];
  logic         channel_valid [2];
  int           emit_index [2];
  read_t        emit_read [2];
  bit           emitting [2];

  initial begin
    for (int channel = 0; channel < 2; channel++) begin
      emitting[channel] = 0;
      emit_index[channel] = 0;
    end
  end

  task automatic channel_step(int channel);
    channel_valid[channel] = 1'b0;
    channel_data[channel] = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    if (!emitting[channel] && channel_q[channel].size() > 0 && channel_q[channel][0].start <= phy_cycle) begin
      emit_read[channel] = channel_q[channel][0].read;
      void'(channel_q[channel].pop_front());
      emitting[channel] = 1;
      emit_index[channel] = 0;
    end
    if (emitting[channel]) begin
      channel_valid[channel] = 1'b1;
      channel_data[channel] = {ecc_encode(word_of(emit_read[channel], 2 * emit_index[channel] + 1)),
                               ecc_encode(word_of(emit_read[channel], 2 * emit_index[channel]))};
      emit_index[channel]++;
      if (emit_index[channel] == 4)
        emitting[channel] = 0;
    end
  endtask

  always @(posedge phy_board) begin
    phy_cycle++;

    // new read, held back while the core reset pin is low since the scheduler is reset with the block
    #(INPUT_DELAY);
    sched_desc_valid = 1'b0;
    presented = 0;
    if (judging_traffic && !core_pin_low && !phy_pin_low && last_open === 1'b1 && last_free >= 1 &&
        phy_cycle - last_new_cycle >= read_gap) begin
      presented_read.id = next_id;
      presented_read.address = next_address;
      sched_desc_valid = 1'b1;
      sched_desc_retry = 1'b0;
      sched_desc_id = next_id;
      sched_desc_addr = next_address;
      sched_desc_tag = 8'($urandom);
      sched_desc_epoch = 3'($urandom);
      presented = 1;
      last_new_cycle = phy_cycle;
    end
    channel_step(0);
    channel_step(1);
    phy_a_valid = channel_valid[0];
    phy_a_data = channel_data[0];
    phy_b_valid = channel_valid[1];
    phy_b_data = channel_data[1];
    sched_retry_ready = 1'b1;

    #(3.5 - INPUT_DELAY);
    phy_sample();
  end

  function automatic void phy_sample();
    last_open = sched_desc_open;
    last_free = sched_free_tags;
    if (presented && sched_desc_open === 1'b1) begin
      expect_q.push_back(presented_read);
      channel_q[0].push_back('{phy_cycle + PHY_LATENCY_A, presented_read});
      channel_q[1].push_back('{phy_cycle + PHY_LATENCY_B, presented_read});
      next_id++;
      next_address += 32'h40;
    end
    if (!judging)
      return;
    if ($isunknown({sched_desc_open, sched_free_tags, sched_retry_valid, sched_retry_tag, sched_retry_addr,
                    sched_retry_epoch}))
      fail("scheduler output unknown");
    if (sched_retry_valid === 1'b1)
      fail("retry request with clean traffic");
    if (core_pin_low && core_cycle - pin_core_cycle > 8 && sched_desc_open !== 1'b0)
      fail("descriptor port open during the core reset");
  endfunction

  // AXI4 R
  // With RREADY held high every sampled valid beat is taken at the next clk_core edge.
  initial axi_rready = 1'b1;

  always @(posedge clk_core_out) begin
    core_cycle++;
    #(6.5);
    axi_sample();
  end

  function automatic void axi_sample();
    read_t        read;
    logic [255:0] data;
    logic [31:0]  user;
    if (judging && $isunknown({axi_rvalid, axi_rdata, axi_ruser, axi_rid, axi_rresp, axi_rlast}))
      fail("AXI R output unknown");
    if (judging && core_pin_low && core_cycle - pin_core_cycle > 8 && axi_rvalid !== 1'b0)
      fail("RVALID during the core reset");
    if (!judging_traffic || axi_rvalid !== 1'b1)
      return;
    if (expect_q.size() == 0) begin
      fail($sformatf("beat with RID %h and no read outstanding", axi_rid));
      return;
    end
    read = expect_q[0];
    for (int slice = 0; slice < 4; slice++) begin
      data[64 * slice +: 64] = word_of(read, 4 * beat_index + slice);
      user[8 * slice +: 8] = ecc_check(data[64 * slice +: 64]);
    end
    if (axi_rid !== read.id || axi_rresp !== RESP_OKAY || axi_rlast !== (beat_index == 1) || axi_rdata !== data ||
        axi_ruser !== user)
      fail($sformatf("beat %0d of read %h: RID %h RRESP %0d RLAST %b RDATA %h, expected RID %h RDATA %h", beat_index,
                     read.address, axi_rid, axi_rresp, axi_rlast, axi_rdata, read.id, data));
    if (core_pin_low)
      stale_beats++;
    if (beat_index == 1) begin
      void'(expect_q.pop_front());
      released++;
    end
    beat_index = 1 - beat_index;
  endfunction

  // Reads still outstanding when the core reset ends were dropped by it
  task automatic flush_reads();
    expect_q.delete();
    beat_index = 0;
  endtask

  // AXI4-LITE MASTER
  initial begin
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wdata = '0;
    cfg_wstrb = 4'hF;
    cfg_araddr = '0;
    cfg_bready = 1'b1;
    cfg_rready = 1'b1;
  end

  always @(posedge clk_cfg_out) begin
    cfg_cycle++;
    #(15.0);
    cfg_sample();
  end

  function automatic void cfg_sample();
    if (!judging)
      return;
    if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rdata, cfg_rresp,
                    cfg_irq}))
      fail("AXI4-Lite output unknown");
    if ($isunknown(scan_out))
      fail("scan_out unknown");
    if (cfg_pin_low && cfg_cycle - pin_cfg_cycle > 4 &&
        {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid} !== 5'b0)
      fail("AXI4-Lite port active during the cfg reset");
  endfunction

  // Requests change 1 ns after a clk_cfg_out edge; responses are read 15 ns after it
  task automatic cfg_edge();
    @(posedge clk_cfg_out);
    #(INPUT_DELAY);
  endtask

  task automatic cfg_write(logic [7:0] address, logic [31:0] value);
    int limit;
    cfg_edge();
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = value;
    limit = 0;
    while (cfg_awvalid || cfg_wvalid) begin
      bit address_taken;
      bit data_taken;
      #(14.0);
      address_taken = cfg_awready === 1'b1;
      data_taken = cfg_wready === 1'b1;
      cfg_edge();
      if (address_taken)
        cfg_awvalid = 1'b0;
      if (data_taken)
        cfg_wvalid = 1'b0;
      if (++limit > 20) begin
        fail($sformatf("write to %h not taken", address));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        return;
      end
    end
    limit = 0;
    forever begin
      #(14.0);
      if (cfg_bvalid === 1'b1) begin
        if (cfg_bresp !== RESP_OKAY)
          fail($sformatf("write to %h answered %0d", address, cfg_bresp));
        cfg_edge();
        return;
      end
      cfg_edge();
      if (++limit > 20) begin
        fail($sformatf("write to %h has no response", address));
        return;
      end
    end
  endtask

  task automatic cfg_read(logic [7:0] address, output logic [31:0] value);
    int limit;
    cfg_edge();
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    value = 'x;
    limit = 0;
    while (cfg_arvalid) begin
      bit taken;
      #(14.0);
      taken = cfg_arready === 1'b1;
      cfg_edge();
      if (taken)
        cfg_arvalid = 1'b0;
      if (++limit > 20) begin
        fail($sformatf("read of %h not taken", address));
        cfg_arvalid = 1'b0;
        return;
      end
    end
    limit = 0;
    forever begin
      #(14.0);
      if (cfg_rvalid === 1'b1) begin
        value = cfg_rdata;
        if (cfg_rresp !== RESP_OKAY)
          fail($sformatf("read of %h answered %0d", address, cfg_rresp));
        cfg_edge();
        return;
      end
      cfg_edge();
      if (++limit > 20) begin
        fail($sformatf("read of %h has no response", address));
        return;
      end
    end
  endtask

  // OUTPUT CHANGE TIMING
  // Every change of an output must fall in its own clock's output budget after the edge, or within the skew
  // allowance before the next edge.
  realtime board_edge;
  realtime core_edge;
  realtime cfg_edge_time;
  int      late_changes;
  realtime latest_phase [3];
  realtime latest_late [3];
  int      late_step [3];

  initial begin
    board_edge = 0.0;
    core_edge = 0.0;
    cfg_edge_time = 0.0;
    late_changes = 0;
    for (int group = 0; group < 3; group++) begin
      latest_phase[group] = 0.0;
      latest_late[group] = 0.0;
      late_step[group] = -2;
    end
  end

  always @(posedge phy_board)
    board_edge = $realtime;

  always @(posedge clk_core_out) begin
    if (core_edge > 0.0 && judging && ($realtime - core_edge > core_period + 0.002 || $realtime - core_edge < core_period - 0.002))
      fail($sformatf("clk_core_out period %0.3f ns", $realtime - core_edge));
    core_edge = $realtime;
  end

  always @(posedge clk_cfg_out) begin
    if (cfg_edge_time > 0.0 && judging && ($realtime - cfg_edge_time > cfg_period + 0.002 ||
                                        $realtime - cfg_edge_time < cfg_period - 0.002))
      fail($sformatf("clk_cfg_out period %0.3f ns", $realtime - cfg_edge_time));
    cfg_edge_time = $realtime;
  end

  function automatic void change_at(int group, string name, realtime reference, realtime period, realtime budget);
    realtime phase;
    if (!judging)
      return;
    phase = $realtime - reference;
    if (phase > budget + SKEW_ALLOWANCE && phase < period - SKEW_ALLOWANCE) begin
      late_changes++;
      step_late++;
      if (late_step[group] != step) begin
        late_step[group] = step;
        step_late_reported++;
        fail($sformatf("%s changed %0.3f ns after its clock edge, budget %0.3f ns", name, phase, budget));
      end
      if (phase > latest_late[group])
        latest_late[group] = phase;
    end else if (phase <= budget + SKEW_ALLOWANCE && phase > latest_phase[group]) begin
      latest_phase[group] = phase;
    end
  endfunction

  always @(sched_desc_open or sched_free_tags or sched_retry_valid or sched_retry_tag or sched_retry_addr or
           sched_retry_epoch)
    change_at(0, "scheduler output", board_edge, phy_period, phy_period - PHY_OUTPUT_DELAY);

  always @(axi_rvalid or axi_rdata or axi_ruser or axi_rid or axi_rresp or axi_rlast)
    change_at(1, "AXI R output", core_edge, core_period, core_period - AXI_OUTPUT_DELAY);

  always @(cfg_awready or cfg_wready or cfg_bvalid or cfg_bresp or cfg_arready or cfg_rvalid or cfg_rdata or
           cfg_rresp or cfg_irq)
    change_at(2, "AXI4-Lite output", cfg_edge_time, cfg_period, cfg_period - CFG_OUTPUT_DELAY);

  // RESET PINS
  // The pin changes a whole number of clk_cfg periods apart, so release lands at the same offset as assertion.
  task automatic pulse(int offset_ps, int cfg_periods, bit core);
    @(posedge clk_cfg_out);
    #(offset_ps * 1.0ps);
    pin_core_cycle = core_cycle;
    pin_cfg_cycle = cfg_cycle;
    if (core) begin
      rst_core_n = 1'b0;
      core_pin_low = 1;
    end else begin
      rst_cfg_n = 1'b0;
      cfg_pin_low = 1;
    end
    #(cfg_periods * cfg_period);
    pin_core_cycle = core_cycle;
    pin_cfg_cycle = cfg_cycle;
    if (core) begin
      rst_core_n = 1'b1;
      core_pin_low = 0;
    end else begin
      rst_cfg_n = 1'b1;
      cfg_pin_low = 0;
    end
  endtask

  // Waits for reads released with good data, in clk_core cycles
  task automatic wait_released(int count, int limit, string what);
    int target;
    int start;
    target = released + count;
    start = core_cycle;
    while (released < target) begin
      @(posedge clk_core_out);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d reads released in %0d clk_core cycles", what, released - target + count,
                       count, limit));
        return;
      end
    end
  endtask

  task automatic wait_open_after_core_reset(int limit);
    int start;
    start = core_cycle;
    forever begin
      @(posedge phy_board);
      #(3.6);
      if (sched_desc_open === 1'b1)
        return;
      if (core_cycle - start > limit) begin
        fail("descriptor port still closed after the core reset");
        return;
      end
    end
  endtask

  // START-UP
  task automatic start_up();
    rst_phy_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    sched_desc_valid = 1'b0;
    sched_desc_retry = 1'b0;
    sched_desc_id = '0;
    sched_desc_addr = '0;
    sched_desc_tag = '0;
    sched_desc_epoch = '0;
    sched_retry_ready = 1'b1;
    phy_a_valid = 1'b0;
    phy_b_valid = 1'b0;
    phy_a_data = '0;
    phy_b_data = '0;
    repeat (16) @(posedge clk_phy);
    #(1.0);
    rst_phy_n = 1'b1;
    phy_pin_low = 0;
    repeat (16) @(posedge clk_phy);
    #(1.0);
    rst_cfg_n = 1'b1;
    cfg_pin_low = 0;
    repeat (64) @(posedge clk_phy);
    #(1.0);
    rst_core_n = 1'b1;
    core_pin_low = 0;
    wait_open_after_core_reset(200);
    judging_traffic = 1;
  endtask

  // STEPS
  logic [31:0] value;
  logic [2:0]  epoch;
  realtime     step_start;

  initial begin
    int steps_run;
    int clean_steps;
    start_up();

    // Every output register is written by the warm-up traffic before judging starts.
    wait_released(64, 2000, "warm-up");
    judging = 1;
    cfg_read(REG_STATUS, value);
    epoch = value[14:12];
    cfg_read(REG_CNT_BURSTS, value);
    $display("SWEEP START %s steps %0d to %0d of %0d ps, core pulse %0d clk_core cycles, cfg pulse %0d clk_cfg cycles, %0d reads so far",
             sweep, first_step, last_step, step_ps, core_cycles, cfg_cycles, value);

    steps_run = 0;
    clean_steps = 0;
    for (step = first_step; step <= last_step; step++) begin
      int released_before;
      step_start = $realtime;
      step_failures = 0;
      step_unknown = 0;
      step_late = 0;
      step_late_reported = 0;
      step_printed = 0;
      released_before = released;
      if (sweep == "core") begin
        pulse(step * step_ps, (core_cycles + 1) / 2, 1);
        wait_open_after_core_reset(50);
        flush_reads();
        wait_released(recovery_reads, 400, "after the core reset");
        cfg_read(REG_STATUS, value);
        if (value[14:12] !== 3'(epoch + 1))
          fail($sformatf("epoch %0d after the core reset, expected %0d", value[14:12], 3'(epoch + 1)));
        epoch = value[14:12];
      end else begin
        cfg_write(REG_DEADLINE, 32'd20);
        cfg_read(REG_DEADLINE, value);
        if (value !== 32'd20)
          fail($sformatf("DEADLINE reads %0d before the cfg reset, expected 20", value));
        pulse(step * step_ps, cfg_cycles, 0);
        wait_released(recovery_reads, 400, "after the cfg reset");
        cfg_read(REG_DEADLINE, value);
        if (value !== 32'(register_reset(REG_DEADLINE)))
          fail($sformatf("DEADLINE reads %0d after the cfg reset, expected its reset value", value));
      end
      steps_run++;
      if (step_failures == 0)
        clean_steps++;
      $display("STEP %0d offset %0d ps from %0d to %0d ps: %0d reads released, %0d beats in the reset, %0d failures, %0d unknown, %0d late changes, %0d other",
               step, step * step_ps, longint'(step_start * 1000.0), longint'($realtime * 1000.0), released - released_before,
               stale_beats, step_failures, step_unknown, step_late, step_failures - step_unknown - step_late_reported);
      stale_beats = 0;
    end
    step = -1;

    $display("SWEEP OUTPUT PHASES latest change within the budget: scheduler %0.3f ns, AXI R %0.3f ns, AXI4-Lite %0.3f ns",
             latest_phase[0], latest_phase[1], latest_phase[2]);
    $display("SWEEP OUTPUT PHASES latest change past the budget: scheduler %0.3f ns, AXI R %0.3f ns, AXI4-Lite %0.3f ns",
             latest_late[0], latest_late[1], latest_late[2]);
    $display("SWEEP END %s: %0d steps run, %0d without a bench failure, %0d reads released, %0d failures, %0d late output changes",
             sweep, steps_run, clean_steps, released, failures, late_changes);
    $finish;
  end

endmodule
