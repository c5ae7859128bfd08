# Partition LEF by the router

# Keep the real shapes within 2 um of the edge and close the rest. With every
# layer blocked whole (-bloat_occupied_layers) the blockage also covered the
# pins, which stand half outside the outline, and the top found no access
# point on any of them (DRT-0073).
write_abstract_lef -edge_detail 2 $lef

# Widen the pin layer's blockages along the edge by 0.6 um at each end
# Where such a blockage ended flush with a pin, the top's router left a Metal4
# spacing fault at that pin. More blockage is always safe for the top.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set file [open $lef]
set lines [split [read $file] \n]
close $file
set in_obs 0
set layer ""
set edited {}
foreach line $lines {
  if {[string match "*OBS*" $line]} { set in_obs 1 }
  if {$in_obs && [regexp {LAYER (\S+)} $line -> name]} { set layer $name }
  if {$in_obs && $layer eq "Metal4" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x0 y0 x1 y1 tail] && $y0 < 2.0} {
    set x0 [expr {max(0.0, $x0 - 0.6)}]
    set x1 [expr {min($width, $x1 + 0.6)}]
    set line "$head[format %.3f $x0] $y0 [format %.3f $x1] $y1$tail"
  }
  lappend edited $line
}
set file [open $lef w]
puts -nonewline $file [join $edited \n]
close $file
