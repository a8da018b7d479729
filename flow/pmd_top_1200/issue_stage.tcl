source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set plan [plan_floorplan]

# Feeder's issue stage
# Each issue register drives its record bit to the links of all eight tiles. Placed high in the middle
# channel, every bit entered the north port channels above the tiles' link pins, and the repair's
# buffers carried it down past those pins to the band and the south links. Fenced at the foot of the
# middle channel, the bits enter each port channel below the link pins. The fence is inclusive, so the
# rest of the feeder and the spare cells may share it.
lassign [dict get $plan rows north] north_y0 north_y1
set x0 [[[lindex [dict get $plan tile 1] 0] getBBox] xMax]
set x1 [[[lindex [dict get $plan tile 2] 0] getBBox] xMin]
set y1 [expr { $north_y0 + [plan_dbu $::env(TOP_ISSUE_HEIGHT)] }]
set region [odb::dbRegion_create $block feeder_issue]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $north_y0 $x1 $y1

set count 0
foreach inst [$block getInsts] {
  if { [regexp {^u_feeder\.(issue_|u_issue_gate)} [$inst getName]] } {
    $region addInst $inst
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 973 "no cells of the feeder's issue stage"
}
utl::info FLW 974 "feeder issue stage: $count cells in [plan_um $x0] [plan_um $north_y0] [plan_um $x1] [plan_um $y1]"
