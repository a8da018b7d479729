set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(VIEW_PLATFORM)

# libraries of the one corner
# The dates are those of the flow's lists. The kit also holds a later SIMPLE_RVT_FF, which the
# layout was not repaired against.
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $dated {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date
    }
}

# The memories have a typical view only, for every corner. The constraints derate them by 10%.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(VIEW_TILE_LIB)
read_db $::env(VIEW_DB)

# parasitics
set name pmd_top_$corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/$name.spef
read_spef $::env(VIEW_DIR)/$name.spef

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# timing model and abstract
write_timing_model -library_name $name -cell_name pmd_top $::env(VIEW_DIR)/$name.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pmd_top.lef
}
