# The flow carries the constraints on as written by write_sdc, which leaves out the derates. The
# project's file is read again, so that repair and placement time with the 5% derates.
read_sdc $::env(CONSTRAINTS_SDC)
