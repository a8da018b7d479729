# Every query in the constraints must find something. The file is read again with queries that fail
# when empty, which leaves the same constraints in place.
proc check_constraints_match {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query ""
        rename ::strict_$query ::$query
    }
    if {$failed} { error $message }
}

# A spare flop's clock is tied off by its group's tie cell. Such a pin is excused from the unclocked
# pins when its instance has the spare prefix and a spare tie cell drives it; a section of the
# report that held only excused pins is dropped, and anything else still fails.
proc check_timed {} {
    with_output_to_variable report { check_setup -verbose }
    set block [ord::get_db_block]
    set sections {}
    set excused 0
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\S} $line]} {
            lappend sections [list $line {} 0]
            continue
        }
        lassign [lindex $sections end] header items dropped
        if {[regexp {unclocked register/latch pin} $header] && [spare_tied_clock $block [string trim $line]]} {
            incr dropped
            incr excused
        } else {
            lappend items $line
        }
        lset sections end [list $header $items $dropped]
    }
    puts "timing: $excused spare clock pins excused"
    set kept {}
    foreach section $sections {
        lassign $section header items dropped
        if {$dropped && ![llength $items]} continue
        lappend kept $header {*}$items
    }
    if {[llength $kept]} {
        puts [join $kept "\n"]
        error "timing: check_setup found unconstrained or unclocked points"
    }
}

proc spare_tied_clock {block pin_name} {
    if {![regexp {^(spare_[^/]+)/([^/]+)$} $pin_name -> name pin]} { return 0 }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} { return 0 }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isClocked] || [$iterm getNet] eq "NULL"} { return 0 }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set tie [$driver getInst]
    return [expr {[string match spare_* [$tie getName]] && [string match TIE* [[$tie getMaster] getName]]}]
}

# Before detailed placement cells sit off the rails, so the grid is checked as a floorplan's.
proc check_supplies {{placed 0}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open
            }
        }
    }
    if {$open} { error "supply: $open supply pins are not connected" }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName] {*}[expr {$placed ? {} : {-floorplanning}}]
        }
    }
}

# Macros must be placed, upright, on the manufacturing grid, inside the core and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} { error "macro: $name is not placed" }
        if {[$inst getOrient] ni {R0 MY}} { error "macro: $name is [$inst getOrient], not R0 or MY" }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro: $name is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro: $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro: $name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    puts "macro: [expr {[llength $boxes] / 2}] macros checked"
}
