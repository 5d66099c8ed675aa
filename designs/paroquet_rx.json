{
  "top": "paroquet_rx",
  "files": [
    "rtl/paroquet_rx.sv",
    "rtl/prx_clock_gate.sv",
    "rtl/prx_control.sv",
    "rtl/prx_demap_lane.sv",
    "rtl/prx_demapper.sv",
    "rtl/prx_fft_lane.sv",
    "rtl/prx_hop_table.sv",
    "rtl/prx_input.sv",
    "rtl/prx_lane_butterfly.sv",
    "rtl/prx_lane_derotator.sv",
    "rtl/prx_lane_output.sv",
    "rtl/prx_lane_sine_table.sv",
    "rtl/prx_lane_twiddle32.sv",
    "rtl/prx_lane_twiddle32_table.sv",
    "rtl/prx_lane_twiddle8.sv",
    "rtl/prx_ldpc.sv",
    "rtl/prx_ldpc_code.sv",
    "rtl/prx_ldpc_lane.sv",
    "rtl/prx_ldpc_rotate.sv",
    "rtl/prx_output.sv",
    "rtl/prx_post_array.sv",
    "rtl/prx_post_sat.sv",
    "rtl/prx_reest_cordic.sv",
    "rtl/prx_reestimator.sv",
    "rtl/prx_regs.sv",
    "rtl/prx_reset_sync.sv",
    "rtl/prx_sample_store.sv",
    "rtl/prx_sram_sp512x64.sv",
    "rtl/prx_sram_tp256x32.sv",
    "rtl/prx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "paroquet_rx_tb",
    "files": [
      "tb/prx_bench.sv",
      "tb/paroquet_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset_input",
      "+test=core_reset_output",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=framing_short",
      "+test=malformed",
      "+test=config_sweep",
      "+test=passes",
      "+test=registers",
      "+test=crafted",
      "+test=reset_release"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "prx_fft_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/paroquet_rx.sdc"
    ]
  },
  "goal": {
    "figure": "burst_budget_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
