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

# List what check_setup finds unconstrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set listed {}
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend listed $pin
  }
}
if {![regexp {There (is|are) ([0-9]+) unconstrained endpoint} $report -> verb stated]} {
  set stated 0
}

# Find the forwarded clocks
# An output port that is the source of a generated clock carries a clock, not
# data, so it needs no output delay.
set forwarded {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  foreach source [get_property $clock sources] {
    if {[get_property -quiet $source direction] eq "output"} {
      dict set forwarded [get_full_name $source] [get_name $clock]
    }
  }
}

# Tell whether every path to a pin is bounded by set_max_delay
# Such a pin is fed from an asynchronous input without a clock, so the timer
# sees no clocked arrival there, yet the bound times it. Each startpoint is
# asked on its own, because a bounded path hides an unbounded one beside it.
proc bounded {pin} {
  set worst ""
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    foreach end [find_timing_paths -from $start -to $pin -path_delay max -unconstrained] {
      if {[$end is_unconstrained]} {
        return ""
      }
      if {![$end is_path_delay]} continue
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Sort the listed endpoints
# Only a forwarded clock, an input that no cell reads and a pin bounded by
# set_max_delay are accepted. Every other listed endpoint is unconstrained.
set block [ord::get_db_block]
set unconstrained 0
foreach pin $listed {
  set bterm [$block findBTerm $pin]
  if {[dict exists $forwarded $pin]} {
    set clock [dict get $forwarded $pin]
    set port [get_ports $pin]
    set early [get_property $port arrival_min_rise]
    set late [get_property $port arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
      puts [format "route-check accepted: %s %s clock output of %s, rise at %.3f to %.3f ns" \
        $mode $pin $clock $early $late]
      continue
    }
    puts "route-check unconstrained: $mode $pin clock output that $clock does not reach"
    incr unconstrained
    continue
  }
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"
      && [llength [[$bterm getNet] getITerms]] == 0 && [llength [[$bterm getNet] getBTerms]] == 1} {
    puts "route-check accepted: $mode $pin unread input"
    continue
  }
  if {$bterm eq "NULL" && [llength [get_pins -quiet $pin]] == 1} {
    set slack [bounded [get_pins $pin]]
    if {$slack ne ""} {
      puts [format "route-check accepted: %s %s bounded by set_max_delay, slack %.3f ns" $mode $pin $slack]
      continue
    }
  }
  puts "route-check unconstrained: $mode $pin"
  incr unconstrained
}
if {$stated != [llength $listed]} {
  puts "route-check unconstrained: $mode check_setup states $stated, lists [llength $listed]"
  set unconstrained [expr {max($unconstrained, 1)}]
}

# Write the worst slacks and paths
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format end > $::env(CHECK_PATHS)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(CHECK_PATHS)
report_checks -path_delay min_max -digits 3 >> $::env(CHECK_PATHS)
puts [format "route-check timing %s %s %s setup %.3f hold %.3f unconstrained %d sdc %d" \
  $level $mode $corner $setup $hold $unconstrained $misses]
