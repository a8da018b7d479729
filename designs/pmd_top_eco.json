{
  "top": "pmd_top",
  "files": [
    "build/eco/src/rtl/pmd_lanes_pkg.sv",
    "build/eco/src/rtl/pmd_sync.sv",
    "build/eco/src/rtl/pmd_clock_gate.sv",
    "build/eco/src/rtl/pmd_field_bus.sv",
    "build/eco/src/rtl/pmd_apb_regs.sv",
    "build/eco/src/rtl/pmd_pass_control.sv",
    "build/eco/src/rtl/pmd_feeder.sv",
    "build/eco/src/rtl/pmd_tile_queue.sv",
    "build/eco/src/rtl/pmd_weight.sv",
    "build/eco/src/rtl/pmd_charge_velocity.sv",
    "build/eco/src/rtl/pmd_deposit_lane.sv",
    "build/eco/src/rtl/pmd_window.sv",
    "build/eco/src/rtl/pmd_flush.sv",
    "build/eco/src/rtl/pmd_tile.sv",
    "build/eco/src/rtl/pmd_sram_brick.sv",
    "build/eco/src/rtl/pmd_sram_prev.sv",
    "build/eco/src/rtl/pmd_merge.sv",
    "build/eco/src/rtl/pmd_grid_sequencer.sv",
    "build/eco/src/rtl/pmd_read_gather.sv",
    "build/eco/src/rtl/pmd_readout.sv",
    "build/eco/src/rtl/pmd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmd_tb",
    "files": [
      "build/eco/src/tb/pmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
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
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "pmd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pmd_top/config.mk",
    "sdc": [
      "constraints/pmd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "deposit_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
