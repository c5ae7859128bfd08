# Via resistance from the kit's technology LEF

# The platform's RC settings give each via a tenth of the resistance in the
# technology LEF (2 against 20 ohms a cut up to Via4). Sign-off extracts with
# the LEF's values, so every estimate and extraction of the flow takes them
# too, and paths through via stacks are repaired as sign-off times them.
set tech_lef [open $::env(TECH_LEF)]
set via_layer ""
set via_cut 0
set via_set {}
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set via_layer $name
    set via_cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set via_cut 1
  } elseif {$via_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    if {$via_layer ne "Cont" && $via_layer ni $via_set} {
      set_layer_rc -via $via_layer -resistance [expr {$ohms / 1000.0}]
      lappend via_set $via_layer
    }
  } elseif {[regexp {^\s*END\s+} $line]} {
    set via_cut 0
  }
}
close $tech_lef
if {![llength $via_set]} {
  error "via_rc.tcl: no via resistance found in $::env(TECH_LEF)"
}
puts "via_rc.tcl: via resistance from the technology LEF on $via_set"
