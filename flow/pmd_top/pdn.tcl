source $::env(TOP_FLOW_DIR)/plan.tcl

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid. Cell rails and M5 straps serve the channels. M6 and M7 straps carry the mesh down to the
# tiles and banks, and M8 and M9 form the mesh that the bumps feed, with M9 as the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.204
# M6 is the only horizontal signal layer over the SRAMs, where the banks' read data crosses the band,
# so its straps keep to the mesh pitch. At 4.32 um they took 18% of its tracks, and global routing
# overflowed by 3,201 tracks there, against 753 at the mesh pitch.
set m6_offset 1.504
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_MESH_PITCH) -offset $m6_offset

# The upper straps are twice as dense as M6, and M8 and M9, which carry no signals, take two thirds
# of their layers (M8 at its largest width). With M7 to M9 at 12 um and M8 and M9 at 1.6 um, VDD
# dropped 4.1% from bumps 50 um apart, most of it at the die edges and in the bank band.
# TOP_M7_OFFSET moves the M7 straps, so that none straddles a tile edge where the tiles get M6 straps
# of their own (TOP_TILE_M6_PITCH): the tiles' vias and the mesh's to such a strap broke the V6 spacing.
set m7_offset [expr { [info exists ::env(TOP_M7_OFFSET)] ? $::env(TOP_M7_OFFSET) : 1.0 }]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(TOP_UPPER_PITCH) -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $::env(TOP_UPPER_PITCH) -offset 1.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch $::env(TOP_UPPER_PITCH) -offset 1.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6, V7 and V8 arrays at the default cut pitch break the via spacing rules, so all three are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 straps join the top's M6 straps
set tiles [plan_instances {^u_tile(\d)$}]
set tile_masters [lsort -unique [lmap inst [dict values $tiles] { [$inst getMaster] getName }]]
if { ![info exists ::env(TOP_TILE_M6_PITCH)] } {
  define_pdn_grid -macro -name tiles -cells $tile_masters -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_connect -grid tiles -layers {M5 M6}
}

# Each tile draws its whole current through the vias where the top's M6 straps cross its M5 straps,
# which gave most of the drop at a tile. Over the tiles only the field bus runs on M6, so where
# TOP_TILE_M6_PITCH is set each tile gets M6 straps of its own at that finer pitch. They keep to the
# mesh's lattice, so that every second strap continues a mesh strap and the supply shapes at the die
# edge stay those of the mesh. The tile rows sit off the mesh's pitch, so each tile takes its own offset.
if { [info exists ::env(TOP_TILE_M6_PITCH)] } {
  set pitch $::env(TOP_TILE_M6_PITCH)
  set mesh_start [expr { [plan_um [[[ord::get_db_block] getCoreArea] yMin]] + $m6_offset }]
  dict for {index inst} $tiles {
    set grid tile$index
    set tile_y [plan_um [[$inst getBBox] yMin]]
    set offset [expr { fmod(fmod($mesh_start - $tile_y, $pitch) + $pitch, $pitch) }]
    define_pdn_grid -macro -name $grid -instances [$inst getName] -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_stripe -grid $grid -layer M6 -width $::env(TOP_TILE_M6_WIDTH) -spacing 0.096 -pitch $pitch \
      -offset [format %.3f $offset]
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  }
}

# banks: M5 straps over the M4 stripes of each SRAM, joined to the top's M6 straps
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $tile_masters } {
    lappend bank_masters [$master getName]
  }
}
define_pdn_grid -macro -name banks -cells [lsort -unique $bank_masters] -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.204
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
