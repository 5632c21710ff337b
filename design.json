{
  "top": "doppler_tracker",
  "files": [
    "rtl/booth_multiplier.v",
    "rtl/butterfly.v",
    "rtl/capture_buffer.v",
    "rtl/carry_save_adder.v",
    "rtl/clock_gate.v",
    "rtl/derotator.v",
    "rtl/doppler_tracker.v",
    "rtl/error_sum.v",
    "rtl/fft_control.v",
    "rtl/fourth_power.v",
    "rtl/gate_control.v",
    "rtl/lane_detector.v",
    "rtl/lane_region.v",
    "rtl/laser_port.v",
    "rtl/lock_detector.v",
    "rtl/loop_filter.v",
    "rtl/loop_region.v",
    "rtl/loop_status.v",
    "rtl/nco.v",
    "rtl/offload.v",
    "rtl/peak_picker.v",
    "rtl/phase_gen.v",
    "rtl/point_layout.v",
    "rtl/product_pair.v",
    "rtl/reg_port.v",
    "rtl/search_region.v",
    "rtl/search_status.v",
    "rtl/sincos_table.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_2p_128x64.v",
    "rtl/sync_cell.v",
    "rtl/transform_store.v",
    "rtl/twiddle_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_samp",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_tune",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_samp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tune_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doppler_tracker_tb",
    "files": [
      "tb/doppler_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=registers",
      "+test=lanes",
      "+test=search",
      "+test=gating",
      "+test=boot",
      "+test=resets +seed=1",
      "+test=laser",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=laser +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/doppler_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
