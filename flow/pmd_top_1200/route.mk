# the base's routing stage, then the grade's settings over it
grade_dir := $(dir $(lastword $(MAKEFILE_LIST)))
include $(grade_dir)../pmd_top/route.mk
include $(grade_dir)clock.mk
