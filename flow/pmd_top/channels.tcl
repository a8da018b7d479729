source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set plan [plan_floorplan]

# Field bus stages. Stage 1 of a row is the register that each west input bit reaches first, stage 2
# the register that drives each east output bit. Each stage is fenced in a strip down the middle of its
# channel, so the tiles' pins on both sides of the channel keep their access.
proc fence_stage { block name x0 x1 y0 y1 cells } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set members [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    dict set members [$inst getName] $inst
    # the clock gate of the stage goes with its registers
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [[$driver getMaster] findMTerm GCLK] != "NULL" } {
        dict set members [$driver getName] $driver
      }
    }
  }
  dict for {member inst} $members {
    $region addInst $inst
  }
  utl::info FLW 930 "$name: [llength $cells] registers and [expr { [dict size $members] - [llength $cells] }]\
    clock gates in [plan_um $x0] [plan_um $y0] [plan_um $x1] [plan_um $y1]"
}

proc field_bus_ports { names stem first last } {
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "$stem\[$bit\]"
  }
  return [get_ports $names]
}

proc registers_among { cells } {
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }
  return [lmap cell $cells { expr { [dict exists $registers [get_full_name $cell]] ? $cell : [continue] } }]
}

set strip [expr { [dict get $plan channel] / 3 }]
foreach {row valid_in valid_out first last} {north fb_in_valid fb_out_valid 0 127 south {} {} 128 255} {
  lassign [dict get $plan rows $row] y0 y1
  set inputs [field_bus_ports $valid_in fb_in_data $first $last]
  set outputs [field_bus_ports $valid_out fb_out_data $first $last]
  set stage_one [registers_among [get_fanout -from $inputs -endpoints_only -only_cells]]
  set stage_two [registers_among [get_fanin -to $outputs -startpoints_only -only_cells]]
  foreach {stage cells pair} [list 1 $stage_one 0 2 $stage_two 1] {
    if { [llength $cells] != [llength $inputs] } {
      utl::error FLW 931 "field bus $row stage $stage: [llength $cells] registers for [llength $inputs] bits"
    }
    lassign [dict get $plan port_channel $pair] x0 x1
    set strip_x0 [expr { $x0 + $strip }]
    fence_stage $block field_bus_${row}_$stage $strip_x0 [expr { $strip_x0 + $strip }] $y0 $y1 $cells
  }
}

# The back gaps between brick banks face no pins and are too narrow for rows of any use, so nothing is
# placed there.
foreach {west east} {0 1 2 3} {
  set west_box [[lindex [dict get $plan brick $west] 0] getBBox]
  set east_box [[lindex [dict get $plan brick $east] 0] getBBox]
  lassign [dict get $plan band] y0 y1
  odb::dbBlockage_create $block [$west_box xMax] $y0 [$east_box xMin] $y1
}

# The gaps within the stacks of previous banks are kept for the banks' pins. The blockages are soft,
# because the gaps hold rows whose end cells stand fixed.
foreach column {0 1 2 3} {
  set upper_box [[lindex [dict get $plan prev $column] 0] getBBox]
  set lower_box [[lindex [dict get $plan prev [expr { $column + 4 }]] 0] getBBox]
  set gap [odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
  $gap setSoft
}

# Each read data gather stands in the gap between its half's inner brick and the stack of previous
# banks beside the centre gap. Left free, the placer drew both to the readout, so that every bank's
# read data still ran to the centre.
# TOP_GATHER_FLOOR, where set, keeps each gather that far above the foot of the band, so that the read
# data climbs beside the banks and crosses the inner brick on M6 rows above the banks' read data pins.
set gather_floor 0
if { [info exists ::env(TOP_GATHER_FLOOR)] } {
  set gather_floor [plan_snap_up [plan_dbu $::env(TOP_GATHER_FLOOR)] [dict get $plan y_grid]]
}
foreach {name brick prev} {u_gather_west 5 1 u_gather_east 6 2} {
  set brick_box [[lindex [dict get $plan brick $brick] 0] getBBox]
  set prev_box [[lindex [dict get $plan prev $prev] 0] getBBox]
  lassign [dict get $plan band] y0 y1
  set y0 [expr { $y0 + $gather_floor }]
  if { [$brick_box xMax] <= [$prev_box xMin] } {
    set x0 [$brick_box xMax]
    set x1 [$prev_box xMin]
  } else {
    set x0 [$prev_box xMax]
    set x1 [$brick_box xMin]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set count 0
  foreach inst [$block getInsts] {
    if { [string match "${name}.*" [$inst getName]] } {
      $region addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 938 "no cells of $name"
  }
  utl::info FLW 939 "$name: $count cells in [plan_um $x0] [plan_um $y0] [plan_um $x1] [plan_um $y1]"
}
