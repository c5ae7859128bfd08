# Design loaded from netlists and parasitics

# Read the corner's libraries and every level's netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
# A level may be a variant of a module, as the ECO's top is of eq_top.
set design_top $::env(CHECK_LEVEL)
if {[info exists ::env(CHECK_TOP)]} {
  set design_top $::env(CHECK_TOP)
}
link_design $design_top

# Read the mode's constraints, with propagated clocks once the tree is built
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc $::env(CHECK_SDC)

# Read parasitics, each partition's for every instance of it
foreach {scope spef} $::env(CHECK_SPEFS) {
  if {$scope eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $scope $spef
  }
}
set clock_state [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts "load_design.tcl: $::env(CHECK_LEVEL) in $::env(CHECK_MODE) at the $::env(CHECK_CORNER) corner, $clock_state clocks"
