proc plan_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc plan_um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc plan_gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

proc plan_lcm { values } {
  set result 1
  foreach value $values {
    set result [expr { $result / [plan_gcd $result $value] * $value }]
  }
  return $result
}

proc plan_snap_down { value grid } {
  return [expr { ($value / $grid) * $grid }]
}

proc plan_snap_up { value grid } {
  return [expr { (($value + $grid - 1) / $grid) * $grid }]
}

# block instances by index, from names such as u_tile3 or u_brick5/u_ram
proc plan_instances { pattern } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index] } {
      dict set found $index $inst
    }
  }
  return $found
}

# side of a master on which its signal pins lie, west or east
proc plan_pin_side { master } {
  set sum 0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      incr sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 901 "[$master getName] has no signal pins"
  }
  return [expr { $sum / $count < [$master getWidth] / 2 ? "west" : "east" }]
}

proc plan_site { } {
  # after the floorplan the rows carry the site, and later stages drop PLACE_SITE
  set rows [[ord::get_db_block] getRows]
  if { [llength $rows] > 0 } {
    set site [[lindex $rows 0] getSite]
    return [list [$site getWidth] [$site getHeight]]
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      return [list [$site getWidth] [$site getHeight]]
    }
  }
  utl::error FLW 902 "site $::env(PLACE_SITE) not found"
}

proc plan_pitch { layer } {
  return [[[[ord::get_db] getTech] findLayer $layer] getPitch]
}

