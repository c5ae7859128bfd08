# Placement timing of one mode at the slow corner

set mode $::env(SIGNOFF_MODE)
set out $::env(REPORT_DIR)
file mkdir $out

# Load the placed design
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the summary and the worst paths
set summary [open $out/$mode.txt w]
puts $summary "mode $mode"
puts $summary "setup_wns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns [format %.3f [total_negative_slack -max]]"
puts $summary "setup_failing [sta::endpoint_violation_count max]"
close $summary
report_checks -path_delay max -group_path_count 20 -format end > $out/${mode}_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/${mode}_paths.txt
report_design_area > $out/${mode}_area.txt
puts "report_place.tcl: [exec cat $out/$mode.txt]"
