# Partition macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]

proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}
proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

# Find the buffer SRAMs by parity and antenna
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {u_buf_p(\d)_a(\d)} [$inst getName] -> parity antenna]} {
    set buffer($parity,$antenna) $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [regexp {u_engine(\d)} [$inst getName] -> engine]} {
    set survivor($engine) $inst
  }
}
if {[array size buffer] != 4} {
  error "macros.tcl: found [array size buffer] buffer SRAMs, expected 4"
}

# Stack the buffer SRAMs on the west edge
# Pair them by antenna, each pair facing its pins into one channel, so that the
# parity mux behind the read registers stays in the channel and only 64 read
# bits leave it. The pairs stand back to back, a plain gap apart, because
# abutted SRAMs break the kit's Metal2 and N-well spacing rules at the seam.
set height [macro_height $buffer(0,0)]
set gap $::env(PAIR_GAP)
set channel [expr {($top - $bottom - 4 * $height - $gap) / 2.0}]
place_macro -macro_name [$buffer(1,1) getName] -location [list $left $bottom] -orientation MX
place_macro -macro_name [$buffer(0,1) getName] -location [list $left [expr {$bottom + $height + $channel}]] -orientation R0
place_macro -macro_name [$buffer(1,0) getName] -location [list $left [expr {$bottom + 2 * $height + $channel + $gap}]] -orientation MX
place_macro -macro_name [$buffer(0,0) getName] -location [list $left [expr {$top - $height}]] -orientation R0
puts "macros.tcl: buffer channels [format %.1f $channel] um high"

# Put each survivor SRAM at the top of its engine's share, pins facing down
# The engines split the east side from south to north, engine 0 next to the
# partition's pins.
set engines [array size survivor]
foreach engine [lsort [array names survivor]] {
  set inst $survivor($engine)
  set x [expr {$right - [macro_width $inst]}]
  set share_top [expr {$bottom + ($engine + 1) * ($top - $bottom) / $engines}]
  set y [expr {$share_top - [macro_height $inst]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
