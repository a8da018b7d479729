# spare cell groups of the level's plan, after the power grid
# Each group's cells stand on free sites nearest the group's point, fixed and kept from repair, with
# every input on the group's tie-low net and every output open. A point inside a fence puts its group
# into that fence.
if { ![info exists ::env(SPARE_PLAN)] || $::env(SPARE_PLAN) eq "" } {
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# plan
set mix {}
set legalised ""
set groups {}
set file [open $::env(SPARE_PLAN)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^# mix (.*)$} $line -> words] } {
    foreach word $words {
      if { ![regexp {^(\w+)=(\w+):(\d+)$} $word -> kind cell count] } {
        utl::error FLW 970 "spares: unreadable mix entry $word in $::env(SPARE_PLAN)"
      }
      lappend mix $kind $cell $count
    }
  } elseif { [regexp {^# legalised_um ([0-9.]+)$} $line -> legalised] } {
  } elseif { [string match "#*" $line] || [string match "group\t*" $line] || [string trim $line] eq "" } {
  } elseif { [regexp {^(g\d+)\t([0-9.]+)\t([0-9.]+)\t(.+)$} $line -> group x y region] } {
    lappend groups [list $group [expr { round($x * $micron) }] [expr { round($y * $micron) }] $region]
  } else {
    utl::error FLW 971 "spares: unreadable line in $::env(SPARE_PLAN): $line"
  }
}
close $file
if { $mix eq {} || $legalised eq "" || $groups eq {} } {
  utl::error FLW 972 "spares: $::env(SPARE_PLAN) lacks its mix, its legalised distance or its groups"
}
set ::spare_reach [expr { round($legalised * $micron) }]

# free rows
set ::spare_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set x_max [expr { $x + [$row getSiteCount] * [$row getSpacing] }]
  lappend ::spare_rows [list $x $y $x_max [$site getHeight] [$row getSpacing] [$row getOrient]]
}
set ::spare_taken [dict create]
set ::spare_blocks {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend ::spare_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::spare_fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free stretches of a row, inside a fence or outside every fence
proc spare_gaps { row fence } {
  lassign $row x0 y x1 height
  set used [expr { [dict exists $::spare_taken $y] ? [dict get $::spare_taken $y] : {} }]
  foreach box $::spare_blocks {
    lassign $box bx0 by0 bx1 by1
    if { $by0 < $y + $height && $by1 > $y } {
      lappend used [list $bx0 $bx1]
    }
  }
  if { $fence ne "" } {
    lassign $fence -> fx0 fy0 fx1 fy1
    if { $y < $fy0 || $y + $height > $fy1 } {
      return {}
    }
    set x0 [expr { max($x0, $fx0) }]
    set x1 [expr { min($x1, $fx1) }]
  } else {
    foreach box $::spare_fences {
      lassign $box -> fx0 fy0 fx1 fy1
      if { $fy0 < $y + $height && $fy1 > $y } {
        lappend used [list $fx0 $fx1]
      }
    }
  }
  set gaps {}
  set start $x0
  foreach interval [lsort -integer -index 0 $used] {
    lassign $interval ux0 ux1
    if { $ux1 <= $start } {
      continue
    }
    if { $ux0 >= $x1 } {
      break
    }
    if { $ux0 > $start } {
      lappend gaps [list $start $ux0]
    }
    set start [expr { max($start, $ux1) }]
  }
  if { $start < $x1 } {
    lappend gaps [list $start $x1]
  }
  return $gaps
}

# the free site nearest a point for a cell of a width, within the reach
proc spare_site { px py width fence } {
  set best ""
  set best_cost $::spare_reach
  foreach row $::spare_rows {
    lassign $row x0 y x1 height pitch orient
    set dy [expr { abs($y + $height / 2 - $py) }]
    if { $dy >= $best_cost } {
      continue
    }
    foreach gap [spare_gaps $row $fence] {
      lassign $gap g0 g1
      set first [expr { $x0 + (($g0 - $x0 + $pitch - 1) / $pitch) * $pitch }]
      set last [expr { $x0 + (($g1 - $x0) / $pitch) * $pitch - $width }]
      if { $last < $first } {
        continue
      }
      set x [expr { $x0 + round(double($px - $width / 2 - $x0) / $pitch) * $pitch }]
      set x [expr { min(max($x, $first), $last) }]
      set cost [expr { abs($x + $width / 2 - $px) + $dy }]
      if { $cost < $best_cost } {
        set best [list $x $y $orient]
        set best_cost $cost
      }
    }
  }
  return $best
}

# groups
set cells 0
set area 0.0
set farthest 0
foreach entry $groups {
  lassign $entry group px py region
  set fence ""
  foreach box $::spare_fences {
    lassign $box -> fx0 fy0 fx1 fy1
    if { $px >= $fx0 && $px < $fx1 && $py >= $fy0 && $py < $fy1 } {
      set fence $box
    }
  }
  set tie_net [odb::dbNet_create $block spare_${group}_lo]
  if { $tie_net eq "NULL" } {
    utl::error FLW 973 "spares: net spare_${group}_lo exists already"
  }
  set members {}
  foreach {kind cell count} $mix {
    set master [$db findMaster $cell]
    if { $master eq "NULL" } {
      utl::error FLW 974 "spares: no cell $cell"
    }
    for { set index 0 } { $index < $count } { incr index } {
      set name [expr { [string match TIE* $cell] ? "spare_${group}_$kind" : "spare_${group}_${kind}_$index" }]
      lappend members [list [$master getWidth] $name $master]
    }
  }

  # widest first, so that the flops stand nearest the point
  foreach member [lsort -integer -decreasing -index 0 $members] {
    lassign $member width name master
    set inst [odb::dbInst_create $block $master $name]
    if { $inst eq "NULL" } {
      utl::error FLW 975 "spares: instance $name exists already"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$mterm getIoType] eq "INPUT" } {
        $iterm connect $tie_net
      } elseif { [$mterm getName] eq "L" } {
        $iterm connect $tie_net
      }
    }
    set site [spare_site $px $py $width $fence]
    if { $site eq "" } {
      utl::error FLW 976 "spares: no free site for $name within $legalised um of [expr { $px / double($micron) }] [expr { $py / double($micron) }]"
    }
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    if { $fence ne "" } {
      [lindex $fence 0] addInst $inst
    }
    dict lappend ::spare_taken $y [list $x [expr { $x + $width }]]
    set box [$inst getBBox]
    set distance [expr { hypot(([$box xMin] + [$box xMax]) / 2.0 - $px, ([$box yMin] + [$box yMax]) / 2.0 - $py) }]
    set farthest [expr { max($farthest, $distance) }]
    set area [expr { $area + [$box dx] * [$box dy] / double($micron * $micron) }]
    incr cells
  }
  $tie_net setDoNotTouch 1
}

# supplies
global_connect
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error FLW 977 "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
utl::info FLW 978 [format "spares: %d groups, %d cells, %.1f um2, each within %.2f um of its point" \
  [llength $groups] $cells $area [expr { $farthest / $micron }]]
