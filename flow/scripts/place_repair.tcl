# Setup repair after detailed placement

source $::env(FLOW_SCRIPTS)/via_rc.tcl

# Give back a buffer to every data input that placement left without one
# The timing-driven placer's repair can take out a port buffer (sb_ready at
# the top), and sign-off wants a buffer between every port and the logic.
# Test controls that sign-off holds by case analysis, and the scan inputs that
# the layout stitches, stay as they are.
set skipped [expr {[info exists ::env(PORT_BUFFER_SKIP)] ? $::env(PORT_BUFFER_SKIP) : ""}]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} continue
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $port] -buffer_name input_restored
  puts "place_repair.tcl: buffer restored on input $name"
}

# Repair setup on placement wires before the clock tree, so that the placed
# database already shows the paths that the tree step must close.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
