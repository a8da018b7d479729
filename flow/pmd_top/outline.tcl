source $::env(TOP_FLOW_DIR)/plan.tcl

# die and core from the tiles, the bank band and the channels
set plan [plan_floorplan]
set ::env(DIE_AREA) [lmap value [dict get $plan die] { plan_um $value }]
set ::env(CORE_AREA) [lmap value [dict get $plan core] { plan_um $value }]
utl::info FLW 910 "die $::env(DIE_AREA) um, core $::env(CORE_AREA) um"
