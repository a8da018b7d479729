source $::env(TOP_FLOW_DIR)/checks.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# Buffers that timed placement kept from its early rounds stand where their cells were then, so
# the placer keeps none, and repair buffers and sizes on the final places and the stitched chains.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -skip_pin_swap

# Repair drops buffers along the wires, some beside ports and off the die, so the cells are
# legalized before the checks and the DEF.
detailed_placement

# checks on the placed design
global_connect
check_supplies
check_top_macros
estimate_parasitics -placement
check_timed

# placed figures
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match TAPCELL* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($micron * $micron) }]
set die [$block getDieArea]
set report [open $::env(REPORTS_DIR)/3_3_place_gp_figures.rpt w]
puts $report [format "die_um %.3f %.3f" [expr { [$die dx] / double($micron) }] [expr { [$die dy] / double($micron) }]]
puts $report [format "core_um %.3f %.3f" [expr { [$core dx] / double($micron) }] [expr { [$core dy] / double($micron) }]]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "free_utilization_pct %.1f" [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
puts $report [format "utilization_pct %.1f" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report "setup_failing_endpoints [sta::endpoint_violation_count max]"
close $report

# views for the early sign-off and the channel check
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
