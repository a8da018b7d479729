# The grade takes the base top's settings and scripts and changes only its builds and constraints.
grade := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export WORK_HOME ?= $(grade)/build/pmd_top_1200/flow
export SYNTH_NETLIST_FILES ?= $(grade)/build/pmd_top_1200/synth/pmd_top.v
export SDC_FILE ?= $(grade)/constraints/pmd_top_1200.func.sdc
export TILE_BUILD_DIR ?= $(grade)/build/pmd_tile_1200

include $(grade)/flow/pmd_top/config.mk
