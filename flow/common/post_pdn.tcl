source [file dirname [info script]]/checks.tcl
check_supplies
check_macros
