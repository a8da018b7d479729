source [file dirname [info script]]/constraints.tcl

# core size from the cell area
# The area counts every flop as the scan flop that replaces it after the floorplan, and a buffer
# for every port but the clock, so that the utilization holds for the netlist that is placed.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ports [expr {[llength [$block getBTerms]] - 1}]
set cell_area [expr {$ports * [$buffer getWidth] * [$buffer getHeight] / double($micron * $micron)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx$drive$flavour]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}

# outline
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]
set core_area [expr {$cell_area * 100.0 / $::env(TILE_UTILIZATION)}]
lassign $::env(TILE_CORE_MARGIN) margin_x margin_y
lassign $::env(TILE_DIE_GRID) grid_x grid_y

# The die snaps to the grid on which the top places tiles, so that a mirrored tile keeps its rows
# and tracks. The margins are whole sites and rows, and the core follows from both.
set die_width [expr {$grid_x * ceil((sqrt($core_area / $::env(TILE_ASPECT)) + 2 * $margin_x) / $grid_x)}]
set core_width [expr {$die_width - 2 * $margin_x}]
set die_height [expr {$grid_y * ceil(($core_area / $core_width + 2 * $margin_y) / $grid_y)}]

# A released outline is kept while the netlist still fits it, so that the top's ports stay put.
if {[info exists ::env(TILE_DIE)]} {
    puts [format "floorplan: outline %.3f x %.3f um derived, %s um kept" $die_width $die_height $::env(TILE_DIE)]
    lassign $::env(TILE_DIE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin_x}]
}
set core_height [expr {$die_height - 2 * $margin_y}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]
puts [format "floorplan: cell area %.1f um2 with scan flops, core %.3f x %.3f um (%d sites, %d rows), utilization %.1f%%" \
    $cell_area $core_width $core_height $sites $rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
