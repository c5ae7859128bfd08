# Stage sizes of the clock-select cells on sign-off's parasitics

# Read one corner's libraries, both levels and their parasitics
foreach lib $::env(SIZE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SIZE_NETLISTS) {
  read_verilog $netlist
}
link_design eq_top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
foreach {scope spef} $::env(SIZE_SPEFS) {
  if {$scope eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $scope $spef
  }
}

# The timed run takes the late delays at the slow corner and the early ones at the fast corner
set kind [expr {$::env(SIZE_CORNER) eq "fast" ? "min" : "max"}]

# Pin or port by name
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "size_search.tcl: no pin $name"
  }
  return $pin
}

# Read the paths: one line each, its name, whether it starts at a register's clock pin, then its pins
set paths {}
set file [open $::env(SIZE_PATHS)]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  set pins {}
  foreach name [lrange $line 2 end] {
    lappend pins [find_pin $name]
  }
  lappend paths [list [lindex $line 0] [lindex $line 1] $pins]
}
close $file

# Rise and fall arrival at a path's end for a rising start edge and a falling one
# Each edge's delay is taken in whole picoseconds, as the simulator applies the
# SDF file's four-digit values, beside the exact sum.
proc walk {kind register pins} {
  set whole {rise 0 fall 0}
  set exact {rise 0.0 fall 0.0}
  set edge {rise rise fall fall}
  set previous {}
  foreach pin $pins {
    if {$previous ne ""} {
      set arc [get_timing_edges -from $previous -to $pin]
      if {[llength $arc] != 1} {
        error "size_search.tcl: no single arc from [get_full_name $previous] to [get_full_name $pin]"
      }
      set sense [get_property $arc sense]
      foreach start {rise fall} {
        set now [dict get $edge $start]
        if {$register && [string match "*CLK" [get_full_name $previous]]} {
          set out $start
        } elseif {$sense eq "negative_unate"} {
          set out [expr {$now eq "rise" ? "fall" : "rise"}]
        } elseif {$sense eq "positive_unate"} {
          set out $now
        } else {
          error "size_search.tcl: arc [get_full_name $previous] to [get_full_name $pin] is $sense"
        }
        set delay [get_property $arc delay_${kind}_$out]
        dict set exact $start [expr {[dict get $exact $start] + $delay}]
        set rounded [expr {round(round($delay * 10000.0) / 10.0)}]
        dict set whole $start [expr {[dict get $whole $start] + $rounded}]
        dict set edge $start $out
      }
    }
    set previous $pin
  }
  # The output's rising edge comes from the start edge that ends rising
  if {[dict get $edge rise] eq "rise"} {
    return [list [dict get $whole rise] [dict get $whole fall] [dict get $exact rise] [dict get $exact fall]]
  }
  return [list [dict get $whole fall] [dict get $whole rise] [dict get $exact fall] [dict get $exact rise]]
}

# Time every candidate: a name, then instance and cell pairs
set file [open $::env(SIZE_CANDIDATES)]
set out [open $::env(SIZE_OUT) w]
set count 0
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  set name [lindex $line 0]
  foreach {inst cell} [lrange $line 1 end] {
    set instance [get_cells $inst]
    if {[get_property $instance ref_name] ne $cell} {
      replace_cell $instance $cell
    }
  }
  foreach path $paths {
    lassign $path path_name register pins
    lassign [walk $kind $register $pins] rise fall exact_rise exact_fall
    puts $out [format "%s %s %d %d %.4f %.4f" $name $path_name $rise $fall $exact_rise $exact_fall]
  }
  incr count
  if {$count % 200 == 0} {
    puts "size_search.tcl: $count candidates timed"
    flush $out
  }
}
close $file
close $out
puts "size_search.tcl: $count candidates timed at the $::env(SIZE_CORNER) corner into $::env(SIZE_OUT)"
