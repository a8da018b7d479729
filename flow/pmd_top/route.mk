include $(dir $(lastword $(MAKEFILE_LIST)))clock.mk

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/constraints_built.tcl

# GDS
# The kit ships no layout of its fakeram macros, so they stay empty cells in the merged GDS.
export ADDITIONAL_GDS = $(TILE_BUILD_DIR)/flow/results/asap7/pmd_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# final report
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_figures.tcl
