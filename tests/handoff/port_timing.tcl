# Port paths of a routed level

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
puts "port_timing.tcl: $::env(CHECK_LEVEL) loaded"

# Disable the inputs that the mode holds constant
# This timer merges the slew of a pin held by set_case_analysis into the
# output of its cell (a mux select behind a weak driver added 20 ps to a reset
# path), where the view's writer does not. Disable them before anything is
# timed, since the delays are not recalculated afterwards.
set constant {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend constant $pin
  }
}
if {[llength $constant]} {
  set_disable_timing $constant
}
puts "port_timing.tcl: [llength $constant] constant inputs disabled"

# Leave out the clock sources
# The comparison reads clock paths from an edge at time 0, so refuse any
# clock whose first edge lies elsewhere.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
  set edges [$clock waveform]
  if {[llength $edges] && abs([lindex $edges 0]) > 1e-15} {
    error "port_timing.tcl: [get_name $clock] has its first edge at [lindex $edges 0] s"
  }
}

# Leave out the paths from inputs to outputs
# The view gives them as combinational arcs, which are not compared, and in a
# path group they crowd out the register paths of the same port.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend data_inputs $port
  }
}
proc cut_feedthroughs {} {
  if {[llength $::data_inputs]} {
    set_false_path -from $::data_inputs -to [all_outputs]
  }
}
cut_feedthroughs

# Write the paths from each input to every endpoint, and the worst paths to
# each output, by edge
# An input's arc is its worst endpoint by data arrival less the capturing
# clock's latency, which is not the order of slack where a set_max_delay
# -ignore_clock_latency constrains the port: the resets' three paths of least
# slack left out the one that sets their arc. So every endpoint of an input is
# reported (at most a few hundred in any mode).
set out $::env(CHECK_PATHS)
file delete $out
set count 0
set all_endpoints 1000000
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  foreach edge {rise fall} {
    foreach delay {max min} {
      set file [open $out a]
      puts $file "#from $name $edge $delay"
      close $file
      report_checks -${edge}_from $port -path_delay $delay -group_path_count $all_endpoints -endpoint_path_count 1 \
        -format json >> $out
    }
  }
  incr count
}
# Drop the exceptions to outputs
# A clock-to-output arc does not depend on them, and the view keeps the arcs
# of outputs that a mode sets false (scan_out in the functional modes).
unset_path_exceptions -to [all_outputs]
cut_feedthroughs
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach delay {max min} {
      set file [open $out a]
      puts $file "#to $name $edge $delay"
      close $file
      report_checks -${edge}_to $port -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
        -format json >> $out
    }
  }
  incr count
}
puts "port_timing.tcl: paths of $count ports in $out"
