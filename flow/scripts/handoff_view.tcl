# Timing view of one mode and corner

set mode $::env(SIGNOFF_MODE)
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# Load this corner alone, so that the model takes no other corner's delays
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $out/${design}_$corner.spef

# Read the flat constraints of the mode
# The file must hold no set_driving_cell, because a timing model counts the
# clock port's driver into every arc.
read_sdc $::env(VIEW_SDC)

set lib $::env(VIEW_LIB)
write_timing_model -library_name ${design}_${mode}_$corner $lib
puts "handoff_view.tcl: wrote $lib from $::env(VIEW_SDC)"
