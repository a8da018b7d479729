source $::env(TOP_ROOT)/flow/common/checks.tcl
source $::env(TOP_FLOW_DIR)/plan.tcl

# Blocks must be placed at their planned orientation, on the manufacturing grid, inside the core and
# apart. SRAMs stand unrotated. Tiles are mirrored in pairs, with the south row flipped about x so that
# the record and flush pins face the bank band.
proc check_top_macros { } {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set plan [plan_floorplan]
  set planned [dict create]
  foreach kind {tile brick prev} {
    dict for {index placement} [dict get $plan $kind] {
      lassign $placement inst x y orient
      dict set planned [$inst getName] $orient
    }
  }
  set rows [dict create north {R0 MY} south {MX R180}]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      error "macro: $name is not placed"
    }
    if { ![dict exists $planned $name] } {
      error "macro: $name has no place in the floorplan"
    }
    if { [regexp {^u_tile(\d)$} $name -> index] } {
      set allowed [dict get $rows [expr { $index < 4 ? "north" : "south" }]]
    } else {
      set allowed {R0 MY}
    }
    if { $orient ni $allowed } {
      error "macro: $name is $orient, not [join $allowed { or }]"
    }
    if { $orient ne [dict get $planned $name] } {
      error "macro: $name is $orient, planned [dict get $planned $name]"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      error "macro: $name is off the manufacturing grid"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      error "macro: $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        error "macro: $name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if { [llength $boxes] != 2 * [dict size $planned] } {
    error "macro: [expr { [llength $boxes] / 2 }] blocks placed, [dict size $planned] planned"
  }
  puts "macro: [expr { [llength $boxes] / 2 }] macros checked"
}

# With ideal clocks the timer must take each tile's clock pin early by the tile's own insertion, the first
# entry of its view's max_clock_tree_path, as the top's tree will drive it. A path launched by a tile
# shows that as its source latency.
proc check_tile_insertion { liberty } {
  set file [open $liberty]
  set view [read $file]
  close $file
  set start [string first max_clock_tree_path $view]
  if { $start < 0 || ![regexp -start $start {values\s*\(\s*"\s*([-0-9.]+)} $view -> insertion] } {
    error "tile: no max_clock_tree_path in $liberty"
  }
  foreach tile [get_cells u_tile*] {
    set name [get_full_name $tile]
    set path [lindex [find_timing_paths -path_delay max -from [get_pins $name/flush_valid]] 0]
    if { $path eq "" } {
      error "tile: no path from $name/flush_valid"
    }
    set latency [expr { [$path source_clk_latency] * 1e12 }]
    if { abs($latency + $insertion) > 5 } {
      error "tile: $name clocked at [format %.1f $latency] ps, its view's insertion is $insertion ps"
    }
  }
  puts "tile: [llength [get_cells u_tile*]] clock pins at -$insertion ps, the view's insertion"
}
