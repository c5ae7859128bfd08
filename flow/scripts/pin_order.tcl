# Pin order of a routed level

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set rows {}

# Place each signal pin on the nearest die edge
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {![llength $pins]} {
    error "pin_order.tcl: [$term getName] has no shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list \
    N [expr {[$die yMax] - $y}] E [expr {[$die xMax] - $x}] \
    S [expr {$y - [$die yMin]}] W [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  # Walk clockwise from the north-west corner
  switch $edge {
    N { set rank [list 0 $x] }
    E { set rank [list 1 [expr {-$y}]] }
    S { set rank [list 2 [expr {-$x}]] }
    W { set rank [list 3 $y] }
  }
  lappend rows [list {*}$rank [$term getName] [string tolower [$term getIoType]] $edge \
    [[$box getTechLayer] getName] [format %.3f [expr {$x / $micron}]] [format %.3f [expr {$y / $micron}]]]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# Write the table
set file [open $::env(PIN_CSV) w]
puts $file "name,direction,edge,layer,x_um,y_um"
foreach row $rows {
  puts $file [join [lrange $row 2 end] ,]
}
close $file
puts "pin_order.tcl: [llength $rows] pins of [$block getName] in $::env(PIN_CSV)"
