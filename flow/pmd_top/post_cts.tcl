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

# SRAMs on the register tree
# Each SRAM clock pin joins the nearest leaf that clk reaches through buffers alone, so that no
# clock gate stands ahead of an SRAM.
foreach {iterm net} $::memory_clock_pins {
  set pin [$iterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_net x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { ($best eq "" || $distance < $best_distance) && [buffered_root $leaf_net] eq $net } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 941 "no leaf of [$net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  utl::info FLW 942 "[[$iterm getInst] getName] on [$best getName],\
    [format %.1f [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]] um away"
}

# port delays from the register nearest the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
