{
  "top": "dimity_asrc",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/link_rx.sv",
    "rtl/buffer_checks.sv",
    "rtl/elastic_buffer.sv",
    "rtl/phase_det.sv",
    "rtl/loop_filter.sv",
    "rtl/nco.sv",
    "rtl/lock_monitor.sv",
    "rtl/coef_checks.sv",
    "rtl/coef_store.sv",
    "rtl/channel.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/dimity_asrc.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_bb",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_link",
      "period_ns": 7.2705,
      "target_ns": 7.2705
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_bb_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dimity_asrc",
    "files": [
      "tb/asrc_tb_pkg.sv",
      "tb/link_source.sv",
      "tb/ring_host.sv",
      "tb/dac_checker.sv",
      "tb/tb_dimity_asrc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=open_loop",
      "+test=track_plus,switch",
      "+test=track_minus +seed=2",
      "+test=latency,swap_track",
      "+test=bank_swap +seed=3",
      "+test=ring,stale_lock,missed_loss,lock_lost,run_stop",
      "+test=resets +seed=4 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=5 +verilator+rand+reset+2",
      "+test=k9,events",
      "+test=starve +seed=6",
      "+test=log +seed=7",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/asrc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dimity_asrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_outputs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
