set platform $::env(CLASSES_PLATFORM)
set corner $::env(CLASSES_CORNER)
set level $::env(CLASSES_LEVEL)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set routed [expr {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""}]

# libraries of the one corner, dated as in the flow's lists
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
proc read_flavour {vt} {
    global platform corner dated
    dict for {group date} $dated {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    }
}
foreach vt $::env(CLASSES_VTS) {
    read_flavour $vt
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
if {$level eq "top"} {
    read_liberty $::env(CLASSES_TILE_VIEW)
}
read_db $::env(CLASSES_DB)
source $platform/setRC.tcl

# Sign-off's functional mode holds scan_en at 0, which the constraints do unless SCAN_EN_FREE is set.
# A routed design is timed on its extracted wires with its clocks propagated.
if {$routed} {
    read_spef $::env(CLASSES_SPEF)
    set ::clock_tree_built 1
}
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(CLASSES_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# With ideal clocks a gate's enable is captured as late as its flops. The tree will clock each gate
# ahead of its flops by the insertion below it, which CLASSES_GATE_ADVANCE gives in ps, so the gate's
# clock pin is taken that much early and its flops keep their ideal edge.
if {!$routed && [info exists ::env(CLASSES_GATE_ADVANCE)]} {
    foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
        set name [get_full_name $gate]
        set_clock_latency 0 [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
        set_clock_latency -$::env(CLASSES_GATE_ADVANCE) [get_pins $name/CLK]
    }
}

# clock gate enables whose names match none of the patterns
proc other_enables {patterns} {
    set others {}
    foreach pin [get_pins */ENA] {
        set name [get_full_name $pin]
        if {[llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]] == 0} {
            lappend others $pin
        }
    }
    return $others
}

# each lane's copies of the window-change and stall selects
proc select_cells {} {
    return [get_cells {u_window.g_lane*.u_lane.take* u_window.g_lane*.u_lane.restart* u_window.g_lane*.u_lane.hold*}]
}

# path classes by level, each a script that returns find_timing_paths options, run afresh at each
# step because repair removes cells
set classes {}
if {$level eq "tile"} {
    lappend classes "accumulator loop" {list -from [get_cells u_window.g_lane*.u_lane.window*] -to [get_pins u_window.g_lane*.u_lane.window*/D]}
    lappend classes "selects, decision" {list -to [get_pins -of_objects [select_cells] -filter "direction == input"]}
    lappend classes "selects, fan-out" {list -from [select_cells]}
    lappend classes "lane products" {list -to [get_pins u_window.g_lane*.u_lane.product*/D]}
    lappend classes "window gate enables" {list -to [get_pins u_window.g_lane*.u_lane.g_group*.u_*_gate.u_icg/ENA]}
    lappend classes "other gate enables" {list -to [other_enables {u_window.*}]}
    lappend classes "record ports in" {list -from [get_ports {rec_valid* rec_data*}]}
    lappend classes "credit port out" {list -to [get_ports rec_credit]}
    lappend classes "flush ports" {list -through [get_ports {flush_*}]}
    lappend classes "control ports" {list -through [get_ports {rst deposit_end tile_idle stall}]}
} else {
    lappend classes "brick maxima gate enables" {list -to [get_pins u_readout.g_brick_sum*.u_max_gate.u_icg/ENA]}
    lappend classes "brick sum gate enables" {list -to [get_pins {u_readout.g_brick_sum*.u_low_gate.u_icg/ENA u_readout.g_brick_sum*.u_high_gate.u_icg/ENA}]}
    lappend classes "other gate enables" {list -to [other_enables {*u_max_gate* *u_low_gate* *u_high_gate*}]}
    lappend classes "brick SRAM inputs" {list -to [get_cells u_brick*.u_macro]}
    lappend classes "brick SRAM read data" {list -from [get_cells u_brick*.u_macro]}
    lappend classes "previous SRAM inputs" {list -to [get_cells u_prev*.u_macro]}
    lappend classes "previous SRAM read data" {list -from [get_cells u_prev*.u_macro]}
    lappend classes "into tile records" {list -through [get_pins {u_tile*/rec_valid* u_tile*/rec_data*}]}
    lappend classes "into tile flush_ready" {list -through [get_pins u_tile*/flush_ready]}
    lappend classes "out of tile flush" {list -through [get_pins {u_tile*/flush_valid u_tile*/flush_node* u_tile*/flush_data*}]}
    lappend classes "out of tile credits, idle" {list -through [get_pins {u_tile*/rec_credit u_tile*/tile_idle u_tile*/stall}]}
    lappend classes "feeder" {list -from [get_cells u_feeder.*] -to [get_cells u_feeder.*]}
    lappend classes "field bus stages" {list -from [get_cells u_field_bus.*] -to [get_cells u_field_bus.*]}
    lappend classes "particle link in" {list -from [get_ports {part_valid part_data* part_keep* part_last}]}
    lappend classes "particle link out" {list -to [get_ports part_ready]}
    lappend classes "readout rd_ready in" {list -from [get_ports rd_ready]}
    lappend classes "readout out" {list -to [get_ports {rd_valid rd_data* rd_last}]}
    lappend classes "readout rd_data\[106:99\]" {list -to [get_ports {rd_data[99] rd_data[100] rd_data[101] rd_data[102] rd_data[103] rd_data[104] rd_data[105] rd_data[106]}]}
    lappend classes "field bus in" {list -from [get_ports {fb_in_valid fb_in_data*}]}
    lappend classes "field bus out" {list -to [get_ports {fb_out_valid fb_out_data*}]}
    lappend classes "APB in" {list -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]}
    lappend classes "APB out" {list -to [get_ports {apb_prdata* apb_pready apb_pslverr}]}
}

