# clock, scan enable and chain places of the new registers
set block [ord::get_db_block]

# Each new register takes the clock and scan enable leaves of its nearest peer, an existing scan
# flop on the same clock in the new netlist: a brick's coordinates join its maximum's gated clock.
# A leaf of the free clock takes at most ECO_LEAF_SINKS new flops, because each one delays the
# registers already on it.
set eco_new_registers {}
set eco_leaf_sinks [dict create]
foreach entry $eco_clock_peers {
  lassign $entry name peers
  set inst [eco_inst $name]
  set place [eco_centre $inst]
  set best ""
  set spread [expr { [llength $peers] > 64 }]
  foreach peer $peers {
    set peer_inst [eco_inst $peer]
    if { ![string match SDFH* [[$peer_inst getMaster] getName]] } {
      continue
    }
    set leaf [[[$peer_inst findITerm CLK] getNet] getName]
    if { $spread && [dict exists $eco_leaf_sinks $leaf] && [dict get $eco_leaf_sinks $leaf] >= $::env(ECO_LEAF_SINKS) } {
      continue
    }
    set distance [eco_distance $place [eco_centre $peer_inst]]
    if { $best eq "" || $distance < $nearest } {
      set best $peer_inst
      set nearest $distance
    }
  }
  if { $best eq "" } {
    error "eco: $name has no scan flop among its clock peers"
  }
  dict incr eco_leaf_sinks [[[$best findITerm CLK] getNet] getName]
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
    lappend eco_touched [$net getName]
  }
  lappend eco_new_registers $inst
}

# the sinks of a core chain in order, from the tile's scan_out to the top's scan_out port, through
# the buffers and inverter pairs that repair left on the way
proc eco_is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match INV* $master] || [string match HB* $master] }]
}

