# the fill cells that no new cell covers go back in their places, and the gaps get new ones
set block [ord::get_db_block]
set db [ord::get_db]

set covered [dict create]
foreach inst $eco_new_insts {
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set eco_fill_removed {}
set eco_fill_back 0
foreach entry $eco_fill {
  lassign $entry name master x y orient status
  set cell [$db findMaster $master]
  set right [expr { $x + [$cell getWidth] }]
  set overlap 0
  if { [dict exists $covered $y] } {
    foreach span [dict get $covered $y] {
      if { [lindex $span 0] < $right && [lindex $span 1] > $x } {
        set overlap 1
        break
      }
    }
  }
  if { $overlap } {
    lappend eco_fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr eco_fill_back
}
filler_placement -prefix $::env(ECO_FILL_PREFIX) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
foreach inst [$block getInsts] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] eq "NULL" } {
      $iterm connect [$block findNet $pin]
    }
  }
}
check_placement
puts "eco: [llength $eco_fill_removed] fill cells under new cells, $eco_fill_back put back"
