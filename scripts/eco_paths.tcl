# Worst slack into the registers that the ECO adds or rewires, by group, in one corner: setup at SS,
# hold at FF; on 1.1's top (PATHS_NEW=0) the rewired groups alone. Fails on a group without a
# register or a path.
set corner $::env(PATHS_CORNER)
set platform $::env(PATHS_PLATFORM)

set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $dated {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(PATHS_TILE_VIEW)
read_verilog $::env(PATHS_TOP_NETLIST)
link_design pmd_top
read_spef $::env(PATHS_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set side [dict get {SS max FF min} $corner]
set report [open $::env(PATHS_REPORT) w]
set failures 0
puts $report [format "%-30s %-4s %-5s %9s %11s   %s" group corner check registers "slack (ps)" from]
proc cells_of { patterns } {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_cells -quiet $pattern]]
  }
  return $cells
}

set pipeline [lmap stage {b c d e f g} { format "u_readout.%s_node*" $stage }]
set skid [lmap bit {99 100 101 102 103 104 105 106} { format {u_readout.skid_word\[%d\]*} $bit }]
set output [lmap bit {99 100 101 102 103 104 105 106} { format {u_readout.rd_data\[%d\]*} $bit }]
foreach {group pattern pins} [list \
  "node pipeline" $pipeline {D} \
  "brick nodes" {u_readout.brick_node*} {D} \
  "skid_word\[106:99\]" $skid {D} \
  "rd_data\[106:99\]" $output {D} \
  "new scan links" [concat $pipeline {u_readout.brick_node*}] {SI}] {
  if { !$::env(PATHS_NEW) && $group in {"node pipeline" "brick nodes" "new scan links"} } {
    continue
  }
  set endpoints {}
  foreach cell [cells_of $pattern] {
    foreach pin $pins {
      lappend endpoints [get_pins [get_full_name $cell]/$pin]
    }
  }
  set paths [expr { [llength $endpoints] ? [find_timing_paths -to $endpoints -path_delay $side -group_path_count 1] : {} }]
  if { ![llength $paths] } {
    puts $report "$group: no register or no path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-30s %-4s %-5s %9d %11.1f   %s" $group $corner [dict get {max setup min hold} $side] \
    [expr { [llength $endpoints] / [llength $pins] }] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
close $report
exit [expr { $failures > 0 }]
