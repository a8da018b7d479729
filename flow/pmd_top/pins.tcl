source $::env(TOP_FLOW_DIR)/plan.tcl

# hooks run inside a proc, so place_row reads the die from a global
set plan [plan_floorplan]
set ::pins_die [dict get $plan die]
lassign $::pins_die die_x0 die_y0 die_x1 die_y1

# port bits by name, in bit order
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(.+)\[(\d+)\]$} $name -> stem bit] } {
    set stem $name
    set bit 0
  }
  dict lappend ports $stem [list $bit $name]
}
proc port_bits { ports stems } {
  set names {}
  foreach stem $stems {
    if { ![dict exists $ports $stem] } {
      utl::error FLW 920 "no port $stem"
    }
    foreach entry [lsort -integer -index 0 [dict get $ports $stem]] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# One pin each, in order from a start point along an edge. North and south pins are vertical wires on
# the vertical layer, west and east pins horizontal wires on the horizontal one.
proc place_row { names side layer start pitch } {
  lassign $::pins_die die_x0 die_y0 die_x1 die_y1
  set width [plan_um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set depth [expr { 8 * $width }]
  set position $start
  foreach name $names {
    switch $side {
      north { place_pin -pin_name $name -layer $layer -location [list $position [plan_um $die_y1]] \
                -pin_size [list $width $depth] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $position [plan_um $die_y0]] \
                -pin_size [list $width $depth] -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $layer -location [list [plan_um $die_x0] $position] \
                -pin_size [list $depth $width] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list [plan_um $die_x1] $position] \
                -pin_size [list $depth $width] -force_to_die_boundary }
    }
    set position [expr { $position + $pitch }]
  }
  return $position
}

set centre_x [expr { [plan_um $die_x1] / 2 }]
set vertical_pitch [expr { 4 * [plan_um [plan_pitch $::env(TOP_PIN_LAYER_V)]] }]

# Each link's handshake sits over the middle channel, the one place along the edge where the placer can
# buffer a wire across the tile row, with the data bits spread to either side.
proc place_link { centre pitch layer side middle west east } {
  set middle_x [expr { $centre - ([llength $middle] - 1) * $pitch / 2 }]
  set east_x [place_row $middle $side $layer $middle_x $pitch]
  place_row [lreverse $west] $side $layer [expr { $middle_x - $pitch }] [expr { -$pitch }]
  place_row $east $side $layer $east_x $pitch
  return [list [expr { $middle_x - ([llength $west] + 1) * $pitch }] [expr { $east_x + [llength $east] * $pitch }]]
}

# particle link, north
place_link $centre_x $vertical_pitch $::env(TOP_PIN_LAYER_V) north \
  [port_bits $ports {part_valid part_ready part_keep part_last}] \
  [port_bits $ports part_data0] [port_bits $ports part_data1]

# readout link, clocks and resets at the south centre, APB to the west, scan control to the east
set data [port_bits $ports rd_data]
lassign [place_link $centre_x $vertical_pitch $::env(TOP_PIN_LAYER_V) south \
  [port_bits $ports {clk rst_n rd_valid rd_ready rd_last}] \
  [lrange $data 0 63] [lrange $data 64 end]] west_x east_x
place_row [port_bits $ports {scan_en scan_apb_in scan_apb_out}] south $::env(TOP_PIN_LAYER_V) \
  [expr { $east_x + $vertical_pitch }] $vertical_pitch
place_row [lreverse [port_bits $ports {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata \
  apb_prdata apb_pready apb_pslverr}]] south $::env(TOP_PIN_LAYER_V) [expr { $west_x - $vertical_pitch }] \
  [expr { -$vertical_pitch }]

# Chains 4t to 4t+3 belong to tile t, and each goes to the side of its tile, with tiles 0, 1, 4 and 5
# in the west half.
set west_scan {}
set east_scan {}
foreach stem {scan_in scan_out} {
  foreach name [port_bits $ports $stem] {
    regexp {\[(\d+)\]} $name -> bit
    if { ($bit / 4) % 4 < 2 } {
      lappend west_scan $name
    } else {
      lappend east_scan $name
    }
  }
}
set edge_margin [plan_um [dict get $plan x_grid]]
place_row $west_scan south $::env(TOP_PIN_LAYER_V) [expr { 4 * $edge_margin }] $vertical_pitch
place_row [lreverse $east_scan] south $::env(TOP_PIN_LAYER_V) \
  [expr { [plan_um $die_x1] - 4 * $edge_margin }] [expr { -$vertical_pitch }]

# Field bus, west in and east out. The valid and bits 127:0 cross the north row, bits 255:128 the
# south row, in bit order from the top of each row down, so one pin order serves both neighbours.
set horizontal_step [plan_um [plan_pitch $::env(TOP_PIN_LAYER_H)]]
foreach {side stems} {west {fb_in_valid fb_in_data} east {fb_out_valid fb_out_data}} {
  set bits [port_bits $ports $stems]
  foreach {row names} [list north [lrange $bits 0 128] south [lrange $bits 129 end]] {
    lassign [dict get $plan rows $row] row_y0 row_y1
    set span [expr { [plan_um $row_y1] - [plan_um $row_y0] - 2 * $horizontal_step }]
    set pitch [expr { floor($span / [llength $names] / $horizontal_step) * $horizontal_step }]
    set start [expr { ([plan_um $row_y0] + [plan_um $row_y1] + ([llength $names] - 1) * $pitch) / 2 }]
    place_row $names $side $::env(TOP_PIN_LAYER_H) $start [expr { -$pitch }]
  }
}

# every port placed
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [[lindex [$bterm getBPins] 0] getPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 921 "ports without a place: [lrange $unplaced 0 9]"
}
