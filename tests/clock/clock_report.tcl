# Clock insertion and skew per clock

source [file join [file dirname [info script]] load_design.tcl]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set level $::env(CHECK_LEVEL)
set out [open $::env(CHECK_OUT) a]

# Late arrival of a clock's rising edge at a pin
# The pin property would also take data that reaches a gated clock, so only
# paths tagged with the clock count. Path arrivals come in seconds.
proc clock_arrival {pin clock} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp " $clock \\^ \\(clock" [$path tag]]} {
        set time [expr {[$path arrival] * 1e9}]
        if {$arrival eq "" || $time > $arrival} { set arrival $time }
      }
    }
    $iterator finish
  }
  return $arrival
}

# Write one line of figures for a set of clock pins
proc report_sinks {out head clock scope pins {quiet 0}} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} {
    if {!$quiet} { puts "clock_report.tcl: no timed sinks in $head $scope" }
    return
  }
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals { set total [expr {$total + $arrival}] }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set line [format "%s %s sinks %d min %.3f max %.3f mean %.3f skew %.3f %s" $head $scope [llength $arrivals] \
    $low $high [expr {$total / [llength $arrivals]}] [expr {$high - $low}] $::clock_state]
  puts $out $line
  puts "clock_report.tcl: $line"
}

# Take every flop and SRAM clock pin of each clock
# Lockup latches are left out, and so are the flops that generate a clock,
# whose delay is already part of that clock's insertion.
foreach clock {core_clk cfg_clk smp_clk scan_clk} {
  if {![llength [get_clocks -quiet $clock]]} continue
  set pins {}
  foreach pin [all_registers -edge_triggered -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    set generator 0
    foreach pattern $::env(CHECK_GENERATORS) {
      if {[string match $pattern $name]} { set generator 1 }
    }
    if {$generator} {
      puts "clock_report.tcl: $clock at the generator $name [format %.3f [clock_arrival $pin $clock]] ns, not counted"
    } else {
      lappend pins $pin
    }
  }
  set head "clock $level $mode $corner $clock"
  report_sinks $out $head $clock block $pins

  # Report each partition instance on its own at the top
  set names [lmap pin $pins { get_full_name $pin }]
  set parts [get_cells -quiet -filter "ref_name == eq_part"]
  foreach part $parts {
    set name [get_full_name $part]
    set inside [lsearch -all -inline -glob $names "$name/*"]
    if {[llength $inside]} {
      report_sinks $out $head $clock $name [get_pins $inside]
    }
  }

  # Split the sinks into flops and SRAM clock pins
  set flops {}
  set srams {}
  foreach pin $pins name $names {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams $name
    } else {
      lappend flops $name
    }
  }
  foreach kind {flops srams} {
    set members [set $kind]
    set group "group $level $mode $corner $clock"
    if {[llength $members]} {
      report_sinks $out $group $clock "block $kind" [get_pins $members] 1
    }
    foreach part $parts {
      set name [get_full_name $part]
      set inside [lsearch -all -inline -glob $members "$name/*"]
      if {[llength $inside]} {
        report_sinks $out $group $clock "$name $kind" [get_pins $inside] 1
      }
    }
  }

  # Arrival at each partition's clock pin, taken at the first cells inside it
  # The pin is hierarchical in the flat netlist and has no timing vertex.
  foreach part $parts {
    set name [get_full_name $part]
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        lappend loads $pin
      }
    }
    report_sinks $out "pin $level $mode $corner $clock" $clock "$name clk" $loads
  }
}

# Latency of the forwarded clock at its output port
# Whichever clock the constraints put on the port is reported by its own name.
set port [get_ports -quiet cfg_clk_o]
if {[llength $port]} {
  set latest ""
  foreach vertex [[sta::get_port_pin $port] vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {\^max (\S+) \^ \(clock} [$path tag] -> clock]} {
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $clock $time] }
      }
    }
    $iterator finish
  }
  if {$latest eq ""} {
    puts "clock_report.tcl: no clock reaches cfg_clk_o in $level $mode $corner"
  } else {
    set line [format "port %s %s %s %s cfg_clk_o port arrival %.3f %s" $level $mode $corner [lindex $latest 0] \
      [lindex $latest 1] $::clock_state]
    puts $out $line
    puts "clock_report.tcl: $line"
  }
}
close $out
