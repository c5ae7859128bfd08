# Top macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Put the partitions in the corners, mirrored so that every copy's pins face the cross
set corners {
  u_part0 R0 west north
  u_part1 MY east north
  u_part2 MX west south
  u_part3 R180 east south
}
foreach {name orient side end} $corners {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macros.tcl: no partition $name"
  }
  lassign [macro_size $inst] width height
  set x [expr {$side eq "west" ? $left : $right - $width}]
  set y [expr {$end eq "south" ? $bottom : $top - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set part_height $height
}

# Put the context SRAM at the west end of the horizontal arm and the log SRAM at
# its east end, pins down into a channel of their own
# The edges without pins keep the row halo from the rows beside them and a
# gap from the partition above. The pin edge keeps a wider blockage, so that
# the pins are reached through free tracks rather than between cells.
set north_halo $::env(SRAM_NORTH_GAP)
set side_halo $::env(MACRO_ROW_HALO_X)
set pin_halo $::env(SRAM_PIN_HALO)
set port_room $::env(SRAM_PORT_ROOM)
set arm_top [expr {$top - $part_height}]

# Align each SRAM to the gcells of global routing
# Its Metal2 pins reach 0.26 um up from its edge, so the SRAM is lowered until
# they lie just under a gcell edge. In a gcell that the SRAM mostly covered,
# the pins shared a few free tracks, and release 2.5's pin row overflowed
# along the whole SRAM (run "Release 2.6"). Its width is centred on the
# gcells for the same reason, so that neither end leaves a sliver.
set gcell $::env(SRAM_PIN_GCELL)
set pin_drop 0.4
proc on_grid {value} {
  expr {round($value * 200) / 200.0}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} continue
  lassign [macro_size $inst] width height
  set y [expr {$arm_top - $north_halo - $height}]
  set y [on_grid [expr {floor(($y + $pin_drop) / $gcell + 1e-6) * $gcell - $pin_drop}]]
  if {[string match *256x64* $master]} {
    set x [expr {$left + $port_room}]
  } else {
    set x [expr {$right - $port_room - $width}]
  }
  set columns [expr {$width / $gcell}]
  set overhang [expr {($columns - floor($columns)) / 2.0}]
  set x [on_grid [expr {(floor($x / $gcell + 1e-6) + 1.0 - $overhang) * $gcell}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0

  # Keep cells off the halos
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $side_halo]}] [expr {[$box yMin] - [ord::microns_to_dbu $pin_halo]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $side_halo]}] [ord::microns_to_dbu $arm_top]
}

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
