# The SDC of the last stage lacks the derates, so the project's file is read again, with port
# delays from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
