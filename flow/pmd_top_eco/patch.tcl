# new registers and the copied cones, wired to the layout's own nets
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# the net behind an input port's buffer, where the port has one
proc eco_port_net { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    error "eco: no port $name"
  }
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc eco_net { reference } {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet [eco_name $name]]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block [eco_name $name]]
        lappend ::eco_touched [$net getName]
      }
      return $net
    }
    pin {
      set iterm [[eco_inst $name] findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        error "eco: $name/$pin drives no net"
      }
      return [$iterm getNet]
    }
    port {
      return [eco_port_net $name]
    }
  }
  error "eco: unknown reference $reference"
}

set eco_touched {}
set eco_new_insts {}

# registers as scan flops of the same drive and flavour, and the gates as synthesized
foreach entry $eco_registers {
  lassign $entry name master
  if { ![regexp {^DFFHQNx([0-9])(_ASAP7_75t_[A-Z]+)$} $master -> drive flavour] } {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx$drive$flavour] [eco_name $name]]
  lappend eco_new_insts $inst
}
foreach entry $eco_gates {
  lassign $entry name master
  set cell [$db findMaster $master]
  if { $cell eq "NULL" } {
    error "eco: no master $master"
  }
  lappend eco_new_insts [odb::dbInst_create $block $cell [eco_name $name]]
}

foreach entry $eco_pins {
  lassign $entry name pin reference
  set net [eco_net $reference]
  [[eco_inst $name] findITerm $pin] connect $net
  lappend eco_touched [$net getName]
}
foreach inst $eco_new_insts {
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}

# changed registers take their new cone; the old one is swept where nothing else reads it
set eco_swept 0
set eco_removed {}
set eco_orphans {}
foreach entry $eco_changed {
  lassign $entry name reference
  set d [[eco_inst $name] findITerm D]
  lappend eco_orphans [[$d getNet] getName]
  $d disconnect
  set net [eco_net $reference]
  $d connect $net
  lappend eco_touched [$net getName]
}

proc eco_is_logic { inst } {
  set master [[$inst getMaster] getName]
  return [expr { ![$inst isBlock] && ![string match SDF* $master] && ![string match DFF* $master]
                 && ![string match ASYNC* $master] && ![string match ICG* $master] && ![$inst isDoNotTouch]
                 && [[$inst getMaster] getType] eq "CORE" }]
}

while { [llength $eco_orphans] } {
  set net [$block findNet [lindex $eco_orphans 0]]
  set eco_orphans [lrange $eco_orphans 1 end]
  if { $net eq "NULL" } {
    continue
  }
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] } {
    lappend eco_touched [$net getName]
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![eco_is_logic [$driver getInst]] } {
    lappend eco_touched [$net getName]
    continue
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend eco_orphans [[$iterm getNet] getName]
    }
  }
  lappend eco_removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr eco_swept
}

set removed [open $::env(ECO_OUT)/eco_removed.txt w]
puts $removed [join $eco_removed \n]
close $removed
puts "eco: [llength $eco_registers] registers and [llength $eco_gates] gates added,\
  [llength $eco_changed] registers rewired, $eco_swept dead gates removed"
