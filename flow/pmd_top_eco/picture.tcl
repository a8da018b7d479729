# the ECO's new cells highlighted on the routed top, over the area that holds them or a given one
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set xs {}
set ys {}
set cells [open $::env(PICTURE_CELLS)]
foreach name [split [string trim [read $cells]] \n] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "picture: no cell $name"
  }
  set box [$inst getBBox]
  lappend xs [expr { [$box xMin] / double($micron) }] [expr { [$box xMax] / double($micron) }]
  lappend ys [expr { [$box yMin] / double($micron) }] [expr { [$box yMax] / double($micron) }]
  select -type Inst -name $name -highlight 0
}
close $cells

set area [list [expr { [tcl::mathfunc::min {*}$xs] - 5 }] [expr { [tcl::mathfunc::min {*}$ys] - 5 }] \
  [expr { [tcl::mathfunc::max {*}$xs] + 5 }] [expr { [tcl::mathfunc::max {*}$ys] + 5 }]]
if { [info exists ::env(PICTURE_AREA)] } {
  set area $::env(PICTURE_AREA)
}
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE)
