{
  "top": "dpu",
  "files": [
    "rtl/dpu_stages.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/mul_lane.sv",
    "rtl/exp_predict.sv",
    "rtl/align.sv",
    "rtl/adder_tree.sv",
    "rtl/accumulator.sv",
    "rtl/psum_store.sv",
    "rtl/normalizer.sv",
    "rtl/error_bound.sv",
    "rtl/dot_path.sv",
    "rtl/operand_banks.sv",
    "rtl/regfile.sv",
    "rtl/load_unit.sv",
    "rtl/op_queue.sv",
    "rtl/result_queue.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_regs.sv",
    "rtl/dpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpu_tb",
    "files": [
      "tb/dpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=special",
      "+test=cancel",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=restore",
      "+test=interleave",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=regs",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dpu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel architecture for floating point accumulator with cancelation error detection"
    ]
  }
}
