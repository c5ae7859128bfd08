# Top steps before the clock tree

# The tree and the repairs of its stage estimate wires from the slow corner's
# extraction rules, as laypnr's forecast model does once the rules are read.
# On the set_wire_rc values alone the tree balanced the west arm's branches,
# whose clock wires run in the crowded channel under the context SRAM, 0.07 ns
# apart, where the extraction put them 0.58 ns apart (run "Release 2.5").
source $::env(FLOW_SCRIPTS)/via_rc.tcl
set_extraction_rules_file -flow $::env(RCX_SLOW_RULES)
