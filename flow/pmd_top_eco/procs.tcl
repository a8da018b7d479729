proc eco_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst [eco_name $name]]
  if { $inst eq "NULL" } {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc eco_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_mean { points } {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

proc eco_legalize { insts estimate } {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $insts {
    lassign [dict get $estimate [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc eco_distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}
