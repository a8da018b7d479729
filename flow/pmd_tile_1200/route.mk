grade_flow := $(dir $(lastword $(MAKEFILE_LIST)))

# the base's routing stage over the grade's clock stage, read again for the same reason
include $(grade_flow)clock.mk
include $(grade_flow)../pmd_tile/route.mk
include $(grade_flow)clock.mk
