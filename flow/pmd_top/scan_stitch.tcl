source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set plan [plan_floorplan]
set band [expr { $::env(SCAN_BAND_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight] }]

# scan flops by clock domain
set apb_flops [dict create]
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set apb_chain {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  if { [dict exists $apb_flops [$inst getName]] } {
    lappend apb_chain $inst
  } else {
    lappend core_flops $inst
  }
}

# flops in bands of rows, west to east and back
proc scan_serpentine { flops band } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc scan_sorted { flops axis } {
  set keyed [lmap inst $flops { list [lindex [$inst getLocation] $axis] $inst }]
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

proc scan_slices { flops count } {
  set slices {}
  set total [llength $flops]
  for { set index 0 } { $index < $count } { incr index } {
    lappend slices [lrange $flops [expr { $index * $total / $count }] [expr { ($index + 1) * $total / $count - 1 }]]
  }
  return $slices
}

# Core flops go to the tile chains by place. They are cut into the four tile columns west to east, each
# column into its south and north tile, and each tile's share into its four chains.
set tile_chains [dict create]
set column 0
foreach column_flops [scan_slices [scan_sorted $core_flops 0] 4] {
  lassign [scan_slices [scan_sorted $column_flops 1] 2] south north
  foreach tile [list [expr { $column + 4 }] $column] flops [list $south $north] {
    set chain [expr { 4 * $tile }]
    foreach slice [scan_slices [scan_serpentine $flops $band] 4] {
      dict set tile_chains $chain $slice
      incr chain
    }
  }
  incr column
}

# the net that an input port drives, behind its buffer if it has one
proc scan_input_net { block name } {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# whether a net is driven from an input port through buffers alone
proc scan_from_port { net name } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr { [[lindex [$net getBTerms] 0] getName] eq $name }]
}

proc scan_link { flops previous } {
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# Each core chain runs from its port through the tile's own chain, then through its share of top
# flops to the matching scan_out. The tile pins keep the drivers that the RTL gives them, and only the
# top's scan_out ports are rewired.
dict for {chain flops} $tile_chains {
  set tile [expr { $chain / 4 }]
  set link [expr { $chain % 4 }]
  set tile_inst [$block findInst u_tile$tile]
  set tile_in [$tile_inst findITerm scan_in\[$link\]]
  if { ![scan_from_port [$tile_in getNet] scan_in\[$chain\]] } {
    error "scan: u_tile$tile/scan_in\[$link\] is not driven from scan_in\[$chain\]"
  }
  set tile_net [[$tile_inst findITerm scan_out\[$link\]] getNet]
  set port [$block findBTerm scan_out\[$chain\]]
  set sink $port
  if { [$port getNet] ne $tile_net } {
    set driver [[$port getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
         || [[[$driver getInst] findITerm A] getNet] ne $tile_net } {
      error "scan: scan_out\[$chain\] is not driven from u_tile$tile/scan_out\[$link\]"
    }
    set sink [[$driver getInst] findITerm A]
  }
  if { [llength [$tile_net getITerms]] + [llength [$tile_net getBTerms]] != 2 } {
    error "scan: u_tile$tile/scan_out\[$link\] has loads other than scan_out\[$chain\]"
  }
  set last [scan_link $flops $tile_net]
  if { $last ne $tile_net } {
    $sink disconnect
    $sink connect $last
  }
  puts "scan: chain $chain holds u_tile$tile and [llength $flops] top flops after it"
}

# APB chain, never ending on a synchronizer's first stage
set apb_chain [scan_serpentine $apb_chain $band]
while { [string match *_sync.first* [[lindex $apb_chain end] getName]] } {
  set apb_chain [linsert [lrange $apb_chain 0 end-1] 0 [lindex $apb_chain end]]
}
set last [scan_link $apb_chain [scan_input_net $block scan_apb_in]]

# scan_apb_out is tied low until now, behind its buffer if it has one
set port_net [[$block findBTerm scan_apb_out] getNet]
set driver [$port_net getFirstOutput]
set sink [$block findBTerm scan_apb_out]
if { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
  set sink [[$driver getInst] findITerm A]
  set driver [[$sink getNet] getFirstOutput]
}
if { $driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
  error "scan: scan_apb_out is not driven by a tie cell"
}
set tie [$driver getInst]
set tied [$sink getNet]
$sink disconnect
$sink connect $last
odb::dbInst_destroy $tie
if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
  odb::dbNet_destroy $tied
}
puts "scan: APB chain holds [llength $apb_chain] flops"
