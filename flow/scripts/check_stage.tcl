# Floorplan check of a saved stage

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(FLOW_ROOT)/flow/check_floorplan.tcl
