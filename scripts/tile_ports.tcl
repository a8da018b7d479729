# Slack at the tile's flush and record ports inside the routed top, as the top's sign-off times
# them: each tile is its Liberty view of the corner, and the top its netlist with parasitics.
# One corner a session: setup at SS, hold at FF. Writes a report and fails when a port has no path.
set corner $::env(PORTS_CORNER)
set platform $::env(PORTS_PLATFORM)

# libraries of the one corner, with the dates of the flow's lists
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $dated {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    }
}
# The memories have a typical view only, for every corner. The SDC derates them by 10%.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(PORTS_TILE_VIEW)

read_verilog $::env(PORTS_TOP_NETLIST)
link_design pmd_top
read_spef $::env(PORTS_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set report [open $::env(PORTS_REPORT) w]
set failures 0
puts $report [format "%-8s %-12s %-6s %-4s %10s   %s" tile port check corner "slack (ps)" "from"]

set tiles [lsort [lmap cell [get_cells * -filter "ref_name == pmd_tile"] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
    puts $report "expected 8 tiles, found [llength $tiles]"
    incr failures
}
foreach tile $tiles {
    foreach port {flush_ready rec_valid rec_data0 rec_data1} {
        set pins [get_pins $tile/$port*]
        set path [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
        if {![llength $path]} {
            puts $report [format "%-8s %-12s %-6s %-4s %10s" $tile $port $check $corner "no path"]
            incr failures
            continue
        }
        puts $report [format "%-8s %-12s %-6s %-4s %10.1f   %s" $tile $port $check $corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
close $report
exit [expr {$failures > 0}]
