source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/scan_stitch.tcl

# checks on the placed design
global_connect
check_supplies
check_macros
estimate_parasitics -placement
check_timed

# placed figures
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
set report [open $::env(REPORTS_DIR)/3_3_place_gp_figures.rpt w]
puts $report [format "core_um %.3f %.3f" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $report

# views for the equivalence check and for sign-off
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
