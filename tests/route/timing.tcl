# Routed timing of one mode and corner

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# Load the routed level with the corner's libraries
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set level [[ord::get_db_block] getName]
puts "timing.tcl: $level in $mode at the $corner corner"

# Read the mode's constraints and keep what they report
# Every warning that an object was not found, or that a command was left with
# nothing to act on, is a miss.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} error]
set messages [sta::redirect_string_end]
puts $messages
set misses 0
foreach line [split $messages "\n"] {
  if {[regexp {^\[WARNING [A-Z]+-[0-9]+\] .*( not found| does nothing)} $line]} {
    puts "route-check sdc: $mode $line"
    incr misses
  }
}
if {$failed} {
  puts "route-check sdc: $mode read_sdc stopped: $error"
  incr misses
}

# Read the routed parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CHECK_SPEF)

# List the unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    puts "route-check unconstrained: $mode $pin"
    incr unconstrained
  }
}
if {![regexp {There (is|are) ([0-9]+) unconstrained endpoint} $report -> verb stated]} {
  set stated 0
}
if {$stated != $unconstrained} {
  puts "route-check unconstrained: $mode check_setup states $stated, lists $unconstrained"
  set unconstrained [expr {max($stated, $unconstrained)}]
}

# Write the worst slacks and paths
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format end > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(CHECK_PATHS)
report_checks -path_delay min_max -digits 3 >> $::env(CHECK_PATHS)
puts [format "route-check timing %s %s %s setup %.3f hold %.3f unconstrained %d sdc %d" \
  $level $mode $corner $setup $hold $unconstrained $misses]
