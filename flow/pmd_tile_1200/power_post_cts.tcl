# SLVT on the failing paths
# The multiplies miss after the tree by up to 80 ps. The base's repair closes them with buffers,
# rebuilt cones and larger cells, and sizes all cells together while doing so. Here the cells on
# the failing paths alone go to SLVT at their size first, until each path keeps 10 ps for routing;
# flops, clock gates and spares keep their cells. Hold is then repaired as in the base.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set swapped 0
for {set round 0} {$round < 30} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 10] {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            set master [get_property $cell ref_name]
            if {[string match spare_* [get_full_name $cell]]} continue
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} continue
            if {[regexp {^(SDF|DFF|ICG|TIE)} $master]} continue
            dict set cells [get_full_name $cell] ${stem}SL
        }
    }
    if {![dict size $cells]} break
    dict for {name master} $cells {
        replace_cell [get_cells $name] $master
        incr swapped
    }
}
puts "power: $swapped cells on failing paths swapped to SLVT in $round rounds"

# hold at both corners, and setup only where the swaps left a miss
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing_helper
} else {
    repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
