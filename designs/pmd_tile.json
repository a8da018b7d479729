{
  "top": "pmd_tile",
  "files": [
    "rtl/pmd_clock_gate.sv",
    "rtl/pmd_tile_queue.sv",
    "rtl/pmd_weight.sv",
    "rtl/pmd_charge_velocity.sv",
    "rtl/pmd_deposit_lane.sv",
    "rtl/pmd_window.sv",
    "rtl/pmd_flush.sv",
    "rtl/pmd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "rtl/pmd_sync.sv",
      "rtl/pmd_field_bus.sv",
      "rtl/pmd_apb_regs.sv",
      "rtl/pmd_pass_control.sv",
      "rtl/pmd_feeder.sv",
      "rtl/pmd_sram_brick.sv",
      "rtl/pmd_sram_prev.sv",
      "rtl/pmd_merge.sv",
      "rtl/pmd_grid_sequencer.sv",
      "rtl/pmd_read_gather.sv",
      "rtl/pmd_readout.sv",
      "rtl/pmd_top.sv",
      "tb/pmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=2",
      "+test=brick_sorted +seed=3",
      "+test=passes +seed=4",
      "+test=two_steps +seed=5",
      "+test=apb +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=reset_random +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=pass_time +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pmd_tile/config.mk",
    "sdc": [
      "constraints/pmd_tile.func.sdc"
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
