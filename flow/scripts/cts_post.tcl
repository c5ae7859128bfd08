# Constraints and repair after the clock tree

# Read the constraints again now that the tree exists, so that every port
# budget counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_SCRIPTS)/via_rc.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
