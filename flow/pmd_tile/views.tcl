# libraries of the one corner
set code [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
# The dates are those of the flow's lists, which the layout was repaired against. The kit also
# holds a later SIMPLE_RVT_FF, which a pattern on the date would load over the first at the fast
# corner.
set dated {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
# SLVT is read only where VIEW_VTS names it, for a layout that holds SLVT cells.
set vts [expr {[info exists ::env(VIEW_VTS)] ? $::env(VIEW_VTS) : {RVT LVT}}]
foreach vt $vts {
    dict for {group date} $dated {
        read_liberty $::env(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date
    }
}
read_db $::env(VIEW_DB)

# parasitics
set name pmd_tile_$::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_PLATFORM)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/$name.spef
read_spef $::env(VIEW_DIR)/$name.spef

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# timing model and abstract
write_timing_model -library_name $name -cell_name pmd_tile $::env(VIEW_DIR)/$name.lib
if {$::env(VIEW_CORNER) eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pmd_tile.lef
}
