include $(dir $(lastword $(MAKEFILE_LIST)))clock.mk

# global route
export PRE_GLOBAL_ROUTE_TCL = $(project)/flow/pmd_tile/constraints_built.tcl

# final report
export POST_FINAL_REPORT_TCL = $(project)/flow/pmd_tile/final_figures.tcl
