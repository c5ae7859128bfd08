# Estimated parasitics of a database

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "write_spef.tcl: $::env(CHECK_SPEF)"
