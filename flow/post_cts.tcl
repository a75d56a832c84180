# Timing repair after the clock tree, against constraints read with the tree built

# The port delays take their reference pins from the built tree, so the
# constraints are read again once the tree exists (SDC_FILE is unset here).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] test_nets.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] supplies.tcl]
