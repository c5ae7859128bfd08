# Delays of the routed levels

# Read the corner's libraries and both netlists
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SDF_NETLISTS) {
  read_verilog $netlist
}
link_design eq_top

# Drive and load the ports as the constraints do
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Read the top's parasitics, then the partition's into every instance
foreach {scope spef} $::env(SDF_SPEFS) {
  if {$scope eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $scope $spef
  }
}

# Write one file for the whole block
set options {}
if {[info exists ::env(SDF_WRITE_OPTIONS)]} {
  set options $::env(SDF_WRITE_OPTIONS)
}
write_sdf -divider / -digits 4 -no_timestamp {*}$options $::env(SDF_OUT)
puts "write_sdf.tcl: [file size $::env(SDF_OUT)] bytes in $::env(SDF_OUT)"
