# read-back of hand-off views in the timer, for the one corner CHECK_CORNER
set corner $::env(CHECK_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(CHECK_PLATFORM)
set found {}

proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# kit libraries, only where a netlist is linked
if {[setting CHECK_NETLIST] ne ""} {
    set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $dated {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date
        }
    }
}
foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
}

# the view's own cell
if {[setting CHECK_CELL] ne ""} {
    set cell [get_lib_cells -quiet */[setting CHECK_CELL]]
    if {$cell eq ""} {
        error "no cell [setting CHECK_CELL] in [setting CHECK_LIBS]"
    }
    set pins [get_lib_pins -quiet */[setting CHECK_CELL]/*]
    if {![llength $pins]} {
        error "cell [setting CHECK_CELL] has no pins"
    }
    lappend found "cell [setting CHECK_CELL] with [llength $pins] pins"
}

# netlist, every leaf bound to a library cell
if {[setting CHECK_NETLIST] ne ""} {
    read_verilog [setting CHECK_NETLIST]
    link_design [setting CHECK_TOP]
    set unbound {}
    foreach instance [get_cells *] {
        if {[get_lib_cells -quiet -of_objects $instance] in {"" NULL}} {
            lappend unbound "[get_full_name $instance] ([get_property $instance ref_name])"
        }
    }
    if {[llength $unbound]} {
        error "[llength $unbound] instances without a library cell, first [lrange $unbound 0 4]"
    }
    lappend found "[llength [get_cells *]] instances, [llength [get_ports *]] ports, all bound"
}

# parasitics, every loaded net annotated
# A driver without parasitics is accepted only where its net has no load or holds a tie cell's constant.
if {[setting CHECK_SPEF] ne ""} {
    read_spef [setting CHECK_SPEF]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing 0
    set unloaded 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {[regexp {^Found ([0-9]+) partially} $name -> partial] && $partial > 0} {
            error "$partial drivers with parasitics on part of their net"
        }
        if {$name eq "" || [string match Found* $name]} continue
        incr unloaded
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "driver $name without parasitics is not found"
        }
        if {![get_property $driver is_port] && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr missing
            incr unloaded -1
        }
    }
    if {$missing} {
        error "$missing loaded nets without parasitics"
    }
    lappend found "parasitics on every loaded net, $unloaded drivers without a load or tied left out"
}

# constraints of each mode, where a name that matches nothing fails
foreach sdc [setting CHECK_SDC] {
    with_output_to_variable messages [list read_sdc $sdc]
    set warnings [regexp -all -inline -line {^Warning.*$} $messages]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings reading $sdc, first [lindex $warnings 0]"
    }
    lappend found "[file tail $sdc] read"
}

puts "READ BACK PASS $corner: [join $found {, }]"
