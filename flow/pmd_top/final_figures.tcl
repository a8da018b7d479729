source $::env(TOP_FLOW_DIR)/constraints_built.tcl

# parasitics at each corner
# The final report reads the extracted file once for all corners. It is read again for each corner
# by name, so that hold at the fast corner is timed as in sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing by corner
set report [open $::env(REPORTS_DIR)/6_final_figures.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $report [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
  puts $report [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
  puts $report [format "clock_mean_arrival_ps_%s %.1f" $corner [mean_clock_arrival clk $corner]]
}

set block [ord::get_db_block]
# area
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]
             && ![string match TAPCELL* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($micron * $micron) }]
set die [$block getDieArea]
puts $report [format "die_um %.3f %.3f" [expr { [$die dx] / double($micron) }] [expr { [$die dy] / double($micron) }]]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "free_utilization_pct %.1f" [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
puts $report [format "utilization_pct %.1f" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
close $report

foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

# scan_en tree: buffers from the port to the deepest scan enable, and the slowest delay from the port
set report [open $::env(REPORTS_DIR)/6_final_figures.rpt a]
set depth 0
set level [list [[$block findBTerm scan_en] getNet]]
while { [llength $level] > 0 } {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if { [llength $next] > 0 } {
    incr depth
  }
  set level $next
}
# the functional constraints time only its hold, so its setup is brought back for the figure
unset_path_exceptions -setup -from [get_ports scan_en]
set port_arrival [get_property [get_ports scan_en] arrival_max_rise]
set latest 0.0
foreach pin [get_pins -hierarchical */SE] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && $arrival - $port_arrival > $latest } {
    set latest [expr { $arrival - $port_arrival }]
  }
}
puts $report "scan_en_tree_depth $depth"
puts $report [format "scan_en_tree_delay_ps %.1f" $latest]
close $report
