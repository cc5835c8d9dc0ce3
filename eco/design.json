{
  "top": "dumaguete_ec",
  "files": [
    "build/eco/rtl/dumaguete_pkg.sv",
    "build/eco/rtl/dumaguete_accumulate.sv",
    "build/eco/rtl/dumaguete_clock_gate.sv",
    "build/eco/rtl/dumaguete_cmd_queue.sv",
    "build/eco/rtl/dumaguete_decode.sv",
    "build/eco/rtl/dumaguete_ec.sv",
    "build/eco/rtl/dumaguete_egress.sv",
    "build/eco/rtl/dumaguete_fault_table.sv",
    "build/eco/rtl/dumaguete_gated_register.sv",
    "build/eco/rtl/dumaguete_gf_mul.sv",
    "build/eco/rtl/dumaguete_ingress.sv",
    "build/eco/rtl/dumaguete_mul_array.sv",
    "build/eco/rtl/dumaguete_reg_cross.sv",
    "build/eco/rtl/dumaguete_regs.sv",
    "build/eco/rtl/dumaguete_reset_sync.sv",
    "build/eco/rtl/dumaguete_return_queue.sv",
    "build/eco/rtl/dumaguete_solver.sv",
    "build/eco/rtl/dumaguete_sram_256x32.sv",
    "build/eco/rtl/dumaguete_sram_64x256.sv",
    "build/eco/rtl/dumaguete_sync.sv",
    "build/eco/rtl/dumaguete_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "dumaguete_ec_tb",
    "files": [
      "tb/dumaguete_ec_tb.sv",
      "tb/ahb_master.sv",
      "tb/dumaguete_ec_reference.sv",
      "tb/dumaguete_ec_requests.sv",
      "tb/dumaguete_ec_run_state.sv",
      "tb/dumaguete_ec_scoreboard.sv",
      "tb/firmware.sv",
      "tb/home_agent.sv",
      "tb/memory_controllers.sv",
      "tb/test_random.sv",
      "tb/test_resets.sv",
      "tb/test_traffic.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rebuild",
      "+test=update",
      "+test=degraded",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=credit_skew",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/dumaguete_ec_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