set report [open $::env(CLASSES_REPORT) w]
proc note {text} {
    global report
    puts $report $text
    puts $text
}

# worst path of a class and its count of failing endpoints; a class without a path fails the run
set missing {}
proc judge {name script} {
    global side missing
    set options [uplevel #0 $script]
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$options] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    if {![llength $worst]} {
        note [format "%-28s %9s %7s   no path" $name - -]
        lappend missing $name
        return
    }
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 {*}$options]]
    lassign $worst slack start end
    note [format "%-28s %9.1f %7d   %s -> %s" $name $slack $failing $start $end]
}

# standard cells by flavour, without taps and fill, and the SLVT cells by unit
# Cells that repair added carry no unit in their names and count as repair cells.
proc flavours {} {
    set counts [dict create RVT 0 LVT 0 SLVT 0]
    set units [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
            if {$flavour eq "SL"} {
                set unit "repair cells"
                regexp {^([A-Za-z_]+?)(\[?[0-9]+\]?)?\.} [$inst getName] -> unit
                dict incr units $unit
            }
        }
    }
    return [list $counts $units]
}

proc leakage_mw {} {
    with_output_to_variable power { report_power }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> watts]} {
        error "classes: no total in the power report"
    }
    return [expr {$watts * 1e3}]
}

proc report_step {step} {
    global check corner
    lassign [flavours] counts units
    set cells [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
    note ""
    note "step $step: $check at $corner"
    note [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%); leakage %.3f mW at %s" $cells \
        [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] \
        [expr {100.0 * [dict get $counts SLVT] / $cells}] [leakage_mw] $corner]
    if {[dict size $units]} {
        note "SLVT by unit: [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] { list $unit $count }] {, }]"
    }
    note [format "%-28s %9s %7s   %s" class "slack" failing "worst path"]
    judge "all" {list}
    foreach {name script} $::classes {
        judge $name $script
    }
}

note "path classes of $level, $check at $corner, [expr {$routed ? "routed, clocks propagated" : "placed, ideal clocks"}]"
note "database    $::env(CLASSES_DB)"
note "constraints $::env(CLASSES_SDC)"
note "flavours    $::env(CLASSES_VTS)"

# steps: as placed; sizing and buffering in the base's flavours; swaps to SLVT alone; more swaps to SLVT
# until every path keeps CLASSES_SLVT_MARGIN ps; hold repair to CLASSES_HOLD_MARGIN ps
foreach step $::env(CLASSES_STEPS) {
    switch $step {
        placed {}
        repaired {
            set_dont_use $::env(CLASSES_DONT_USE)
            repair_design
            repair_timing -setup
        }
        slvt {
            read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
            read_flavour SLVT
            set_dont_use $::env(CLASSES_DONT_USE)
            repair_timing -setup -sequence vt_swap
        }
        slvt_margin {
            repair_timing -setup -sequence vt_swap -setup_margin $::env(CLASSES_SLVT_MARGIN)
        }
        hold {
            set_dont_use $::env(CLASSES_DONT_USE)
            repair_timing -hold -hold_margin $::env(CLASSES_HOLD_MARGIN)
        }
        default { error "classes: unknown step $step" }
    }
    report_step $step
    if {[info exists ::env(CLASSES_SAVE)] && $step ni {placed hold}} {
        write_db $::env(CLASSES_SAVE)/$step.odb
    }
}

close $report
if {[llength $missing]} {
    error "classes: no path in [join $missing {, }]"
}
