# Port figures of the top at one corner: flat (both netlists and their parasitics), from the top's
# timing model in a wrapper (model), or from that model without the chip's derates (bare). Every
# port of an interface gets a zero delay against its clock at the port, so each slack is the room
# that the block leaves outside its pins.
set corner $::env(PORTS_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PORTS_PLATFORM)
set kind $::env(PORTS_KIND)

set interfaces {
    particle clk {part_valid part_data0* part_data1* part_keep* part_last} {part_ready}
    readout clk {rd_ready} {rd_valid rd_data* rd_last}
    field_bus clk {fb_in_valid fb_in_data*} {fb_out_valid fb_out_data*}
    apb pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}
}

# ports of the top, from its netlist
set text [read [open $::env(PORTS_TOP_NETLIST)]]
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text]

if {$kind eq "flat"} {
    set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $dated {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
    read_verilog $::env(PORTS_TILE_NETLIST)
    read_verilog $::env(PORTS_TOP_NETLIST)
    link_design pmd_top
} else {
    # the model in a wrapper of the same ports
    read_liberty $::env(PORTS_MODEL)
    set wrapper [file join $::env(PORTS_DIR) pmd_top_wrapper_$corner.v]
    set names {}
    set body {}
    set connections {}
    foreach {line direction range name} $declarations {
        lappend names $name
        lappend body "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set file [open $wrapper w]
    puts $file "module pmd_top_wrapper ([join $names {, }]);"
    puts $file [join $body "\n"]
    puts $file "  pmd_top u_top ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design pmd_top_wrapper
}

# clocks, uncertainty, loads and derates of the constraints
# The model's setup and hold arcs hold the derates already, and a derate never scales a check. Its
# clock-to-output arcs are delays, which the chip derates as any cell's, so the model gets the
# constraints' derates too, all but those of the memories that only the flat design holds.
set ::clock_tree_built 1
foreach line [split [read [open $::env(PORTS_SDC)]] "\n"] {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {create_clock set_clock_uncertainty set_load set_timing_derate}} continue
    if {$kind ne "flat" && [string match *get_lib_cells* $line]} continue
    if {$kind eq "bare" && $command eq "set_timing_derate"} continue
    eval $line
}
set_propagated_clock [all_clocks]

if {$kind eq "flat"} {
    read_spef $::env(PORTS_TOP_SPEF)
    foreach tile [lsort [lmap cell [get_cells * -filter "ref_name == pmd_tile"] { get_full_name $cell }]] {
        read_spef -path $tile $::env(PORTS_TILE_SPEF)
    }
}

proc worst {args} {
    set found {}
    foreach end [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

set report [open $::env(PORTS_OUT) w]
set failures 0
proc note {interface direction check found} {
    global report kind corner failures
    if {![llength $found]} {
        puts $report [join [list $kind $corner $interface $direction $check - - -] "\t"]
        incr failures
        return
    }
    lassign $found slack start end
    puts $report [join [list $kind $corner $interface $direction $check [format %.1f $slack] $start $end] "\t"]
}

# inputs first, with the outputs free, then outputs with the inputs free, so that no path runs
# from port to port
foreach {interface clock inputs outputs} $interfaces {
    set ports [get_ports $inputs]
    set_input_delay 0 -clock $clock $ports
    note $interface in setup [worst -path_delay max -from $ports -to [get_clocks $clock]]
    note $interface in hold [worst -path_delay min -from $ports -to [get_clocks $clock]]
    unset_input_delay -clock $clock $ports
}
foreach {interface clock inputs outputs} $interfaces {
    set ports [get_ports $outputs]
    set_output_delay 0 -clock $clock $ports
    note $interface out setup [worst -path_delay max -from [get_clocks $clock] -to $ports]
    note $interface out hold [worst -path_delay min -from [get_clocks $clock] -to $ports]
    unset_output_delay -clock $clock $ports
}
close $report
exit [expr {$failures > 0}]
