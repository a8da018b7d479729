source $::env(TOP_ROOT)/flow/common/checks.tcl

# every supply pin on a net, and each net one connected grid
check_supplies
