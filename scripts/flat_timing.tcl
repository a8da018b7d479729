set corner $::env(FLAT_CORNER)
set platform $::env(FLAT_PLATFORM)

# libraries of the one corner
# The dates are those of the flow's lists. The kit also holds a later SIMPLE_RVT_FF, which the
# layout was not repaired against.
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $dated {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    }
}

# The memories have a typical view only, for every corner. The SDC derates them by 10%.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# parasitics of the placed top, when it has no routed database yet
if {$::env(FLAT_STEP) eq "estimate"} {
    read_liberty $::env(FLAT_TILE_VIEW)
    read_db $::env(FLAT_TOP_DB)
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
    exit 0
}

# tiles flattened into the top
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pmd_top

set tiles [lsort [lmap cell [get_cells * -filter "ref_name == pmd_tile"] { get_full_name $cell }]]
set estimate [expr {$::env(FLAT_STAGE) eq "placed"}]

# parasitics, ahead of the constraints, whose port budgets count from a register chosen by its clock
# arrival
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# constraints
# The placed top has no clock tree, and its clock net is one unbuffered net to every sink, which
# reads 15 ns of latency when propagated. Its clocks are kept ideal then, inside the tiles too.
if {!$estimate} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$estimate} {
    set_propagated_clock [all_clocks]
}

# report
set report [open $::env(FLAT_REPORT) w]
set side [dict get {SS max TT max FF min} $corner]
set check [dict get {max setup min hold} $side]
set failures {}

proc note {text} {
    global report
    puts $report $text
    puts $text
}

# worst of the path ends found, as {slack startpoint endpoint}, or empty
proc worst {ends} {
    set found {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

# worst path of a group, and the count of failing endpoints when it fails
proc judge {name args} {
    global failures side
    set found [worst [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]]
    if {![llength $found]} {
        note [format "%-22s %10s   no path found" $name -]
        lappend failures "$name: no path"
        return {}
    }
    lassign $found slack start end
    note [format "%-22s %10.1f   %s -> %s" $name $slack $start $end]
    if {$slack < 0} {
        set failing [lsort -unique [lmap end [find_timing_paths -path_delay $side -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1 {*}$args] { get_full_name [get_property $end endpoint] }]]
        lappend failures [format "%s: %.1f ps, %d endpoints" $name $slack [llength $failing]]
    }
    return $found
}

note "flat $check timing of pmd_top at $corner"
note "tile netlist      $::env(FLAT_TILE_NETLIST)"
note "tile parasitics   $::env(FLAT_TILE_SPEF), read for [join $tiles {, }]"
note "top netlist       $::env(FLAT_TOP_NETLIST)"
if {$estimate} {
    note "top parasitics    $::env(FLAT_TOP_SPEF), estimated from placement"
    note "constraints       $::env(FLAT_SDC), clocks ideal"
    note "ESTIMATE: the top is placed, not routed. Its wires are placement estimates and its"
    note "clocks are ideal, because it has no clock tree yet. No figure below is a sign-off figure."
} else {
    note "top parasitics    $::env(FLAT_TOP_SPEF), extracted"
    note "constraints       $::env(FLAT_SDC), clocks propagated"
}
note ""

# whole chip
if {[llength $tiles] != 8} {
    lappend failures "[llength $tiles] tile instances, not 8"
}
note [format "%-22s %10s   %s" group "slack (ps)" "worst path"]
judge chip

# each tile, by endpoints inside it
foreach tile $tiles {
    judge $tile -to [get_cells $tile/*]
}

# the top's own endpoints
set own [concat [get_cells * -filter "ref_name != pmd_tile"] [all_outputs]]
judge top -to $own

# across each tile's edge
foreach tile $tiles {
    set inputs [get_pins $tile/* -filter "direction == input"]
    set outputs [get_pins $tile/* -filter "direction == output"]
    judge "into $tile" -through $inputs
    judge "out of $tile" -through $outputs
}

# accumulator loop of each tile
# Each window accumulator has its own adder, so the worst path between window registers of one
# tile is a loop from an accumulator to itself. The check below holds it to that. Paths end at the
# data pins, because the scan chain also joins the window registers, bit to bit.
note ""
note "accumulator loop: window register to window register, through the add and the window-change select"
foreach tile $tiles {
    set window [get_cells -quiet $tile/u_window.g_lane*.u_lane.window*]
    if {[llength $window] != 1024} {
        lappend failures "loop $tile: [llength $window] window registers, not 1024"
    }
    if {![llength $window]} {
        note [format "%-22s %10s   no window register found" "loop $tile" -]
        continue
    }
    set found [judge "loop $tile" -from $window -to [get_pins $tile/u_window.g_lane*.u_lane.window*/D]]
    if {[llength $found]} {
        set pattern {\[[0-9]+\]\$[^/]*/[A-Z]+$}
        set start [regsub $pattern [lindex $found 1] ""]
        set end [regsub $pattern [lindex $found 2] ""]
        if {$start ne $end} {
            lappend failures "loop $tile: the worst path leaves its accumulator ($start to $end)"
        }
    }
}

# worst paths in full
report_checks -path_delay $side -group_path_count 1 -fields {fanout capacitance slew} \
    > $::env(FLAT_PATHS)
set first [lindex $tiles 0]
set window [get_cells -quiet $first/u_window.g_lane*.u_lane.window*]
if {[llength $window]} {
    report_checks -path_delay $side -from $window -to [get_pins $first/u_window.g_lane*.u_lane.window*/D] \
        -fields {fanout capacitance slew} >> $::env(FLAT_PATHS)
}

# parasitics left unread
# A driver without parasitics is accepted only where its net has no load or holds a tie cell's
# constant.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unread 0
set loaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found ([0-9]+) partially} $name -> partial] && $partial > 0} {
        lappend failures "$partial drivers with parasitics on part of their net"
    }
    if {$name eq "" || [string match Found* $name]} continue
    incr unread
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        lappend failures "driver $name without parasitics is not found"
        continue
    }
    if {[get_property $driver is_port] == 0 && [string match TIE* [get_property [get_property $driver instance] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    }
}
note ""
note "$unread drivers without parasitics, $loaded of them with a load (tie cells aside)"
if {$loaded} {
    lappend failures "$loaded loaded nets without parasitics"
}

# verdict
note ""
if {[llength $failures]} {
    foreach failure $failures {
        note "fail  $failure"
    }
    note "FLAT TIMING FAIL at $corner ($check), [llength $failures] failures[expr {$estimate ? {, on estimates} : {}}]"
    close $report
    exit 1
}
note "FLAT TIMING PASS at $corner ($check)[expr {$estimate ? {, on estimates} : {}}]"
close $report
