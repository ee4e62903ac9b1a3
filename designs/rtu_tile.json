{
  "top": "rtu_tile",
  "files": [
    "rtl/common/rtu_pkg.sv",
    "rtl/common/rtu_clock_gate.sv",
    "rtl/common/rtu_reset_acted.sv",
    "rtl/common/rtu_sram_ray.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_tb",
    "files": [
      "rtl/common/rtu_sync.sv",
      "rtl/common/rtu_reset_sync.sv",
      "rtl/common/rtu_sram_node.sv",
      "rtl/common/rtu_regfile_stack.sv",
      "rtl/top/*.sv",
      "model/rtu_model_pkg.sv",
      "tb/rtu_tb_pkg.sv",
      "tb/rtu_tb_ahb.sv",
      "tb/rtu_tb_l1.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=overflow",
      "+test=intersect",
      "+test=stall_pulses",
      "+test=refill",
      "+test=reset_miss",
      "+test=cold_cache",
      "+test=done_backpressure",
      "+test=fp_special",
      "+test=reset_traffic",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rtu_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/constraints/rtu_tile_func.sdc",
      "flow/constraints/rtu_tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ray_node_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
