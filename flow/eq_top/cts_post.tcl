# Top steps after the clock tree

source $::env(LEVEL_DIR)/clock_taps.tcl
source $::env(FLOW_SCRIPTS)/cts_post.tcl
