# overflow of a fresh global route over a layout's placed cells, with the flow's layer settings
# A routed layout's wires are taken off first, since the global router passes over routed nets.
read_db $::env(OVERFLOW_ODB)
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "overflow: wires taken off $unrouted nets"

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(OVERFLOW_REPORT)
