{
  "top": "sdm",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm.sv",
    "rtl/sdm_acs.sv",
    "rtl/sdm_backward_unit.sv",
    "rtl/sdm_bist_ctrl.sv",
    "rtl/sdm_block_metric.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_clock_mux.sv",
    "rtl/sdm_clock_root.sv",
    "rtl/sdm_forward_unit.sv",
    "rtl/sdm_gamma_buffer.sv",
    "rtl/sdm_ingress.sv",
    "rtl/sdm_lane.sv",
    "rtl/sdm_lane_demap.sv",
    "rtl/sdm_lane_metric.sv",
    "rtl/sdm_lane_rotate.sv",
    "rtl/sdm_lane_scale.sv",
    "rtl/sdm_llr_pack.sv",
    "rtl/sdm_mbist.sv",
    "rtl/sdm_metric_tree.sv",
    "rtl/sdm_normalize.sv",
    "rtl/sdm_partition.sv",
    "rtl/sdm_post_buffer.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_smoother.sv",
    "rtl/sdm_sram_128x64.sv",
    "rtl/sdm_state_store.sv",
    "rtl/sdm_symbol_store.sv",
    "rtl/sdm_sync.sv",
    "rtl/sdm_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk_top",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_p0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_p1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_p2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_p3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdm_tb",
    "files": [
      "tb/sdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slips",
      "+test=gaps",
      "+test=scale",
      "+test=banks",
      "+test=first_pass",
      "+test=resets",
      "+test=tap",
      "+test=scan",
      "+test=bist",
      "+test=bist_faults +sram_stuck0=13 +expect_fail=3ffff",
      "+test=bist_faults +sram_faulty=u_partition0 +sram_stuck1=50 +expect_fail=0000f"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "sdm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdm/config.mk",
    "sdc": [
      "flow/constraints/sdm.sdc"
    ]
  },
  "goal": {
    "figure": "symbols_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cycle Slip-Mitigating Turbo Demodulation in LDPC-Coded Coherent Optical Communications"
    ]
  }
}
