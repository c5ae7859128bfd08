# Routed layout check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
puts "layout.tcl: $level from $::env(CHECK_ODB)"

# Print a verdict, with every offender on a line of its own
proc verdict {item offenders counted text} {
  set count [llength $offenders]
  if {$count == 0} {
    puts "PASS route-check $::level $item: $counted $text"
    return
  }
  foreach offender $offenders {
    puts "route-check $item: $offender"
  }
  set shown [join [lrange $offenders 0 2] ", "]
  if {$count > 3} {
    append shown ", ..."
  }
  puts "FAIL route-check $::level $item: $count [expr {$count == 1 ? "fault" : "faults"}] among $counted ($shown)"
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc box {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# Allow each macro the orientation that the macro placement gives it
if {$level eq "eq_part"} {
  set orientation {
    u_buf_p0_a0* R0 u_buf_p1_a0* MX u_buf_p0_a1* R0 u_buf_p1_a1* MX
    *u_engine* R0
  }
} else {
  set orientation {
    u_part0 R0 u_part1 MY u_part2 MX u_part3 R180
    *ctx* R0 *log* R0
  }
}

# Take the site grid from the rows
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "FAIL route-check $level macros: the database has no rows"
  exit
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign [[lindex $rows 0] getOrigin] row_x row_y
set grid_x [expr {$row_x % $site_width}]
set grid_y [expr {$row_y % $row_height}]
set skewed_rows 0
foreach row $rows {
  lassign [$row getOrigin] x y
  if {($x - $grid_x) % $site_width || ($y - $grid_y) % $row_height} {
    incr skewed_rows
  }
}
if {![$tech hasManufacturingGrid]} {
  puts "FAIL route-check $level macros: the technology has no manufacturing grid"
  exit
}
set manufacturing [$tech getManufacturingGrid]

# Check every macro
set core [$block getCoreArea]
set macros {}
set offenders {}
set off_grid {}
if {$skewed_rows} {
  lappend off_grid "$skewed_rows rows off the grid of the first row"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    lappend offenders "$name is $status"
  }
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend offenders "$name outside the core"
  }
  foreach corner [list $x0 $y0 $x1 $y1] {
    if {$corner % $manufacturing} {
      lappend off_grid "$name off the [ord::dbu_to_microns $manufacturing] um grid at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]"
      break
    }
  }
  set allowed ""
  foreach {pattern orient} $orientation {
    if {$allowed eq "" && [string match $pattern $name]} {
      set allowed $orient
    }
  }
  if {[$inst getOrient] ne $allowed} {
    lappend offenders "$name is [$inst getOrient], the flow gives [expr {$allowed eq "" ? "no orientation" : $allowed}]"
  }
}
if {[llength $macros] == 0} {
  lappend offenders "no macro in $level"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
    lassign [box [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
    if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
      lappend offenders "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macros [concat $offenders $off_grid] "[llength $macros] macros" "fixed in the core, apart, on the manufacturing grid and in their orientations"

# Check the supply pins of every instance
set counted 0
set offenders {}
foreach inst [$block getInsts] {
  set supply 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend offenders "[$inst getName]/[[$iterm getMTerm] getName] on no net"
    } elseif {[$net getSigType] ni {POWER GROUND}} {
      lappend offenders "[$inst getName]/[[$iterm getMTerm] getName] on [$net getSigType] net [$net getName]"
    }
  }
  if {$supply == 0} {
    lappend offenders "[$inst getName] ([[$inst getMaster] getName]) has no supply pin"
  }
  incr counted
}
verdict supply $offenders "$counted instances" "with every supply pin on a supply net"

# Check that every signal net of two or more pins is routed to each pin
# A via counts on both of its layers with its whole outline.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set nets 0
set offenders {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] + [llength $bterms] < 2} continue
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend offenders "[$net getName] has no wire"
    continue
  }

  # Gather the wire by layer
  array unset metal
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend metal([[$via getBottomLayer] getName]) [box $shape]
      lappend metal([[$via getTopLayer] getName]) [box $shape]
    } else {
      lappend metal([[$shape getTechLayer] getName]) [box $shape]
    }
  }

  # Find a piece of wire on each pin
  set missed {}
  foreach iterm $iterms {
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set layer [$layer getName]
      if {![info exists metal($layer)]} continue
      set pin [box $rect]
      foreach piece $metal($layer) {
        if {[touches $pin $piece]} {
          set reached 1
          break
        }
      }
      if {$reached} break
    }
    if {!$reached} {
      lappend missed [$iterm getName]
    }
  }
  foreach bterm $bterms {
    set reached 0
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        if {![info exists metal($layer)]} continue
        set pin [box $pin_box]
        foreach piece $metal($layer) {
          if {[touches $pin $piece]} {
            set reached 1
            break
          }
        }
        if {$reached} break
      }
      if {$reached} break
    }
    if {!$reached} {
      lappend missed [$bterm getName]
    }
  }
  if {[llength $missed]} {
    lappend offenders "[$net getName] misses [join $missed { }]"
  }
}
verdict unrouted $offenders "$nets signal nets of two or more pins" "routed to every pin"
