# Slots beside the generator ports

# Place an instance a number of sites east of the generator ports' mean x and
# a number of rows below the top row, in the orientation of that row
# Macros cut the rows into pieces, so rows are counted by their height.
proc place_in_slot {inst sites below status} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
  }
  set heights [lsort -integer [dict keys $rows]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_x [[$block getCoreArea] xMin]
  set total 0
  foreach port {core_clk_n core_clk_h smp_clk_h smp_clk_n} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    incr total [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set anchor_x [expr {$core_x + round(($total / 4.0 - $core_x) / $site_width) * $site_width}]
  set y [lindex $heights end-$below]
  $inst setOrient [[dict get $rows $y] getOrient]
  $inst setLocation [expr {$anchor_x + $sites * $site_width}] $y
  $inst setPlacementStatus $status
}

# Fixed cells that overlap an instance
proc fixed_overlaps {inst} {
  set box [$inst getBBox]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![$other isFixed]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend found [$other getName]
    }
  }
  return $found
}
