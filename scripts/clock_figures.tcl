set corner $::env(CLOCK_CORNER)
set platform $::env(CLOCK_PLATFORM)

# libraries of the one corner
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $dated {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(CLOCK_TILE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)

set report [open $::env(CLOCK_REPORT) w]
set failures 0

# Each register's clock arrival is taken midway between its early and late rising edge, which
# differ by the 5% derates. Memories and clock gates are no registers here.
proc figures {name pins {kind registers}} {
    global report corner failures
    set arrivals {}
    foreach pin $pins {
        set cell [get_property [get_property $pin instance] ref_name]
        set found [expr {[string match fakeram* $cell] ? "memories" : [string match ICG* $cell] ? "gates" : "registers"}]
        if {$found ne $kind} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || $late > 1e9} continue
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} {
        puts $report [format "%-12s %-4s %9s   no clocked %s" $name $corner - $kind]
        incr failures
        return
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    puts $report [format "%-12s %-4s %9d %10.1f %9.1f %9.1f %9.1f" $name $corner [llength $arrivals] \
        $mean $earliest $latest [expr {$latest - $earliest}]]
}

# clock pins behind the clock gates, through the tree's buffers and inverters
proc gated_pins {gates} {
    set found {}
    set pending [get_pins -of_objects $gates -filter "direction == output"]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[string match BUF* [get_property $cell ref_name]] || [string match INV* [get_property $cell ref_name]]} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend found [get_full_name $load]
            }
        }
    }
    return $found
}

# gated and free registers, the gates' own clock pins, and the gating check's worst slack
proc gate_figures {name registers gates} {
    global report corner failures
    set gated [dict create]
    foreach pin [gated_pins $gates] {
        dict set gated $pin 1
    }
    set behind {}
    set free {}
    foreach pin $registers {
        if {[dict exists $gated [get_full_name $pin]]} {
            lappend behind $pin
        } else {
            lappend free $pin
        }
    }
    figures "$name gated" $behind
    figures "$name free" $free
    figures "$name gates" [get_pins -of_objects $gates -filter "lib_pin_name == CLK"] gates
    set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
    foreach {delay check} {max setup min hold} {
        set path [find_timing_paths -to $enables -path_delay $delay -group_path_count 1]
        if {![llength $path]} {
            puts $report [format "%-12s %-4s gating %s: no path" $name $corner $check]
            incr failures
            continue
        }
        puts $report [format "%-12s %-4s gating %s, worst slack %.1f ps at %s" $name $corner $check \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}

# tile alone
link_design pmd_tile
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TILE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_TILE_SPEF)
figures "tile" [all_registers -clock_pins -rise_clock clk]
gate_figures "tile" [all_registers -clock_pins -rise_clock clk] [get_cells * -filter "ref_name =~ ICG*"]

# top with the tiles flattened in
link_design pmd_top
read_sdc $::env(CLOCK_TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_TOP_SPEF)
set tiles [lsort [lmap cell [get_cells * -filter "ref_name == pmd_tile"] { get_full_name $cell }]]
foreach tile $tiles {
    read_spef -path $tile $::env(CLOCK_TILE_SPEF)
}

set own {}
set inside {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {[regexp {^(u_tile[0-9]+)/} [get_full_name $pin] -> tile]} {
        dict lappend inside $tile $pin
    } else {
        lappend own $pin
    }
}
figures "top own" $own
gate_figures "top own" $own [get_cells * -filter "ref_name =~ ICG*"]
set memory_pins [lmap cell [get_cells * -filter "ref_name =~ fakeram*"] { get_pins [get_full_name $cell]/clk }]
figures "top SRAMs" $memory_pins memories
figures "tiles flat" [concat {*}[dict values $inside]]
foreach tile $tiles {
    figures $tile [expr {[dict exists $inside $tile] ? [dict get $inside $tile] : {}}]
}
if {[llength $tiles] != 8} {
    incr failures
}

close $report
exit [expr {$failures > 0}]
