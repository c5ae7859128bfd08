# Abstract and netlists of the final layout

set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the LEF by the router's own hook where the tools give one
set lef $out/$design.lef
if {[info exists ::env(ABSTRACT_LEF_TCL)]} {
  source $::env(ABSTRACT_LEF_TCL)
} else {
  write_abstract_lef -bloat_occupied_layers $lef
}

# Find the cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist with every cell and its supplies, then the logic alone
write_verilog -include_pwr_gnd $out/${design}_physical.v
write_verilog -remove_cells $physical $out/$design.v
puts "handoff_layout.tcl: wrote $lef, ${design}_physical.v and $design.v without [llength $physical] physical masters"
