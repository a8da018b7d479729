include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# corners, with the memories' typical views and the tile's own view of each corner
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                      $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(TILE_BUILD_DIR)/views/pmd_tile_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                      $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(TILE_BUILD_DIR)/views/pmd_tile_fast.lib

# repair margins
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# clock tree
# Skew is bounded so that the port registers stay near the mean arrival, which the port budgets
# count from. Unbounded, the tree builder spends skew on timing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
