{
  "top": "lrc_top",
  "files": [
    "rtl/common/lrc_pkg.sv",
    "rtl/common/lrc_clock_gate.sv",
    "rtl/common/lrc_clock_mux.sv",
    "rtl/common/lrc_sram_256x16.sv",
    "rtl/common/lrc_sram_256x48.sv",
    "rtl/common/lrc_sram_256x64.sv",
    "rtl/common/lrc_sync.sv",
    "rtl/slice/lrc_secded_decode.sv",
    "rtl/slice/lrc_secded_encode.sv",
    "rtl/slice/lrc_slice.sv",
    "rtl/slice/lrc_slice_capture.sv",
    "rtl/slice/lrc_slice_channel.sv",
    "rtl/slice/lrc_slice_compare.sv",
    "rtl/slice/lrc_slice_fifo.sv",
    "rtl/slice/lrc_slice_log.sv",
    "rtl/slice/lrc_slice_read.sv",
    "rtl/slice/lrc_slice_vote.sv",
    "rtl/slice/lrc_slice_write.sv",
    "rtl/top/lrc_axi_out.sv",
    "rtl/top/lrc_clock_phase.sv",
    "rtl/top/lrc_clock_root.sv",
    "rtl/top/lrc_control.sv",
    "rtl/top/lrc_desc_store.sv",
    "rtl/top/lrc_framing.sv",
    "rtl/top/lrc_framing_channel.sv",
    "rtl/top/lrc_gearbox.sv",
    "rtl/top/lrc_id_queue.sv",
    "rtl/top/lrc_intake.sv",
    "rtl/top/lrc_phy_capture.sv",
    "rtl/top/lrc_regs.sv",
    "rtl/top/lrc_reset_ctrl.sv",
    "rtl/top/lrc_retry_port.sv",
    "rtl/top/lrc_scoreboard.sv",
    "rtl/top/lrc_sequencer.sv",
    "rtl/top/lrc_skid_buffer.sv",
    "rtl/top/lrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_phy",
      "period_ns": 4.6296,
      "target_ns": 4.6296
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_phy_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lrc_tb",
    "files": [
      "tb/lrc_ref_pkg.sv",
      "tb/lrc_protocol_checker.sv",
      "tb/lrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ecc +seed=3",
      "+test=rready +seed=5",
      "+test=tags +seed=7",
      "+test=core_reset +seed=11",
      "+test=lockstep +seed=13",
      "+test=resets +seed=17",
      "+test=registers +seed=19",
      "+test=window +seed=23",
      "+test=cases +seed=29",
      "+test=lockstep_ecc +seed=37"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lrc_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "lrc_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lrc_top/config.mk",
    "sdc": [
      "constraints/lrc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rdata_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
