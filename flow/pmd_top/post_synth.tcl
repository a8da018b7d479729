source $::env(TOP_FLOW_DIR)/checks.tcl

# every constraint matches, every endpoint is timed
check_constraints_match $::env(CONSTRAINTS_SDC)
check_timed
check_tile_insertion $::env(TILE_LIB)
