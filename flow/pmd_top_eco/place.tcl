# placement of the new cells in free sites beside the cells they connect to
set block [ord::get_db_block]
set eco_new_names [lmap inst $eco_new_insts { $inst getName }]
set eco_is_new [dict create]
foreach name $eco_new_names {
  dict set eco_is_new $name 1
}

# Each new cell starts at the mean place of the cells on its nets, new ones by their last estimate.
# A new register also leans to its clock peers where they are few, so that its leaf of the tree is
# near. Wide nets say nothing of place and are left out.
set eco_pull [dict create]
foreach inst $eco_new_insts {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst } {
        continue
      }
      if { [dict exists $eco_is_new [$other_inst getName]] } {
        lappend moving [$other_inst getName]
      } else {
        lappend fixed [eco_centre $other_inst]
      }
    }
  }
  dict set eco_pull [$inst getName] [list $fixed $moving]
}
foreach entry $eco_clock_peers {
  lassign $entry name peers
  if { [llength $peers] > 64 } {
    continue
  }
  set points {}
  foreach peer $peers {
    lappend points [eco_centre [eco_inst $peer]]
  }
  lassign [dict get $eco_pull [eco_name $name]] fixed moving
  dict set eco_pull [eco_name $name] [list [concat $fixed $points $points] $moving]
}

set anchored {}
dict for {name pull} $eco_pull {
  if { [llength [lindex $pull 0]] } {
    lappend anchored [eco_mean [lindex $pull 0]]
  }
}
set middle [eco_mean $anchored]
set estimate [dict create]
dict for {name pull} $eco_pull {
  dict set estimate $name [expr { [llength [lindex $pull 0]] ? [eco_mean [lindex $pull 0]] : $middle }]
}
for { set round 0 } { $round < 20 } { incr round } {
  set next [dict create]
  dict for {name pull} $eco_pull {
    lassign $pull fixed moving
    set points $fixed
    foreach other $moving {
      lappend points [dict get $estimate $other]
    }
    dict set next $name [expr { [llength $points] ? [eco_mean $points] : $middle }]
  }
  set estimate $next
}

# A register of the base whose new loads lie far from it would drive their wire on top of its own
# paths, so those loads take a buffer beside it.
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set eco_buffers 0
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [dict exists $eco_is_new [[$driver getInst] getName]] } {
    continue
  }
  set loads {}
  set points {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [dict exists $eco_is_new [[$iterm getInst] getName]] } {
      lappend loads $iterm
      lappend points [dict get $estimate [[$iterm getInst] getName]]
    }
  }
  if { ![llength $loads] } {
    continue
  }
  set source [eco_centre [$driver getInst]]
  lassign [eco_mean $points] x y
  if { abs($x - [lindex $source 0]) + abs($y - [lindex $source 1]) < $::env(ECO_BUFFER_UM) * $micron } {
    continue
  }
  incr eco_buffers
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_buffer_$eco_buffers]
  set buffered [odb::dbNet_create $block eco_buffer_net_$eco_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend eco_new_insts $buffer
  dict set eco_is_new [$buffer getName] 1
  dict set estimate [$buffer getName] $source
  lappend eco_touched [$buffered getName]
}
puts "eco: $eco_buffers buffers for new loads far from their register"

# a copied gate, sized for a netlist without wires, drives a long net through a buffer beside it
set eco_drivers 0
foreach entry $eco_gates {
  set inst [eco_inst [lindex $entry 0]]
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set net [$output getNet]
  set source [dict get $estimate [$inst getName]]
  set far 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name [[$iterm getInst] getName]
    set place [expr { [dict exists $estimate $name] ? [dict get $estimate $name] : [eco_centre [$iterm getInst]] }]
    set distance [expr { abs([lindex $place 0] - [lindex $source 0]) + abs([lindex $place 1] - [lindex $source 1]) }]
    if { $distance > $far } {
      set far $distance
    }
  }
  if { $far < 2 * $::env(ECO_BUFFER_UM) * $micron } {
    continue
  }
  incr eco_drivers
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] eco_driver_$eco_drivers]
  set driven [odb::dbNet_create $block eco_driver_net_$eco_drivers]
  $output disconnect
  $output connect $driven
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lappend eco_new_insts $buffer
  dict set eco_is_new [$buffer getName] 1
  dict set estimate [$buffer getName] $source
  lappend eco_touched [$driven getName]
}
puts "eco: $eco_drivers buffers behind copied gates with long nets"

# fill cells out, every other cell held while the new ones are legalized
set eco_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match FILLER* $master] || [string match DECAP* $master] } {
    lappend eco_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

eco_legalize $eco_new_insts $estimate

set moved 0.0
foreach inst $eco_new_insts {
  lassign [dict get $estimate [$inst getName]] x y
  lassign [eco_centre $inst] cx cy
  set moved [expr { $moved + abs($cx - $x) + abs($cy - $y) }]
}
puts [format "eco: %d cells placed, %.2f um from their estimates on average" [llength $eco_new_insts] \
  [expr { $moved / [llength $eco_new_insts] / [$block getDbUnitsPerMicron] }]]
