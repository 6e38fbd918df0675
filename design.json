{
  "top": "profiler",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sync_bit.v",
    "rtl/common/tile_bank.v",
    "rtl/common/window_bank.v",
    "rtl/lane/address_stepper.v",
    "rtl/lane/bilinear_resampler.v",
    "rtl/lane/breakpoint_solver.v",
    "rtl/lane/feature_extractor.v",
    "rtl/lane/lane.v",
    "rtl/lane/lane_control.v",
    "rtl/lane/magnitude_multiplier.v",
    "rtl/lane/radix4_divider.v",
    "rtl/lane/sine_table.v",
    "rtl/lane/tangent_table.v",
    "rtl/lane/window_fill.v",
    "rtl/lane/wls_accumulator.v",
    "rtl/lane/wls_segment.v",
    "rtl/top/csr.v",
    "rtl/top/dispatcher.v",
    "rtl/top/lead_input.v",
    "rtl/top/link_slice.v",
    "rtl/top/profiler.v",
    "rtl/top/result_collector.v",
    "rtl/top/tile_fifo.v",
    "rtl/top/tile_input.v",
    "rtl/top/tile_writer.v",
    "rtl/top/window_cutter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "sensor_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 16.948,
      "target_ns": 16.948
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "profiler_tb",
    "files": [
      "tb/profiler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=tiles",
      "+test=windows",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_sensor",
      "+test=reset_ctrl",
      "+test=reset_all +seed=3",
      "+test=reset_sweep",
      "+test=test_mode",
      "+test=rows"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/profiler_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/profiler/config.mk",
    "sdc": [
      "constraints/profiler.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_lead",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
