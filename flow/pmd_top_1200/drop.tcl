# Static drop of the top's grid at any stage from the floorplan on, with loads given per instance.
# DROP_STEP=places lists every instance with its master, centre and kind. DROP_STEP=solve charges each
# instance of DROP_LOADS with its power and solves both supply nets from the bump points of
# DROP_SOURCES, one "NET LAYER X Y" line each, in um.
if { [info exists ::env(DROP_DEF)] } {
  foreach lef $::env(DROP_LEFS) {
    read_lef $lef
  }
  read_def $::env(DROP_DEF)
} else {
  read_db $::env(DROP_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

if { $::env(DROP_STEP) eq "places" } {
  set out [open $::env(DROP_OUT)/places.tsv w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set kind block
    } elseif { [string match TAPCELL* [$master getName]] } {
      set kind tap
    } elseif { [$master isFiller] || [string match DECAP* [$master getName]] } {
      set kind fill
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $out [join [list [$inst getName] [$master getName] $kind [$inst isPlaced] \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }] \
      [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }] \
      [expr { [$box xMax] / double($micron) }] [expr { [$box yMax] / double($micron) }]] \t]
  }
  close $out

  # the solve step runs in OpenROAD, which reads the layout as DEF
  write_def $::env(DROP_OUT)/layout.def
  exit
}

# Sheet and cut resistances of the kit in ohms, as the sign-off's drop analysis takes them. The
# platform gives M8 and M9 none, and these stand at M7's value.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Layers named in DROP_IDEAL conduct a thousand times better, which shows each layer's share of the drop.
if { [info exists ::env(DROP_IDEAL)] } {
  foreach layer $::env(DROP_IDEAL) {
    set found [$tech findLayer $layer]
    $found setResistance [expr { [$found getResistance] / 1000.0 }]
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# loads; every instance not listed draws nothing
set file [open $::env(DROP_LOADS)]
set charged 0
set total 0.0
while { [gets $file line] >= 0 } {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 960 "load on $name, which is not in the database"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr { $total + $watts }]
  incr charged
}
close $file
utl::info FLW 961 "$charged loads, [format %.2f [expr { 1e3 * $total }]] mW"

# The solver feeds a net over all its pins, so the M9 pins become plain straps and the bump points
# become the pins. Each point is a square of its strap's width.
set sources [dict create]
set file [open $::env(DROP_SOURCES)]
while { [gets $file line] >= 0 } {
  if { [llength $line] == 4 } {
    dict lappend sources [lindex $line 0] [lrange $line 1 end]
  }
}
close $file
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set strap_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend strap_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        lappend strap_boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if { $bterm eq "" } {
    set bterm [odb::dbBTerm_create $net ${name}_bumps]
  }
  set bpin [odb::dbBPin_create $bterm]
  set placed 0
  foreach point [dict get $sources $name] {
    lassign $point layer x y
    set x [expr { round($x * $micron) }]
    set y [expr { round($y * $micron) }]
    set strap ""
    foreach box $strap_boxes {
      lassign $box on x0 y0 x1 y1
      if { $on eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set strap $box
        break
      }
    }
    if { $strap eq "" } {
      utl::error FLW 962 "$name source at [expr { $x / double($micron) }] [expr { $y / double($micron) }] on $layer lies on no strap"
    }
    lassign $strap on x0 y0 x1 y1
    set half [expr { min($x1 - $x0, $y1 - $y0) / 2 }]
    set left [expr { max($x0, min($x - $half, $x1 - 2 * $half)) }]
    set bottom [expr { max($y0, min($y - $half, $y1 - 2 * $half)) }]
    odb::dbBox_create $bpin [$tech findLayer $layer] $left $bottom [expr { $left + 2 * $half }] [expr { $bottom + 2 * $half }]
    incr placed
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 963 "$name fed at $placed points"
}

set nets {VDD VSS}
if { [info exists ::env(DROP_NETS)] } {
  set nets $::env(DROP_NETS)
}
foreach name $nets {
  analyze_power_grid -net $name -voltage_file $::env(DROP_OUT)/$name.voltage.csv
}
