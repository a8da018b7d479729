# hold on the new paths at the fast corner, mended by buffers ahead of the new flops' pins
set flow_dir [file dirname [info script]]
set platform $::env(ECO_PLATFORM)

set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT} {
  dict for {group date} $dated {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(ECO_TILE_FAST_LIB)

read_db $::env(ECO_OUT)/eco_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

set block [ord::get_db_block]
source $::env(ECO_PATCH)
source $flow_dir/procs.tcl

proc eco_hold_slack { pin } {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if { ![llength $paths] } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Each D or SI pin of a new flop under the margin gets a buffer before it, again while it misses.
# Both corners of setup on these pins keep hundreds of picoseconds, so the delay costs nothing.
set eco_touched {}
set eco_new_insts {}
set margin $::env(ECO_HOLD_PS)
for { set round 1 } { $round <= 3 } { incr round } {
  set added 0
  foreach entry $eco_registers {
    set name [eco_name [lindex $entry 0]]
    foreach pin_name {D SI} {
      set pin [get_pins $name/$pin_name]
      set slack [eco_hold_slack $pin]
      if { $slack eq "" || $slack >= $margin } {
        continue
      }
      set iterm [[$block findInst $name] findITerm $pin_name]
      lassign [eco_centre [$iterm getInst]] x y
      set micron [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold \
        -net_name eco_hold_net -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]]]
      set inst [$block findInst [get_full_name $buffer]]
      lappend eco_new_insts $inst
      foreach buffer_pin {A Y} {
        lappend eco_touched [[[$inst findITerm $buffer_pin] getNet] getName]
      }
      puts [format "eco: hold %s/%s %.1f ps, buffer %s" $name $pin_name $slack [$inst getName]]
      incr added
    }
  }
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
}
puts "eco: [llength $eco_new_insts] hold buffers"

# room for the buffers, their nets routed again, and the fill back around them
set estimate [dict create]
foreach inst $eco_new_insts {
  dict set estimate [$inst getName] [eco_centre $inst]
}
set eco_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match FILLER* $master] || [string match DECAP* $master] } {
    lappend eco_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
if { [llength $eco_new_insts] } {
  eco_legalize $eco_new_insts $estimate
}
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/eco_hold_congestion.rpt
detailed_route -output_drc $::env(ECO_OUT)/eco_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
source $flow_dir/fill.tcl
write_db $::env(ECO_OUT)/6_1_fill.odb