# Every position of the floorplan, in database units, derived from the block masters and the channel
# settings. Tiles stand on a grid that keeps M3 and M5 tracks and sites aligned when mirrored, and every
# block's y on a grid that keeps rows and M4 pins aligned.
proc plan_floorplan { } {
  set tiles [plan_instances {^u_tile(\d)$}]
  set bricks [plan_instances {^u_brick(\d)\W}]
  set prevs [plan_instances {^u_prev(\d)\W}]
  foreach {kind found} [list tile $tiles brick $bricks prev $prevs] {
    if { [dict size $found] != 8 } {
      utl::error FLW 903 "expected 8 $kind instances, found [dict size $found]"
    }
  }
  set tile_master [[dict get $tiles 0] getMaster]
  set brick_master [[dict get $bricks 0] getMaster]
  set prev_master [[dict get $prevs 0] getMaster]
  set tile_w [$tile_master getWidth]
  set tile_h [$tile_master getHeight]
  set brick_w [$brick_master getWidth]
  set brick_h [$brick_master getHeight]
  set prev_w [$prev_master getWidth]
  set prev_h [$prev_master getHeight]

  lassign [plan_site] site_w row_h
  set x_grid [plan_lcm [list $site_w [plan_pitch M3] [plan_pitch M5]]]
  set y_grid [plan_lcm [list $row_h [plan_pitch M4]]]
  set bank_grid [plan_lcm [list $site_w [plan_pitch M3]]]

  set channel [plan_snap_down [plan_dbu $::env(TOP_CHANNEL)] $x_grid]
  set merge_gap [plan_snap_down [plan_dbu $::env(TOP_MERGE_GAP)] $bank_grid]
  set back_gap [plan_snap_up [plan_dbu $::env(TOP_BACK_GAP)] $bank_grid]

  # The previous banks of a stack stand one y grid step apart. Abutted, the upper bank's VSS stripe and
  # rd_out[0] pin came within 0.048 um of the lower bank's VDD stripe and obstruction, and the router
  # left an M4 spacing marker at each stack.
  set stack_gap [plan_snap_up [plan_dbu $::env(TOP_STACK_GAP)] $y_grid]
  set band_h [expr { max($brick_h, 2 * $prev_h + $stack_gap) }]

  # Rows and band, south to north. A strip of one y grid step along the north and south edges keeps
  # the channels' outer cell rails off the die edge, where their vias to the straps would not fit.
  set margin $y_grid
  set die_w [expr { 4 * $tile_w + 3 * $channel }]
  set south_y $margin
  set band_y [plan_snap_down [expr { $south_y + $tile_h + $channel }] $y_grid]
  if { $band_y <= $south_y + $tile_h } {
    utl::error FLW 904 "channel of $::env(TOP_CHANNEL) um is below one row grid step"
  }
  # the north channel counts from the bricks, which the stacks overtop by their gap
  set north_y [plan_snap_down [expr { $band_y + $brick_h + $channel }] $y_grid]
  if { $north_y <= $band_y + $band_h } {
    utl::error FLW 905 "no room for the channel north of the bank band"
  }
  set die_h [expr { $north_y + $tile_h + $margin }]

  # tiles: mirrored in pairs so that each pair's ports face the channel between them
  set tile_faces_east [expr { [plan_pin_side $tile_master] == "east" }]
  set plan [dict create die [list 0 0 $die_w $die_h] core [list 0 $margin $die_w [expr { $die_h - $margin }]] \
    band [list $band_y [expr { $band_y + $band_h }]] channel $channel x_grid $x_grid y_grid $y_grid \
    rows [list north [list $north_y [expr { $north_y + $tile_h }]] south [list $south_y [expr { $south_y + $tile_h }]]]]
  for { set index 0 } { $index < 8 } { incr index } {
    set column [expr { $index % 4 }]
    set x [expr { $column * ($tile_w + $channel) }]
    set west_of_pair [expr { $column % 2 == 0 }]
    set plain [expr { $west_of_pair == $tile_faces_east }]
    if { $index < 4 } {
      dict set plan tile $index [list [dict get $tiles $index] $x $north_y [expr { $plain ? "R0" : "MY" }]]
    } else {
      dict set plan tile $index [list [dict get $tiles $index] $x $south_y [expr { $plain ? "MX" : "R180" }]]
    }
  }

  # port channels, one per tile pair in each row
  foreach pair {0 1} {
    set x [expr { (2 * $pair + 1) * $tile_w + 2 * $pair * $channel }]
    dict set plan port_channel $pair [list $x [expr { $x + $channel }]]
  }

  # Bank band, west half, then mirrored about the die centre. Under each tile pair the two north bricks
  # stand back to back below the port channel, and each south brick faces its north neighbour across a
  # merge gap, so both merges of a tile column share that gap.
  set bank_faces_west [expr { [plan_pin_side $brick_master] == "west" }]
  set toward_west [expr { $bank_faces_west ? "R0" : "MY" }]
  set toward_east [expr { $bank_faces_west ? "MY" : "R0" }]
  set centre [expr { $die_w / 2 }]
  lassign [dict get $plan port_channel 0] channel_x0 channel_x1
  set middle [expr { ($channel_x0 + $channel_x1) / 2 }]
  set x [plan_snap_down [expr { $middle - $back_gap / 2 - $brick_w }] $bank_grid]
  set half [list \
    [list brick 0 $x $toward_west] \
    [list brick 4 [expr { $x - $merge_gap - $brick_w }] $toward_east] \
    [list brick 1 [expr { $x + $brick_w + $back_gap }] $toward_east] \
    [list brick 5 [expr { $x + 2 * $brick_w + $back_gap + $merge_gap }] $toward_west] \
    [list prev 0 0 $toward_east] \
    [list prev 1 [plan_snap_up [expr { $centre - $channel / 2 - $prev_w }] $bank_grid] $toward_east]]
  set mirrored [dict create R0 MY MY R0]
  set prev_top [expr { $band_y + $band_h - $prev_h }]
  foreach entry $half {
    lassign $entry kind index x orient
    if { $kind == "brick" } {
      set mirror_index [expr { $index < 4 ? 3 - $index : 11 - $index }]
      set mirror_x [expr { $die_w - $x - $brick_w }]
      dict set plan brick $index [list [dict get $bricks $index] $x $band_y $orient]
      dict set plan brick $mirror_index \
        [list [dict get $bricks $mirror_index] $mirror_x $band_y [dict get $mirrored $orient]]
    } else {
      set mirror_index [expr { 3 - $index }]
      set mirror_x [expr { $die_w - $x - $prev_w }]
      foreach {column place_x place_orient} [list $index $x $orient \
          $mirror_index $mirror_x [dict get $mirrored $orient]] {
        dict set plan prev $column [list [dict get $prevs $column] $place_x $prev_top $place_orient]
        dict set plan prev [expr { $column + 4 }] \
          [list [dict get $prevs [expr { $column + 4 }]] $place_x $band_y $place_orient]
      }
    }
  }
  return $plan
}
