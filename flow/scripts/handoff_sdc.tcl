# Flat constraints of one mode

set mode $::env(SIGNOFF_MODE)
set out $::env(HANDOFF_DIR)
set corners {slow typ fast}

# Load every corner, so that each port budget is referred to a register that
# lies near the mean clock arrival at all three
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $out/$::env(DESIGN_NAME)_$corner.spef
}

# Read the mode behind the built tree and write it out flat
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set sdc $out/$::env(DESIGN_NAME)_$mode.sdc
write_sdc -digits 6 $sdc

# Drop the library name from the port drivers
# With every corner loaded the writer names the slow library, which a session
# at another corner does not hold.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $sdc w]
puts -nonewline $file $text
close $file

# Refuse a file that still calls the helper
if {[regexp -line {^\s*source\M|at_mean_arrival|mean_clock_arrival} $text found]} {
  error "handoff_sdc.tcl: $sdc still holds '$found'"
}
puts "handoff_sdc.tcl: wrote $sdc"
