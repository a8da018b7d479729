# The grade takes the base top's settings and scripts, with its own builds, constraints and the
# settings below.
grade := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export WORK_HOME ?= $(grade)/build/pmd_top_1200/flow
export SYNTH_NETLIST_FILES ?= $(grade)/build/pmd_top_1200/synth/pmd_top.v
# The clock and route stages read the base's settings first, whose default would otherwise stand, so
# the grade's constraints are set outright.
export SDC_FILE = $(grade)/constraints/pmd_top_1200.func.sdc
export TILE_BUILD_DIR ?= $(grade)/build/pmd_tile_1200

include $(grade)/flow/pmd_top/config.mk

# power grid
# M6 straps over the tiles at half the mesh pitch, every second one on a mesh strap's place. At the
# grade's loads the tiles dropped 2.66% at the floorplan with the mesh pitch alone, most of it in the
# vias down to their M5 straps. The M7 straps move by 4.7 um, so that none straddles a tile edge and
# the last stands 1.9 um from the east edge. Where one straddled the east edge of u_tile1 and u_tile5,
# the tiles' and the mesh's vias to it broke the V6 spacing in 80 places. At 1.2 um the last VSS strap
# came within 0.07 um of the die edge, and the field bus output pins beside it broke the M7 and V6
# spacing in 27.
export TOP_TILE_M6_PITCH = 6.0
export TOP_TILE_M6_WIDTH = 0.288
export TOP_M7_OFFSET = 5.7
export POST_PDN_TCL = $(grade)/flow/pmd_top_1200/post_pdn.tcl
# Over the bricks every second M6 strap is cut out, for the read data and ghost fields that cross them
# on M6. The bricks then dropped 1.06 to 1.16% VDD at the floorplan, against 0.64 to 0.84%, well below
# the previous banks' 2.0%.
# Revision B keeps one M6 strap in four over the bricks (48 um), where every M6 track over u_brick5
# was taken by the read data at y 140 to 170 um. On the same settings the first route's M6 overflow
# went from 94 to 69 tracks, and the top's worst drop stayed at 2.32% (the previous banks).
export TOP_BRICK_M6_PITCH = 48.0

# placement
# The bricks' read data leaves their pins in the lowest 37 um of the band, where the merges' ghost fields
# and the outer bricks' read data already fill M6 over the inner brick. With each gather above that
# height, the read data climbs on M5 and M7 and crosses on the M6 rows above, which were half empty.
export TOP_GATHER_FLOOR = 42
# The feeder's issue stage is fenced at the foot of the north middle channel, 12 um high, so that its
# bits reach the port channels below the tiles' link pins. Left free it sat high in the channel, and
# its buffered bits crossed the pin zone: 26 to 29 tracks of the first route there.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(grade)/flow/pmd_top_1200/issue_stage.tcl
export TOP_ISSUE_HEIGHT = 12

# Vt flavours
# Synthesis maps in RVT and LVT. The router's repair may swap cells on failing paths to SLVT from
# placement on, so every stage loads all three.
export ASAP7_USE_VT = RVT LVT SLVT

# spare cells
# The plan's groups are placed at the end of the power grid step, before any logic; see
# scripts/spare_plan.py.
export SPARE_PLAN = $(grade)/flow/pmd_top_1200/spares.tsv
