set block [ord::get_db_block]

# net at the root of a leaf net, through buffers alone, or NULL behind any other cell
proc buffered_root { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# leaf nets of the register tree: driven by a buffer, feeding flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]] } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] } {
      incr flops
    }
  }
  if { $flops > 0 } {
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

# SRAM clock leaves
# Each SRAM clock pin gets a leaf buffer of its own, beside the pin and driven from the net that drives
# the nearest leaf of the register tree, so that it sits at the level of that leaf's flops. Joined to a
# leaf directly, a pin up to 31 um away slowed the leaf's edges to 97 ps at TT.
# With TOP_SRAM_LEAVES_APART set, at most two SRAM leaves share a parent net. Four SRAM leaves on one
# parent made that net the slowest of the tree, so that its own flops were clocked last.
set micron [$block getDbUnitsPerMicron]
set index 0
set sram_parents [dict create]
foreach {iterm net} $::memory_clock_pins {
  set root [buffered_root $net]
  set pin [$iterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_net x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { [info exists ::env(TOP_SRAM_LEAVES_APART)] } {
      set leaf_parent [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]
      if { [dict exists $sram_parents $leaf_parent] && [dict get $sram_parents $leaf_parent] >= 2 } {
        continue
      }
    }
    if { ($best eq "" || $distance < $best_distance) && [buffered_root $leaf_net] eq $root } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 941 "no leaf of [$net getName] for [[$iterm getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  dict incr sram_parents $parent
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clk_sram_leaf_$index]
  set sram_net [odb::dbNet_create $block clk_sram_leaf_net_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net

  # beside the pin, outside the SRAM
  set sram [[$iterm getInst] getBBox]
  set side [expr { $pin_x - [$sram xMin] < [$sram xMax] - $pin_x ? "west" : "east" }]
  set x [expr { $side eq "west" ? [$sram xMin] - [[$buffer getMaster] getWidth] - $micron : [$sram xMax] + $micron }]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  # With TOP_SRAM_LEAVES_APART set, the leaf buffer is a large one, since an SRAM's clock pin took
  # 55 ps from the copied leaf master against some 45 ps for the flops of a leaf. An SRAM more than
  # 15 um from the leaf gets a relay buffer by the parent's driver, fed from the net above it, so
  # that the relay's stage stands in for the parent's and the parent net keeps its length.
  if { [info exists ::env(TOP_SRAM_LEAVES_APART)] } {
    $buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
    set parent_driver [$parent getFirstOutput]
    if { $best_distance > 15 * $micron && $parent_driver ne "NULL"
         && [string match BUF* [[[$parent_driver getInst] getMaster] getName]] } {
      set relay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] clk_sram_relay_$index]
      set relay_net [odb::dbNet_create $block clk_sram_relay_net_$index]
      $relay_net setSigType CLOCK
      [$buffer findITerm A] disconnect
      [$relay findITerm A] connect [[[$parent_driver getInst] findITerm A] getNet]
      [$relay findITerm Y] connect $relay_net
      [$buffer findITerm A] connect $relay_net
      $relay setLocation {*}[[$parent_driver getInst] getLocation]
      $relay setPlacementStatus PLACED
    }
  }
  utl::info FLW 942 "[[$iterm getInst] getName] on clk_sram_leaf_$index beside its pin, fed from\
    [$parent getName] as is [$best getName], [format %.1f [expr { $best_distance / double($micron) }]] um away"
  incr index
}
detailed_placement

# port delays from the register nearest the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Port registers near the mean arrival
# Port budgets count from the mean clock arrival, and a register on a port path may stand at most 5%
# of the period from it. Each one more than 25 ps off moves to the nearest free leaf within 25 um whose
# flops are clocked within 10 ps of the mean.
# both corners are loaded, so the late arrival is the slow corner's
proc clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

set clock_net [[$block findBTerm clk] getNet]
set leaf_arrival [dict create]
foreach leaf $leaves {
  set leaf_net [lindex $leaf 0]
  set sum 0.0
  set count 0
  foreach iterm [$leaf_net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential] } {
      set sum [expr { $sum + [clock_arrival [get_pins [[$iterm getInst] getName]/CLK]] }]
      incr count
    }
  }
  dict set leaf_arrival [$leaf_net getName] [expr { $sum / $count }]
}

set data_inputs [get_ports {part_valid part_data0* part_data1* part_keep* part_last rd_ready fb_in_valid fb_in_data* scan_in*}]
set data_outputs [get_ports {part_ready rd_valid rd_data* rd_last fb_out_valid fb_out_data* scan_out*}]
set port_cells [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" } {
    continue
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL" } {
    dict set port_cells [$inst getName] $inst
  }
}
set arrivals [dict create]
dict for {name inst} $port_cells {
  dict set arrivals $name [clock_arrival [get_pins $name/CLK]]
}
set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
set moved 0
set kept {}
dict for {name inst} $port_cells {
  set arrival [dict get $arrivals $name]
  if { abs($arrival - $mean) <= 25 } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] cell_x cell_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_net x y
    set distance [expr { abs($x - $cell_x) + abs($y - $cell_y) }]
    if { $distance <= 25 * $micron && abs([dict get $leaf_arrival [$leaf_net getName]] - $mean) <= 10
         && ($best eq "" || $distance < $best_distance) && [buffered_root $leaf_net] eq $clock_net } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if { $best eq "" || [buffered_root [$clock_pin getNet]] ne $clock_net } {
    lappend kept [format "%s %.1f" $name $arrival]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
utl::info FLW 943 "[dict size $port_cells] port registers, mean arrival [format %.1f $mean] ps,\
  $moved moved to leaves near the mean, [llength $kept] left off it: [lrange $kept 0 9]"
estimate_parasitics -placement
report_clock_skew

# Flat timing counts the port budgets from the mean arrival of every register, the tiles' too, which
# is up to 20 ps earlier at FF than that of the top's own. Input paths are repaired for hold with that
# much more, so that they hold in either reading.
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -min -20 \
  [get_ports {part_valid part_data0* part_data1* part_keep* part_last rd_ready fb_in_valid fb_in_data*}]

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
