source $::env(TOP_FLOW_DIR)/checks.tcl

# every supply pin on a net, each net one connected grid, blocks where planned
check_supplies
check_top_macros
