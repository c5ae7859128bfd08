# Partition views: LEF and one timing model

# Read one corner alone, so that the model gets that corner's delays only.
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set views $::env(VIEW_DIR)
file mkdir $views
set key "[string toupper $corner]_LIB_FILES"
foreach lib $::env($key) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Read the constraints without port drivers
set ::env(NO_PORT_DRIVERS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner $views/$::env(DESIGN_NAME)_${mode}_$corner.lib
if {![file exists $views/$::env(DESIGN_NAME).lef]} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "abstract.tcl: wrote the $mode view at the $corner corner"
