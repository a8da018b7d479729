# The readout's eight maximum gates in one corner: the gating check at each, the registers behind
# it (the maximum, and from 1.2 the node), their clock arrival, and the worst path that the maximum launches. Fails on a gate without
# registers or a check without a path.
set corner $::env(GATES_CORNER)
set platform $::env(GATES_PLATFORM)

set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $dated {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(GATES_TILE_VIEW)
read_verilog $::env(GATES_TOP_NETLIST)
link_design pmd_top
read_spef $::env(GATES_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATES_SDC)
set_propagated_clock [all_clocks]

set side [dict get {SS max TT max FF min} $corner]
set report [open $::env(GATES_REPORT) w]
set failures 0
puts $report [format "%-5s %-4s %-5s %10s %9s %10s %12s" brick corner check "gate (ps)" registers "clock (ps)" "launch (ps)"]
for { set brick 0 } { $brick < 8 } { incr brick } {
  set gate u_readout.g_brick_sum\[$brick\].u_max_gate.u_icg
  set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay $side -group_path_count 1]
  set clock_pins {}
  foreach {group width} {brick_max 32 brick_node 8} {
    foreach cell [get_cells -quiet "u_readout.$group\\\[*"] {
      if { [regexp "$group\\\[(\[0-9\]+)\\\]" [get_full_name $cell] -> bit] && $bit / $width == $brick } {
        lappend clock_pins [get_pins [get_full_name $cell]/CLK]
      }
    }
  }
  if { ![llength $paths] || ![llength $clock_pins] } {
    puts $report "brick $brick: no gating path or no register behind the gate"
    incr failures
    continue
  }
  set arrivals [lmap pin $clock_pins { expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 } }]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set worst ""
  foreach cell [get_cells "u_readout.brick_max\\\[*"] {
    set name [get_full_name $cell]
    if { ![regexp {brick_max\[([0-9]+)\]} $name -> bit] || $bit / 32 != $brick } {
      continue
    }
    foreach path [find_timing_paths -from $cell -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  puts $report [format "%-5d %-4s %-5s %10.1f %9d %10.1f %12s" $brick $corner [dict get {max setup min hold} $side] \
    [get_property [lindex $paths 0] slack] [llength $clock_pins] $mean \
    [expr { $worst eq "" ? "-" : [format %.1f $worst] }]]
}
close $report
exit [expr { $failures > 0 }]
