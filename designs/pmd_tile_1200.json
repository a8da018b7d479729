{
  "top": "pmd_tile",
  "files": [
    "build/eco/src/rtl/pmd_lanes_pkg.sv",
    "build/eco/src/rtl/pmd_clock_gate.sv",
    "build/eco/src/rtl/pmd_tile_queue.sv",
    "build/eco/src/rtl/pmd_weight.sv",
    "build/eco/src/rtl/pmd_charge_velocity.sv",
    "build/eco/src/rtl/pmd_deposit_lane.sv",
    "build/eco/src/rtl/pmd_window.sv",
    "build/eco/src/rtl/pmd_flush.sv",
    "build/eco/src/rtl/pmd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pmd_tb",
    "files": [
      "build/eco/src/rtl/pmd_sync.sv",
      "build/eco/src/rtl/pmd_field_bus.sv",
      "build/eco/src/rtl/pmd_apb_regs.sv",
      "build/eco/src/rtl/pmd_pass_control.sv",
      "build/eco/src/rtl/pmd_feeder.sv",
      "build/eco/src/rtl/pmd_sram_brick.sv",
      "build/eco/src/rtl/pmd_sram_prev.sv",
      "build/eco/src/rtl/pmd_merge.sv",
      "build/eco/src/rtl/pmd_grid_sequencer.sv",
      "build/eco/src/rtl/pmd_read_gather.sv",
      "build/eco/src/rtl/pmd_readout.sv",
      "build/eco/src/rtl/pmd_top.sv",
      "build/eco/src/tb/pmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +seed=1 +cases=build/eco/src/tests/cases",
      "+test=directed +seed=2 +cases=build/eco/src/tests/cases",
      "+test=brick_sorted +seed=3 +cases=build/eco/src/tests/cases",
      "+test=passes +seed=4 +cases=build/eco/src/tests/cases",
      "+test=two_steps +seed=5 +cases=build/eco/src/tests/cases",
      "+test=apb +seed=6 +cases=build/eco/src/tests/cases",
      "+test=core_reset +seed=7 +cases=build/eco/src/tests/cases",
      "+test=apb_reset +seed=8 +cases=build/eco/src/tests/cases",
      "+test=reset_sweep +seed=9 +cases=build/eco/src/tests/cases",
      "+test=reset_random +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +cases=build/eco/src/tests/cases",
      "+test=pass_time +seed=11 +cases=build/eco/src/tests/cases",
      "+test=residual_node +seed=12 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pmd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pmd_tile_1200/config.mk",
    "sdc": [
      "constraints/pmd_tile_1200.func.sdc"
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
