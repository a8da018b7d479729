source $::env(TOP_FLOW_DIR)/checks.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# Reset synchronizers by their units
# The placer drew some synchronizers toward the reset ports, up to 200 um from the unit they serve
# (u_feeder_reset_sync). Each is moved to the centre of the loads of its second stage, seen through
# inverters and buffers.
proc reset_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(INV|BUF)} [[$inst getMaster] getName]] } {
      lappend loads {*}[reset_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set synchronizers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(.*reset_sync)\.} [$inst getName] -> stem] } {
    dict lappend synchronizers $stem $inst
  }
}
dict for {stem cells} $synchronizers {
  set second [lmap inst $cells { expr { [string first "$stem.second" [$inst getName]] == 0 ? $inst : [continue] } }]
  set outputs [lmap iterm [[lindex $second 0] getITerms] {
    expr { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue] }
  }]
  set loads [lmap iterm [reset_loads [lindex $outputs 0]] {
    expr { [string first "$stem." [[$iterm getInst] getName]] == 0 ? [continue] : $iterm }
  }]
  set sum_x 0
  set sum_y 0
  if { [llength $loads] == 0 } {
    utl::error FLW 948 "$stem drives no loads outside itself"
  }
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set centre [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
  foreach inst $cells {
    $inst setLocation {*}$centre
  }
}
utl::info FLW 949 "[dict size $synchronizers] reset synchronizers placed by their loads"

# Buffer trees by place
# Repair buffers a net of wide fanout as a chain. A tree level groups the loads in squares, at most
# limit loads to a buffer placed at their centre.
proc buffer_tree_level { block driver_net loads square limit master stem } {
  set groups [dict create]
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    dict lappend groups [list [expr { $x / $square }] [expr { $y / $square }]] [list $x $y $iterm]
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set members [lsort -integer -index 0 $members]
    for { set first 0 } { $first < [llength $members] } { incr first $limit } {
      set chunk [lrange $members $first [expr { $first + $limit - 1 }]]
      set sum_x 0
      set sum_y 0
      foreach member $chunk {
        lassign $member x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
      }
      set net [odb::dbNet_create $block ${stem}_net_$index]
      foreach member $chunk {
        [lindex $member 2] connect $net
      }
      set buffer [odb::dbInst_create $block $master ${stem}_$index]
      $buffer setLocation [expr { $sum_x / [llength $chunk] }] [expr { $sum_y / [llength $chunk] }]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $driver_net
      lappend inputs [$buffer findITerm A]
      incr index
    }
  }
  return $inputs
}

# Left to repair, scan_en reached its 8,000 loads through chains of up to 25 small buffers (1.8 ns at
# SS), so it gets leaves in 20 um squares, branches in 60 um and trunks in 200 um.
set scan_enable [scan_input_net $block scan_en]
set loads [lmap iterm [$scan_enable getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
set load_count [llength $loads]
set micron [$block getDbUnitsPerMicron]
set db [ord::get_db]
set leaves [buffer_tree_level $block $scan_enable $loads [expr { 20 * $micron }] 24 \
  [$db findMaster BUFx4f_ASAP7_75t_R] scan_en_leaf]
set branches [buffer_tree_level $block $scan_enable $leaves [expr { 60 * $micron }] 16 \
  [$db findMaster BUFx8_ASAP7_75t_R] scan_en_branch]
set trunks [buffer_tree_level $block $scan_enable $branches [expr { 200 * $micron }] 8 \
  [$db findMaster BUFx12f_ASAP7_75t_R] scan_en_trunk]
utl::info FLW 945 "scan_en: $load_count loads, [llength $leaves] leaves, [llength $branches] branches,\
  [llength $trunks] trunks"

# Repair in later stages strung the branches into chains again (18 buffers deep, 1.7 ns), so the
# tree's nets and buffers below the trunks are kept out of its reach. The net from the port to the
# trunks is left to repair, which buffers its long wires.
foreach inst [$block getInsts] {
  if { [string match scan_en_* [$inst getName]] } {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

# The sequencer's active flag reaches the enables of all eight merges and, through each merge, the
# flush_ready of its tile, over 200 um of band. As a chain of twelve buffers it missed by 220 ps
# into u_tile5/flush_ready, so its inverted copy gets a tree of two levels.
set active [[[$block findInst {u_grid_sequencer.sequencer_active$_SDFF_PP0_}] findITerm QN] getNet]
set inverters [lmap iterm [$active getITerms] {
  expr { [$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]] ?
    [$iterm getInst] : [continue] }
}]
if { [llength $inverters] == 0 } {
  utl::error FLW 946 "sequencer_active drives no inverter"
}

# synthesis may leave more than one inverted copy, which are merged into the first
set active_copy [[[lindex $inverters 0] findITerm Y] getNet]
foreach inverter [lrange $inverters 1 end] {
  set copy [[$inverter findITerm Y] getNet]
  foreach iterm [$copy getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $active_copy
    }
  }
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $copy
}
set loads [lmap iterm [$active_copy getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]

# The placer put the flag's flop by the sequencer, 130 um east of merge5, so the flop and its inverter
# are moved to the centre of their loads.
set sum_x 0
set sum_y 0
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre [list [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
foreach inst [list [$block findInst {u_grid_sequencer.sequencer_active$_SDFF_PP0_}] [lindex $inverters 0]] {
  $inst setLocation {*}$centre
}
set leaves [buffer_tree_level $block $active_copy $loads [expr { 30 * $micron }] 16 \
  [$db findMaster BUFx6f_ASAP7_75t_R] active_leaf]
set branches [buffer_tree_level $block $active_copy $leaves [expr { 100 * $micron }] 8 \
  [$db findMaster BUFx12f_ASAP7_75t_R] active_branch]
utl::info FLW 947 "sequencer_active: [llength $loads] loads, [llength $leaves] leaves,\
  [llength $branches] branches, flop at [lmap value $centre { expr { $value / $micron } }] um"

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
