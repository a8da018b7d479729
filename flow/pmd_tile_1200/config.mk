# The grade takes the base tile's settings and scripts, with its own build, constraints and density.
grade := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export WORK_HOME ?= $(grade)/build/pmd_tile_1200/flow
export SYNTH_NETLIST_FILES ?= $(grade)/build/pmd_tile_1200/synth/pmd_tile.v

include $(grade)/flow/pmd_tile/config.mk

# synthesis
export SDC_FILE = $(grade)/constraints/pmd_tile_1200.func.sdc

# placement
# At the base's density of 0.66 the placer packs the lanes above the tile's 60.8%, and the clock
# stage's repair fills them further: the first global route overflowed by one track on M4 over
# lane 2, where 75% of the area held cells. A density just over the utilization spreads them evenly.
export PLACE_DENSITY = 0.63
# Revision B places the tile with SLVT available. With RVT and LVT alone the placement's repair
# buffered the multiplies to 60.8% of the core, which left no room for the spares within 61%
# (61.1% with them); with SLVT it swaps instead, and the tile places at 60.5% with its spares.
export ASAP7_USE_VT = RVT LVT SLVT

# spare cells
# The plan's groups are placed after the power grid, before any logic; see scripts/spare_plan.py.
export SPARE_PLAN = $(grade)/flow/pmd_tile_1200/spares.tsv
export POST_PDN_TCL = $(grade)/flow/pmd_tile_1200/post_pdn.tcl
