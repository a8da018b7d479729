# The grade takes the base tile's settings and scripts and changes only its build and constraints.
grade := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export WORK_HOME ?= $(grade)/build/pmd_tile_1200/flow
export SYNTH_NETLIST_FILES ?= $(grade)/build/pmd_tile_1200/synth/pmd_tile.v

include $(grade)/flow/pmd_tile/config.mk

# synthesis
export SDC_FILE = $(grade)/constraints/pmd_tile_1200.func.sdc