proc eco_next_sink { net port } {
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] || [dict size $seen] > 200 } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return [list bterm $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return [list iterm $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [eco_is_repeater [$iterm getInst]] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "eco: chain to $port stops after net [$net getName]"
}

proc eco_chain_sinks { net port } {
  set sinks {}
  while { 1 } {
    set sink [eco_next_sink $net $port]
    lappend sinks $sink
    if { [lindex $sink 0] eq "bterm" } {
      return $sinks
    }
    if { [llength $sinks] > 5000 } {
      error "eco: chain to $port does not end"
    }
    set net [[[[lindex $sink 1] getInst] findITerm QN] getNet]
  }
}

proc eco_sink_place { sink } {
  lassign $sink kind object
  if { $kind eq "iterm" } {
    return [eco_centre [$object getInst]]
  }
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_sink_net { sink } {
  return [[lindex $sink 1] getNet]
}

# chains and their lengths, each a tile's chain and the top flops after it
set tile_lengths $::env(ECO_TILE_CHAINS)
set chains [dict create]
for { set chain 0 } { $chain < 32 } { incr chain } {
  set tile [expr { $chain / 4 }]
  set link [expr { $chain % 4 }]
  set start [[[$block findInst u_tile$tile] findITerm scan_out\[$link\]] getNet]
  set sinks [eco_chain_sinks $start scan_out\[$chain\]]
  set length [expr { [lindex $tile_lengths $link] + [llength $sinks] - 1 }]
  dict set chains $chain [dict create sinks $sinks length $length flops {}]
}

# The new flops even the chains out: each goes to the chain with room that passes nearest to it,
# so that every chain ends within one flop of the others.
set total [llength $eco_new_registers]
dict for {chain record} $chains {
  set total [expr { $total + [dict get $record length] }]
}
set floor [expr { $total / 32 }]
set longer [expr { $total % 32 }]
set order [lsort -integer -index 1 [lmap chain [dict keys $chains] { list $chain [dict get $chains $chain length] }]]
foreach entry [lsort -integer -decreasing -index 1 $order] {
  lassign $entry chain length
  set target [expr { $floor + ($longer > 0 ? 1 : 0) }]
  if { $longer > 0 } {
    incr longer -1
  }
  if { $target < $length } {
    error "eco: chain $chain has $length flops, over the even length $target"
  }
  dict set chains $chain room [expr { $target - $length }]
}
set pairs {}
foreach inst $eco_new_registers {
  set place [eco_centre $inst]
  dict for {chain record} $chains {
    set nearest ""
    foreach sink [dict get $record sinks] {
      set distance [eco_distance $place [eco_sink_place $sink]]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    lappend pairs [list $nearest $chain $inst]
  }
}
set assigned [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance chain inst
  if { [dict exists $assigned $inst] || [dict get $chains $chain room] == 0 } {
    continue
  }
  dict set assigned $inst $chain
  dict set chains $chain room [expr { [dict get $chains $chain room] - 1 }]
  dict set chains $chain flops [concat [dict get $chains $chain flops] [list $inst]]
}
if { [dict size $assigned] != [llength $eco_new_registers] } {
  error "eco: [expr { [llength $eco_new_registers] - [dict size $assigned] }] new flops found no chain"
}

# Each chain takes its share ahead of its flop nearest to them, in a path from that flop's driver.
# The port at the end of a chain sits behind a long buffered wire, so it takes none.
# A chain's link that runs far from its driver takes a buffer beside the driver, so that the detour
# to the new flops loads no functional net with its wire.
set eco_scan_buffers {}
set eco_scan_places [dict create]
proc eco_scan_buffer { net place } {
  set driver [$net getFirstOutput]
  set source [eco_centre [$driver getInst]]
  if { [eco_distance $source $place] < $::env(ECO_BUFFER_UM) * [[ord::get_db_block] getDbUnitsPerMicron] } {
    return $net
  }
  set block [ord::get_db_block]
  set number [expr { [llength $::eco_scan_buffers] + 1 }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] eco_scan_buffer_$number]
  set buffered [odb::dbNet_create $block eco_scan_net_$number]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lappend ::eco_scan_buffers $buffer
  dict set ::eco_scan_places [$buffer getName] $source
  lappend ::eco_touched [$buffered getName]
  return $buffered
}

set eco_chain_lengths {}
dict for {chain record} $chains {
  set flops [dict get $record flops]
  if { [llength $flops] == 0 } {
    lappend eco_chain_lengths $chain [dict get $record length]
    continue
  }
  set best ""
  foreach sink [dict get $record sinks] {
    if { [lindex $sink 0] ne "iterm" } {
      continue
    }
    set place [eco_sink_place $sink]
    set cost 0
    foreach inst $flops {
      incr cost [eco_distance $place [eco_centre $inst]]
    }
    if { $best eq "" || $cost < $lowest } {
      set best $sink
      set lowest $cost
    }
  }
  set net [eco_sink_net $best]
  set driver [$net getFirstOutput]
  set here [expr { $driver ne "NULL" ? [eco_centre [$driver getInst]] : [eco_sink_place $best] }]
  set path {}
  while { [llength $flops] } {
    set flops [lsort -command [list apply {{here first second} {
      expr { [eco_distance $here [eco_centre $first]] - [eco_distance $here [eco_centre $second]] }
    }} $here] $flops]
    lappend path [lindex $flops 0]
    set here [eco_centre [lindex $flops 0]]
    set flops [lrange $flops 1 end]
  }
  lappend eco_touched [$net getName]
  set sink [lindex $best 1]
  $sink disconnect
  set net [eco_scan_buffer $net [eco_centre [lindex $path 0]]]
  foreach inst $path {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    lappend eco_touched [$net getName]
  }
  set net [eco_scan_buffer $net [eco_centre [$sink getInst]]]
  $sink connect $net
  set length [expr { [dict get $record length] + [llength $path] }]
  lappend eco_chain_lengths $chain $length
  puts "eco: chain $chain takes [llength $path] flops ahead of [[$sink getInst] getName], $length flops"
}

# Every new driver now sees its loads in place: loads far from it, such as the next flop of a chain,
# take a buffer beside it, so that no new net is slow.
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![dict exists $eco_is_new [[$driver getInst] getName]] } {
    continue
  }
  set source [eco_centre [$driver getInst]]
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [eco_distance $source [eco_centre [$iterm getInst]]] > 2 * $::env(ECO_BUFFER_UM) * [$block getDbUnitsPerMicron] } {
      lappend far $iterm
    }
  }
  if { ![llength $far] } {
    continue
  }
  set number [expr { [llength $eco_scan_buffers] + 1 }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] eco_far_buffer_$number]
  set buffered [odb::dbNet_create $block eco_far_net_$number]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend eco_scan_buffers $buffer
  dict set eco_scan_places [$buffer getName] $source
  lappend eco_touched [$buffered getName]
}

if { [llength $eco_scan_buffers] } {
  eco_legalize $eco_scan_buffers $eco_scan_places
  set eco_new_insts [concat $eco_new_insts $eco_scan_buffers]
}
puts "eco: [llength $eco_scan_buffers] buffers on chain links and new nets with far loads"
