set corner $::env(CLOCK_CORNER)
set platform $::env(CLOCK_PLATFORM)

# libraries of the one corner
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT} {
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
proc figures {name pins {memories 0}} {
    global report corner failures
    set arrivals {}
    foreach pin $pins {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match fakeram* $cell] != $memories || [string match ICG* $cell]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || $late > 1e9} continue
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} {
        puts $report [format "%-12s %-4s %9s   no clocked register" $name $corner -]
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

# tile alone
link_design pmd_tile
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TILE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_TILE_SPEF)
figures "tile" [all_registers -clock_pins -rise_clock clk]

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
set memory_pins [lmap cell [get_cells * -filter "ref_name =~ fakeram*"] { get_pins [get_full_name $cell]/clk }]
figures "top SRAMs" $memory_pins 1
figures "tiles flat" [concat {*}[dict values $inside]]
foreach tile $tiles {
    figures $tile [expr {[dict exists $inside $tile] ? [dict get $inside $tile] : {}}]
}
if {[llength $tiles] != 8} {
    incr failures
}

close $report
exit [expr {$failures > 0}]
