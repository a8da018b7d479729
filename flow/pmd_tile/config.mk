export DESIGN_NAME = pmd_tile
export DESIGN_NICKNAME = pmd_tile
export PLATFORM = asap7

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
common := $(project)/flow/common
export WORK_HOME ?= $(project)/build/pmd_tile/flow

# synthesis
export SYNTH_NETLIST_FILES ?= $(project)/build/pmd_tile/synth/pmd_tile.v
export SDC_FILE = $(project)/constraints/pmd_tile.func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export POST_SYNTH_TCL = $(common)/post_synth.tcl

# floorplan
export TILE_UTILIZATION = 58
export TILE_ASPECT = 2
export TILE_CORE_MARGIN = 0.54 1.08
export TILE_DIE_GRID = 0.432 2.16
# outline of release 1.0, which the gated netlist of 1.1 fills to 57% when placed
export TILE_DIE = 57.888 116.640
export TILE_PIN_CORNER = 2
export TILE_PIN_TRACKS = 3
export PRE_FLOORPLAN_TCL = $(common)/floorplan.tcl
export FOOTPRINT_TCL = $(common)/pins.tcl
export POST_FLOORPLAN_TCL = $(common)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# power grid
export PDN_TCL = $(common)/pdn.tcl
export POST_PDN_TCL = $(common)/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.66
export SCAN_CHAINS = 4
export SCAN_BAND_ROWS = 10
export PRE_GLOBAL_PLACE_TCL = $(common)/constraints.tcl
export POST_GLOBAL_PLACE_TCL = $(common)/post_global_place.tcl
