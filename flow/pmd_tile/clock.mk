include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# corners
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# resizing
export PRE_RESIZE_TCL = $(project)/flow/pmd_tile/scan_outputs.tcl

# repair margins
# Hold is repaired to 5 ps at both corners. The top's flat timing can read hold inside a tile a
# few picoseconds worse than the tile's own timing does, and the margin leaves room for that.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# clock tree
export PRE_CTS_TCL = $(project)/flow/pmd_tile/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(project)/flow/pmd_tile/post_cts.tcl
