source $::env(TOP_FLOW_DIR)/plan.tcl

set plan [plan_floorplan]

# tiles, bricks and previous banks at their planned origins
foreach kind {tile brick prev} {
  dict for {index placement} [dict get $plan $kind] {
    lassign $placement inst x y orient
    place_macro -macro_name [$inst getName] -location [list [plan_um $x] [plan_um $y]] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}
