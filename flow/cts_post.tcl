source [file join [file dirname [info script]] clock_trunk.tcl]

# TIMING AFTER THE TREE
# The SDC is read again with the tree marked as built, so that the port
# budgets take the measured insertion delay.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
repair_timing_helper
detailed_placement
