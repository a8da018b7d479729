set platform $::env(SDC_PLATFORM)

# every corner at once, so that the reference pin of each port budget is the one nearest the mean
# clock arrival at all three
define_corners slow typical fast

# The written constraints name every library read in their header. SLVT is read only where SDC_VTS
# asks for it, so that the constraints of a layout without SLVT cells stay as they were.
set vts [expr {[info exists ::env(SDC_VTS)] ? $::env(SDC_VTS) : {RVT LVT}}]
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach {corner code} {slow SS typical TT fast FF} {
    foreach vt $vts {
        dict for {group date} $dated {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date
        }
    }
    foreach lib [split [string map [list @ $corner] $::env(SDC_MACRO_LIBS)]] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SDC_DB)

# every cell but taps and fillers in a library read
set masters [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        dict set masters [$master getName] 1
    }
}
set unbound {}
foreach name [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$name]]} {
        lappend unbound $name
    }
}
if {[llength $unbound]} {
    error "no library cell among $vts and SDC_MACRO_LIBS for [join [lsort $unbound] {, }]"
}
foreach corner {slow typical fast} {
    read_spef -corner $corner [string map [list @ $corner] $::env(SDC_SPEF)]
}

# constraints after the tree, written out with every object and budget resolved
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
