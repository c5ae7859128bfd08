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
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_FAST_RULES)"
