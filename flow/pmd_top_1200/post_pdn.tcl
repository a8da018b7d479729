source $::env(TOP_FLOW_DIR)/plan.tcl

# tile straps off the die edge
# The abstract takes a supply pin wherever a strap meets the die edge, and those pins must stay the
# mesh's of release 1.1. The tiles' own M6 straps between the mesh's places reach the edge at the
# outer tiles, so each is cut back to its outermost via, which leaves nothing of it unconnected, and
# its pin shape at the edge goes with it.
set block [ord::get_db_block]
set die [$block getDieArea]
set tile_boxes [lmap inst [dict values [plan_instances {^u_tile(\d)$}]] { $inst getBBox }]

proc in_tile { box tiles } {
  foreach tile $tiles {
    if { [$box xMin] >= [$tile xMin] && [$box xMax] <= [$tile xMax]
         && [$box yMin] >= [$tile yMin] && [$box yMax] <= [$tile yMax] } {
      return 1
    }
  }
  return 0
}

set trimmed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set mesh_rows [dict create]
  set edge_straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via in {"" NULL} } {
          set via [$sbox getTechVia]
        }
        if { $via ni {"" NULL} && "M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] } {
          lappend vias $sbox
        }
        continue
      }
      if { [[$sbox getTechLayer] getName] ne "M6" } {
        continue
      }
      set row "[$sbox yMin] [$sbox yMax]"
      if { ![in_tile $sbox $tile_boxes] } {
        dict set mesh_rows $row 1
      } elseif { [$sbox xMin] == [$die xMin] || [$sbox xMax] == [$die xMax] } {
        lappend edge_straps [list $swire $sbox $row]
      }
    }
  }

  foreach item $edge_straps {
    lassign $item swire sbox row
    if { [dict exists $mesh_rows $row] } {
      continue
    }
    set x_min [$sbox xMax]
    set x_max [$sbox xMin]
    foreach via $vias {
      if { [$via yMax] > [$sbox yMin] && [$via yMin] < [$sbox yMax]
           && [$via xMax] > [$sbox xMin] && [$via xMin] < [$sbox xMax] } {
        set x_min [expr { min($x_min, [$via xMin]) }]
        set x_max [expr { max($x_max, [$via xMax]) }]
      }
    }
    if { $x_min >= $x_max } {
      utl::error FLW 911 "$net_name strap at y [plan_um [$sbox yMin]] on M6 reaches the die edge with no via"
    }
    if { [$sbox xMin] == [$die xMin] } {
      set box [list $x_min [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    } else {
      set box [list [$sbox xMin] [$sbox yMin] $x_max [$sbox yMax]]
    }
    set layer [$sbox getTechLayer]
    set shape [$sbox getWireShapeType]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if { [$pin_box getTechLayer] eq $layer
               && [$pin_box yMin] == [$sbox yMin] && [$pin_box yMax] == [$sbox yMax]
               && [$pin_box xMin] < [$sbox xMax] && [$pin_box xMax] > [$sbox xMin] } {
            odb::dbBox_destroy $pin_box
          }
        }
      }
    }
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $layer {*}$box $shape
    incr trimmed
  }
}
puts "post_pdn: $trimmed tile straps cut back from the die edge"

# M6 straps over the bricks at twice the mesh pitch
# Over the SRAMs M6 is the only horizontal signal layer, and across the inner bricks it carries the read
# data of four bricks and the merges' ghost fields, which fill it to the capacity that detailed routing
# can use. Every second mesh strap over a brick is cut out with its vias. The banks' M5 straps still
# meet an M6 strap every TOP_BRICK_M6_PITCH, so none runs more than half of it to its via.
if { [info exists ::env(TOP_BRICK_M6_PITCH)] } {
  set skip [expr { round($::env(TOP_BRICK_M6_PITCH) / $::env(TOP_MESH_PITCH)) }]
  set mesh [plan_dbu $::env(TOP_MESH_PITCH)]
  set brick_boxes [lmap inst [dict values [plan_instances {^u_brick(\d)\W}]] { $inst getBBox }]
  set cut 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach brick $brick_boxes {
      set x0 [$brick xMin]
      set x1 [$brick xMax]
      set straps {}
      set vias {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox yMin] < [$brick yMin] || [$sbox yMax] > [$brick yMax] || [$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 } {
            continue
          }
          if { [$sbox isVia] } {
            set via [$sbox getBlockVia]
            if { $via in {"" NULL} } {
              set via [$sbox getTechVia]
            }
            if { $via ni {"" NULL} && "M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                 && [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 } {
              lappend vias $sbox
            }
          } elseif { [[$sbox getTechLayer] getName] eq "M6" } {
            lappend straps [list $swire $sbox]
          }
        }
      }
      if { $straps == {} } {
        continue
      }
      set first [tcl::mathfunc::min {*}[lmap item $straps { [lindex $item 1] yMin }]]
      foreach item $straps {
        lassign $item swire sbox
        set y_min [$sbox yMin]
        set y_max [$sbox yMax]
        if { round(double($y_min - $first) / $mesh) % $skip == 0 } {
          continue
        }
        set kept {}
        foreach via $vias {
          if { [$via yMin] < $y_max && [$via yMax] > $y_min } {
            odb::dbSBox_destroy $via
          } else {
            lappend kept $via
          }
        }
        set vias $kept
        set layer [$sbox getTechLayer]
        set shape [$sbox getWireShapeType]
        set x_min [$sbox xMin]
        set x_max [$sbox xMax]
        odb::dbSBox_destroy $sbox
        if { $x_min < $x0 } {
          odb::dbSBox_create $swire $layer $x_min $y_min $x0 $y_max $shape
        }
        if { $x_max > $x1 } {
          odb::dbSBox_create $swire $layer $x1 $y_min $x_max $y_max $shape
        }
        incr cut
      }
    }
  }
  puts "post_pdn: $cut M6 straps cut out over the bricks"
}

source $::env(TOP_FLOW_DIR)/grid_check.tcl

source $::env(TOP_ROOT)/flow/common/spares.tcl
