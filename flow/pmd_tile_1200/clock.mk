grade_flow := $(dir $(lastword $(MAKEFILE_LIST)))

# The base's clock stage reads the base's settings again, so the grade's are read before it, for
# the build folders, and after it, for the constraints.
include $(grade_flow)config.mk
include $(grade_flow)../pmd_tile/clock.mk
include $(grade_flow)config.mk

# repair margins
# Repaired to the base's 5 ps, the grade's tile kept 4.1 ps of hold at FF in sign-off, on scan
# paths inside the chains. The top's flat timing reads hold inside a tile up to 6 ps worse, so the
# grade repairs to 10 ps, which left 8.4 ps in sign-off (the base tile kept 9.3 ps).
export HOLD_SLACK_MARGIN = 10

# clock stage
# After the tree the multiplies miss by up to 80 ps. The cells on the failing paths go to SLVT at
# their size, in place of the base's setup buffers and rebuilt cones, and the stage then repairs
# hold as the base does.
export POST_CTS_TCL = $(grade)/flow/pmd_tile_1200/power_post_cts.tcl
