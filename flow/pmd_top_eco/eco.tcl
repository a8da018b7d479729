# functional ECO on the routed top: new cells placed, clocked and stitched, touched nets routed again
set flow_dir [file dirname [info script]]
set platform $::env(ECO_PLATFORM)

# slow libraries and the tile's slow view, so that the router weighs timing as the base flow did
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT} {
  dict for {group date} $dated {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(ECO_TILE_LIB)

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

source $flow_dir/procs.tcl
source $flow_dir/patch.tcl
source $flow_dir/place.tcl
source $flow_dir/scan.tcl
write_db $::env(ECO_OUT)/eco_placed.odb

# Every net whose pins changed loses its wires, so that the router takes it again from its pins.
set eco_rerouted 0
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr eco_rerouted
}
puts "eco: $eco_rerouted nets routed again from their pins"
if { $::env(ECO_STAGE) eq "placed" } {
  exit
}

global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/eco_congestion.rpt
write_db $::env(ECO_OUT)/eco_global_route.odb
detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(ECO_OUT)/eco_routed.odb

source $flow_dir/fill.tcl
write_db $::env(ECO_OUT)/eco_1_fill.odb
