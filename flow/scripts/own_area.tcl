# Own area of a level

# Core area less the macros and their halos, in um2
# Each macro's halo is clipped to the core, and halos that overlap are counted
# once, so that a macro on the core's edge or two macros one halo apart take
# only the area that no cell may use.
proc own_area {block halo} {
  set core [$block getCoreArea]
  set to_microns [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set grow [expr {round($halo / $to_microns)}]
    lappend boxes [list [expr {max([$core xMin], [$box xMin] - $grow)}] [expr {max([$core yMin], [$box yMin] - $grow)}] \
      [expr {min([$core xMax], [$box xMax] + $grow)}] [expr {min([$core yMax], [$box yMax] + $grow)}]]
  }

  # Sweep the union of the boxes strip by strip in x
  set edges [lsort -integer -unique [concat [lmap box $boxes { lindex $box 0 }] [lmap box $boxes { lindex $box 2 }]]]
  set covered 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      if {[lindex $box 0] > $left || [lindex $box 2] < $right} continue
      list [lindex $box 1] [lindex $box 3]
    }]]
    set height 0
    set top ""
    foreach span $spans {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        incr height [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr height [expr {$high - $top}]
        set top $high
      }
    }
    set covered [expr {$covered + double($right - $left) * $height}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  expr {($core_area - $covered) * $to_microns * $to_microns}
}
