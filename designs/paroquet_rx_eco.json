{
  "top": "paroquet_rx",
  "files": [
    "build/eco/rtl/paroquet_rx.sv",
    "build/eco/rtl/prx_clock_gate.sv",
    "build/eco/rtl/prx_control.sv",
    "build/eco/rtl/prx_demap_lane.sv",
    "build/eco/rtl/prx_demapper.sv",
    "build/eco/rtl/prx_fft_lane.sv",
    "build/eco/rtl/prx_hop_table.sv",
    "build/eco/rtl/prx_input.sv",
    "build/eco/rtl/prx_lane_butterfly.sv",
    "build/eco/rtl/prx_lane_derotator.sv",
    "build/eco/rtl/prx_lane_output.sv",
    "build/eco/rtl/prx_lane_sine_table.sv",
    "build/eco/rtl/prx_lane_twiddle32.sv",
    "build/eco/rtl/prx_lane_twiddle32_table.sv",
    "build/eco/rtl/prx_lane_twiddle8.sv",
    "build/eco/rtl/prx_ldpc.sv",
    "build/eco/rtl/prx_ldpc_code.sv",
    "build/eco/rtl/prx_ldpc_lane.sv",
    "build/eco/rtl/prx_ldpc_rotate.sv",
    "build/eco/rtl/prx_output.sv",
    "build/eco/rtl/prx_post_array.sv",
    "build/eco/rtl/prx_post_sat.sv",
    "build/eco/rtl/prx_reest_cordic.sv",
    "build/eco/rtl/prx_reestimator.sv",
    "build/eco/rtl/prx_regs.sv",
    "build/eco/rtl/prx_reset_sync.sv",
    "build/eco/rtl/prx_sample_store.sv",
    "build/eco/rtl/prx_sram_sp512x64.sv",
    "build/eco/rtl/prx_sram_tp256x32.sv",
    "build/eco/rtl/prx_sync.sv"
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
      "build/eco/tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +vectors=build/eco/tests/cases/top",
      "+test=core_reset_input +vectors=build/eco/tests/cases/top",
      "+test=core_reset_output +vectors=build/eco/tests/cases/top",
      "+test=fabric_reset +vectors=build/eco/tests/cases/top",
      "+test=backpressure +vectors=build/eco/tests/cases/top",
      "+test=framing_short +vectors=build/eco/tests/cases/top",
      "+test=malformed +vectors=build/eco/tests/cases/top",
      "+test=config_sweep +vectors=build/eco/tests/cases/top",
      "+test=passes +vectors=build/eco/tests/cases/top",
      "+test=registers +vectors=build/eco/tests/cases/top",
      "+test=crafted +vectors=build/eco/tests/cases/top",
      "+test=reset_release +vectors=build/eco/tests/cases/top"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/receiver.py",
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
