# port groups in data-flow order, from the south end of the east edge
set groups {
    {rec_valid rec_data0 rec_data1 rec_credit}
    {clk rst deposit_end tile_idle stall}
    {flush_valid flush_ready flush_node flush_data}
    {scan_en scan_in scan_out}
}

# bits of each port, and no port outside the groups
set block [ord::get_db_block]
set bits_of {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name "" port
    dict lappend bits_of $port $name
}
set ordered {}
foreach group $groups {
    set bits {}
    foreach port $group {
        if {![dict exists $bits_of $port]} { error "pins: the design has no port $port" }
        lappend bits {*}[lsort -dictionary [dict get $bits_of $port]]
        dict unset bits_of $port
    }
    lappend ordered $bits
}
if {[dict size $bits_of]} { error "pins: ports in no group: [dict keys $bits_of]" }

# groups from the south end on whole M4 tracks, with a gap between groups
# The south half of the edge faces the bank band in both tile rows, since the south row is mirrored
# about x, so the record and flush pins are packed there.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set right [expr {[$die xMax] / double($micron)}]
set top [expr {[$die yMax] / double($micron)}]
set bottom [expr {[$die yMin] / double($micron)}]
set count [llength [concat {*}$ordered]]
set pitch [expr {0.048 * $::env(TILE_PIN_TRACKS)}]
set gap 8
set corner $::env(TILE_PIN_CORNER)
if {$bottom + $corner + $pitch * ($count + $gap * ([llength $ordered] - 1)) > $top - $corner} {
    error "pins: the east edge is too short for $count pins"
}

set y [expr {$bottom + $corner}]
foreach bits $ordered {
    foreach name $bits {
        place_pin -pin_name $name -layer M4 -location [list $right $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    set y [expr {$y + $gap * $pitch}]
}
puts [format "pins: %d ports on the east edge, %.3f um apart, up to %.1f um" $count $pitch $y]
