{
  "top": "spv_slice",
  "files": [
    "build/eco2/src/rtl/spv_pkg.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sram_128x64.sv",
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/register_port.sv",
    "build/eco2/src/rtl/register_file.sv",
    "build/eco2/src/rtl/mbist_controller.sv",
    "build/eco2/src/rtl/hit_ingest.sv",
    "build/eco2/src/rtl/hit_buffer.sv",
    "build/eco2/src/rtl/window_sequencer.sv",
    "build/eco2/src/rtl/pair_lane.sv",
    "build/eco2/src/rtl/pair_scheduler.sv",
    "build/eco2/src/rtl/vote_crossbar.sv",
    "build/eco2/src/rtl/accumulator_bank.sv",
    "build/eco2/src/rtl/peak_readout.sv",
    "build/eco2/src/rtl/spv_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.666667,
      "target_ns": 0.666667
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spv_slice_tb",
    "files": [
      "build/eco2/src/model/spv_model_pkg.sv",
      "build/eco2/src/tb/spv_stimulus_pkg.sv",
      "build/eco2/src/tb/spv_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_sweep",
      "+test=random_start +verilator+rand+reset+2",
      "+test=hot_bank",
      "+test=quiet",
      "+test=regwrite",
      "+test=mbist",
      "+test=limits",
      "+test=soak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/spv_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_pair_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
