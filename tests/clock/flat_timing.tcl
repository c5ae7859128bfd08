# Setup and hold across the hierarchy

source [file join [file dirname [info script]] load_design.tcl]
set out [open $::env(CHECK_OUT) a]

# Write the worst slacks and the worst paths
set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "timing %s %s %s setup_wns %.3f hold_wns %.3f setup_failing %d hold_failing %d %s" \
  $::env(CHECK_LEVEL) $::env(CHECK_MODE) $::env(CHECK_CORNER) $setup $hold \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] $::clock_state]
puts $out $line
close $out
puts "flat_timing.tcl: $line"
set paths $::env(CHECK_PATHS)
report_checks -path_delay max -group_path_count 5 -format end > $paths
report_checks -path_delay min -group_path_count 5 -format end >> $paths
report_checks -path_delay min_max -digits 3 >> $paths
