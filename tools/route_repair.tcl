# Timing repair on extracted wires after detailed routing

source $::env(FLOW_SCRIPTS)/via_rc.tcl

# Repair setup on wires extracted as sign-off's slow corner sees them, then
# hold as its fast corner sees them. Sign-off scales the kit's nominal
# capacitance by 1.12 and 0.88; on nominal wires the partition's worst path
# read up to 0.63 ns better than at sign-off's slow corner.
# Let the repair spend more area on slack where a level asks for it
if {[info exists ::env(ROUTED_AREA_PER_PERIOD)]} {
  set_opt_config -area_per_period $::env(ROUTED_AREA_PER_PERIOD)
}
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_hold \
  -extract_args "-ext_model_file $::env(RCX_SLOW_RULES)"

# The hold pass judges capacitance limits on the fast corner's wires only, so
# where a level asks for it, the buffers and delay cells on its ports keep the
# size that the setup pass left them: hold is then mended by delay cells, and a buffer that
# drives a long port wire is not made weaker than the slow corner's limit
# allows.
set kept_port_cells {}
if {[info exists ::env(ROUTED_HOLD_KEEP_PORT_BUFFERS)] && $::env(ROUTED_HOLD_KEEP_PORT_BUFFERS)} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
          ![string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} continue
      lappend kept_port_cells [$inst getName]
    }
  }
  set kept_port_cells [lsort -unique $kept_port_cells]
  if {[llength $kept_port_cells]} {
    set_dont_touch [get_cells $kept_port_cells]
  }
  puts "route_repair.tcl: [llength $kept_port_cells] port cells keep their size in the hold pass"
}
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_FAST_RULES)"
if {[llength $kept_port_cells]} {
  unset_dont_touch [get_cells $kept_port_cells]
}
