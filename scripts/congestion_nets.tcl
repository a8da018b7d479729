# overflowed gcells of a global route and the nets on them
foreach name {CONGESTION_ODB CONGESTION_OUT} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 960 "$name is not set"
  }
}
if { ![file readable $::env(CONGESTION_ODB)] } {
  utl::error FLW 961 "no database $::env(CONGESTION_ODB)"
}
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  utl::error FLW 962 "$::env(CONGESTION_ODB) holds no gcell grid; it was not globally routed"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr { [llength $grid_x] - 1 }]
set rows [expr { [llength $grid_y] - 1 }]
# The file is written under another name and renamed at the end, so that a run that stops leaves none.
set partial $::env(CONGESTION_OUT).partial
set out [open $partial w]
puts $out "database $::env(CONGESTION_ODB)"
puts $out "die [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]"
puts $out "grid $columns $rows"
puts $out "grid_x [lmap x $grid_x { expr { $x / double($dbu) } }]"
puts $out "grid_y [lmap y $grid_y { expr { $y / double($dbu) } }]"

# gcell index of a coordinate, the last gcell below it
proc gcell_index { lines value } {
  set index [lsearch -integer -sorted -bisect $lines $value]
  return [expr { min(max($index, 0), [llength $lines] - 2) }]
}

# blocks
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out [format "block %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}

# The grid keeps each layer's whole tracks as capacity and counts the tracks that blockages and the
# layer adjustment take as usage, so usage over capacity is the overflow that the router reports.
set layers {}
set total 0
set hot [dict create]
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set name [$layer getName]
  set capacity_sum 0
  set layer_overflow 0
  set layer_gcells 0
  for { set j 0 } { $j < $rows } { incr j } {
    for { set i 0 } { $i < $columns } { incr i } {
      set capacity [expr { int([$grid getCapacity $layer $i $j]) }]
      if { $capacity == 0 } {
        continue
      }
      set usage [expr { int([$grid getUsage $layer $i $j]) }]
      incr capacity_sum $capacity
      if { $usage > $capacity } {
        set excess [expr { $usage - $capacity }]
        dict set hot $name,$i,$j $excess
        incr layer_overflow $excess
        incr layer_gcells
      }
    }
  }
  if { $capacity_sum == 0 } {
    continue
  }
  lappend layers $name
  incr total $layer_overflow
  puts $out "layer $name [string tolower [$layer getDirection]] pitch [expr { [$layer getPitch] / double($dbu) }]\
    overflow $layer_overflow gcells $layer_gcells"
}
if { $layers == {} } {
  utl::error FLW 963 "the gcell grid of $::env(CONGESTION_ODB) has no capacity on any layer"
}
puts $out "total overflow $total"

# power straps across the overflowed gcells, in tracks
proc tracks_of { straps key } {
  if { [dict exists $straps $key] } {
    return [dict get $straps $key]
  }
  return 0
}

set straps [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      set name [$layer getName]
      if { [lsearch $layers $name] < 0 } {
        continue
      }
      set horizontal [expr { [$layer getDirection] == "HORIZONTAL" }]
      set pitch [$layer getPitch]
      for { set j [gcell_index $grid_y [$box yMin]] } { $j <= [gcell_index $grid_y [expr { [$box yMax] - 1 }]] } { incr j } {
        for { set i [gcell_index $grid_x [$box xMin]] } { $i <= [gcell_index $grid_x [expr { [$box xMax] - 1 }]] } { incr i } {
          if { ![dict exists $hot $name,$i,$j] } {
            continue
          }
          if { $horizontal } {
            set low [expr { max([$box yMin], [lindex $grid_y $j]) }]
            set high [expr { min([$box yMax], [lindex $grid_y [expr { $j + 1 }]]) }]
          } else {
            set low [expr { max([$box xMin], [lindex $grid_x $i]) }]
            set high [expr { min([$box xMax], [lindex $grid_x [expr { $i + 1 }]]) }]
          }
          dict set straps $name,$i,$j [expr { [tracks_of $straps $name,$i,$j] + double($high - $low) / $pitch }]
        }
      }
    }
  }
}

# nets whose guides cover an overflowed gcell on its layer
set crossing [dict create]
set guided 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set cells {}
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    set box [$guide getBox]
    incr guided
    for { set j [gcell_index $grid_y [$box yMin]] } { $j <= [gcell_index $grid_y [expr { [$box yMax] - 1 }]] } { incr j } {
      for { set i [gcell_index $grid_x [$box xMin]] } { $i <= [gcell_index $grid_x [expr { [$box xMax] - 1 }]] } { incr i } {
        if { [dict exists $hot $name,$i,$j] && [lsearch $cells $name,$i,$j] < 0 } {
          lappend cells $name,$i,$j
        }
      }
    }
  }
  if { $cells != {} } {
    dict set crossing [$net getName] $cells
  }
}
if { $guided == 0 } {
  utl::error FLW 964 "$::env(CONGESTION_ODB) holds no route guides"
}

# unit of an instance: its first name in the hierarchy, a tile by its own name, or top for the
# top's own cells
proc unit_of { inst } {
  set name [$inst getName]
  set dot [string first . $name]
  if { $dot >= 0 } {
    return [string range $name 0 [expr { $dot - 1 }]]
  }
  if { [[$inst getMaster] isBlock] } {
    return $name
  }
  return top
}

# Buffers and inverters of the top itself (repair, hold, port buffers, and the inverters on unit
# outputs) are walked through, so that a net is named by the units that its signal joins.
proc passes { inst } {
  return [expr { [unit_of $inst] == "top" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }]
}

proc port_name { bterm } {
  regsub {\[[0-9]+\]$} [$bterm getName] {} name
  return port:$name
}

proc driver_unit { net depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      return [port_name $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [passes $inst] && $depth < 40 } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          return [driver_unit [$input getNet] [expr { $depth + 1 }]]
        }
      }
    }
    return [unit_of $inst]
  }
  return none
}

proc sink_units { net depth } {
  set units {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend units [port_name $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [passes $inst] && $depth < 40 } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend units {*}[sink_units $output [expr { $depth + 1 }]]
      }
    } elseif { $pin == "SI" || [string match scan_in* $pin] } {
      lappend units [unit_of $inst]:scan
    } else {
      lappend units [unit_of $inst]
    }
  }
  return [lsort -unique $units]
}

# each net's driver, sinks and gcells
dict for {name cells} $crossing {
  set net [$block findNet $name]
  set kind [string tolower [$net getSigType]]
  set sinks [sink_units $net 0]
  if { $sinks == {} } {
    set sinks none
  }
  puts $out "net $name $kind [driver_unit $net 0] [join $sinks ,] [join $cells { }]"
}
dict for {key excess} $hot {
  puts $out "hot [string map {, { }} $key] $excess [format %.1f [tracks_of $straps $key]]"
}
close $out
file rename -force $partial $::env(CONGESTION_OUT)
puts "congestion: $total tracks over [dict size $hot] gcells, [dict size $crossing] nets on them, written to $::env(CONGESTION_OUT)"
