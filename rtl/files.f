rtl/pmd_sync.sv
rtl/pmd_clock_gate.sv
rtl/pmd_field_bus.sv
rtl/pmd_apb_regs.sv
rtl/pmd_pass_control.sv
rtl/pmd_feeder.sv
rtl/pmd_tile_queue.sv
rtl/pmd_weight.sv
rtl/pmd_charge_velocity.sv
rtl/pmd_deposit_lane.sv
rtl/pmd_window.sv
rtl/pmd_flush.sv
rtl/pmd_tile.sv
rtl/pmd_sram_brick.sv
rtl/pmd_sram_prev.sv
rtl/pmd_merge.sv
rtl/pmd_grid_sequencer.sv
rtl/pmd_read_gather.sv
rtl/pmd_readout.sv
rtl/pmd_top.sv
