{
  "top": "spv_slice",
  "files": [
    "rtl/spv_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/mbist_controller.sv",
    "rtl/hit_ingest.sv",
    "rtl/hit_buffer.sv",
    "rtl/window_sequencer.sv",
    "rtl/pair_lane.sv",
    "rtl/pair_scheduler.sv",
    "rtl/vote_crossbar.sv",
    "rtl/accumulator_bank.sv",
    "rtl/peak_readout.sv",
    "rtl/spv_slice.sv"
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
      "model/spv_model_pkg.sv",
      "tb/spv_stimulus_pkg.sv",
      "tb/spv_slice_tb.sv"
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
  "model": "model/spv_model_pkg.sv",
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
