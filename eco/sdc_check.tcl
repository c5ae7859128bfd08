# Clock roots of the ECO's constraints in one mode

set mode $::env(SIGNOFF_MODE)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design eq_top
puts "sdc_check.tcl: $::env(CHECK_NETLIST) loaded, mode $mode"

# Read the constraints, and then again on top of themselves as the layout flow does
read_sdc $::env(CHECK_SDC)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Compare the clocks at each root with the mode's own
if {$mode eq "shift"} {
  set expected [dict create core_root scan_clk smp_root scan_clk cfg_root scan_clk]
} else {
  set expected [dict create core_root core_clk smp_root smp_clk cfg_root cfg_clk]
}
set failed 0
dict for {root clock} $expected {
  set pin [set $root]
  set clocks [lsort [lmap found [get_property $pin clocks] {get_name $found}]]
  if {$clocks eq $clock} {
    puts "PASS $mode $root: [get_full_name $pin] carries $clocks"
  } else {
    puts "FAIL $mode $root: [get_full_name $pin] carries '$clocks', expected $clock"
    incr failed
  }
}

# Print the case values that the queries chose
foreach name {core_idle smp_idle core_merged smp_merged} {
  if {[info exists $name]} {
    puts "sdc_check.tcl: $mode $name [get_full_name [set $name]] held at [set ${name}_value]"
  }
}

foreach pin $held {
  puts "sdc_check.tcl: $mode [get_full_name $pin] cut from its cell's output"
}

# Count the register clock pins of each set of clocks
set counts [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr counts [lsort [lmap found [get_property $pin clocks] {get_name $found}]]
}
dict for {clocks count} $counts {
  puts "sdc_check.tcl: $mode $count register clock pins on {$clocks}"
}
if {$failed} {
  error "sdc_check.tcl: $failed roots in $mode carry other clocks"
}
