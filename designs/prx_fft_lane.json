{
  "top": "prx_fft_lane",
  "files": [
    "rtl/prx_fft_lane.sv",
    "rtl/prx_lane_butterfly.sv",
    "rtl/prx_lane_derotator.sv",
    "rtl/prx_lane_output.sv",
    "rtl/prx_lane_sine_table.sv",
    "rtl/prx_lane_twiddle32.sv",
    "rtl/prx_lane_twiddle32_table.sv",
    "rtl/prx_lane_twiddle8.sv",
    "rtl/prx_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "paroquet_rx_tb",
    "files": [
      "rtl/paroquet_rx.sv",
      "rtl/prx_control.sv",
      "rtl/prx_demap_lane.sv",
      "rtl/prx_demapper.sv",
      "rtl/prx_hop_table.sv",
      "rtl/prx_input.sv",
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
      "rtl/prx_sync.sv",
      "tb/prx_bench.sv",
      "tb/paroquet_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "instance": "dut.gen_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=crafted"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/lane.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/prx_fft_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
