export DESIGN_NAME = pmd_top
export DESIGN_NICKNAME = pmd_top
export PLATFORM = asap7

export TOP_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR = $(TOP_ROOT)/flow/pmd_top
export WORK_HOME ?= $(TOP_ROOT)/build/pmd_top/flow
export NUM_CORES ?= 4

# synthesis
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/pmd_top/synth/pmd_top.v
export VERILOG_FILES ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(TOP_ROOT)/constraints/pmd_top.func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export POST_SYNTH_TCL = $(TOP_FLOW_DIR)/post_synth.tcl

# hardened tile and SRAM views
export TILE_BUILD_DIR ?= $(TOP_ROOT)/build/pmd_tile
export TILE_LEF ?= $(TILE_BUILD_DIR)/views/pmd_tile.lef
export TILE_LIB ?= $(TILE_BUILD_DIR)/views/pmd_tile_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(TILE_LIB)

# floorplan and pins
export TOP_CHANNEL = 11.664
export TOP_MERGE_GAP = 10.8
export TOP_BACK_GAP = 2.16
export TOP_STACK_GAP = 2.16
export TOP_PIN_LAYER_H = M6
export TOP_PIN_LAYER_V = M7
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl

# macro placement, fences and blockages
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/channels.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/grid_check.tcl
export TOP_MESH_PITCH = 12.0
export TOP_UPPER_PITCH = 6.0

# placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/common/constraints.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_place.tcl
# The readout's 1,380 um2 of cells must stay in the centre gap, the south middle channel and the
# channel between the gathers, 2,670 um2 together. At 0.45 the placer spread a third of them to the
# ends of the band, and their wires back to the centre overflowed the channel crossings.
export PLACE_DENSITY = 0.52
export SCAN_BAND_ROWS = 10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
