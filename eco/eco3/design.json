{
  "top": "spv_slice",
  "files": [
    "build/eco3/src/rtl/spv_pkg.sv",
    "build/eco3/src/rtl/sync_2ff.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/sram_128x64.sv",
    "build/eco3/src/rtl/sram_256x64.sv",
    "build/eco3/src/rtl/register_port.sv",
    "build/eco3/src/rtl/register_file.sv",
    "build/eco3/src/rtl/mbist_controller.sv",
    "build/eco3/src/rtl/hit_ingest.sv",
    "build/eco3/src/rtl/hit_buffer.sv",
    "build/eco3/src/rtl/window_sequencer.sv",
    "build/eco3/src/rtl/pair_lane.sv",
    "build/eco3/src/rtl/pair_scheduler.sv",
    "build/eco3/src/rtl/vote_crossbar.sv",
    "build/eco3/src/rtl/accumulator_bank.sv",
    "build/eco3/src/rtl/peak_readout.sv",
    "build/eco3/src/rtl/spv_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.571429,
      "target_ns": 0.571429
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
      "build/eco3/src/model/spv_model_pkg.sv",
      "build/eco3/src/tb/spv_stimulus_pkg.sv",
      "build/eco3/src/tb/spv_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.571429",
      "+test=latency +period_ns=0.571429",
      "+test=reset_core +period_ns=0.571429",
      "+test=reset_reg +period_ns=0.571429",
      "+test=reset_sweep +period_ns=0.571429",
      "+test=random_start +verilator+rand+reset+2 +period_ns=0.571429",
      "+test=hot_bank +period_ns=0.571429",
      "+test=quiet +period_ns=0.571429",
      "+test=regwrite +period_ns=0.571429",
      "+test=mbist +period_ns=0.571429",
      "+test=limits +period_ns=0.571429",
      "+test=soak +period_ns=0.571429"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/spv_model_pkg.sv",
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
