# Synthesis with the stages for the equivalence check

# The stages only guide the checker, and the netlist stays the same byte for byte.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(SYNTH_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
