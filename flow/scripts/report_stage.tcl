# Timing of one saved stage in one mode and corner

set mode $::env(SIGNOFF_MODE)
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
set out $::env(REPORT_DIR)
file mkdir $out

# Load the stage with one corner's libraries
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/via_rc.tcl

# Take wires from the final extraction once routed, else from placement
if {[string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Write the summary, the worst paths and the clock arrivals
set name ${stage}_${mode}_$corner
set summary [open $out/$name.txt w]
puts $summary "stage $stage mode $mode corner $corner"
puts $summary "setup_wns [format %.3f [worst_slack -max]] setup_tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_wns [format %.3f [worst_slack -min]] hold_tns [format %.3f [total_negative_slack -min]]"
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/${name}_setup.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/${name}_hold.txt
report_clock_latency -digits 3 > $out/${name}_latency.txt
report_clock_skew -digits 3 > $out/${name}_skew.txt
report_design_area > $out/${name}_area.txt
puts "report_stage.tcl: [exec cat $out/$name.txt]"
