source [file dirname [info script]]/checks.tcl
check_constraints_match $::env(CONSTRAINTS_SDC)
check_timed
