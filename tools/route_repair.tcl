# Timing repair on extracted wires after detailed routing

# Repair again on the router's own extraction, because the last repair saw
# only global routes. The routed partition met hold by 24 ps there and missed
# setup at sign-off's slow corner by up to 0.44 ns.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
