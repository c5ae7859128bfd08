# Top steps after the tap cells

source $::env(LEVEL_DIR)/regions.tcl
source $::env(LEVEL_DIR)/clock_select.tcl
