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
# Behind a built tree the clock is propagated, so that the model carries the
# insertion delay to every register.
set ::env(NO_PORT_DRIVERS) 1
set routed [string match 6_* $::env(VIEW_SOURCE)]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Take wires from the final extraction once routed, else from placement
# A routed view reads the extraction spread to its corner (VIEW_SPEF).
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner $views/$::env(DESIGN_NAME)_${mode}_$corner.lib
# Write the LEF once, by the router's own hook where the tools give one
if {![file exists $views/$::env(DESIGN_NAME).lef]} {
  if {[info exists ::env(ABSTRACT_LEF_TCL)]} {
    set lef $views/$::env(DESIGN_NAME).lef
    source $::env(ABSTRACT_LEF_TCL)
  } else {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  }
}
puts "abstract.tcl: wrote the $mode view at the $corner corner from $::env(VIEW_SOURCE)"
