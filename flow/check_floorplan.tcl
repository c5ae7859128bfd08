# Floorplan and scan check

set block [ord::get_db_block]
set level [$block getName]
set stage $::env(CHECK_STAGE)
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# Reason of a row of signoff/pending, or nothing
# A listed item is reported as open and not counted as a failure.
proc pending_reason {key} {
  set path [file join $::env(FLOW_ROOT) signoff pending]
  if {![file exists $path]} { return "" }
  set file [open $path]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> name reason] && $name eq $key} {
      return $reason
    }
  }
  return ""
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Targets of each level
# Utilization at the floorplan holds to its target within one point, the band
# of the specification's outline, because the outline is derived to the target
# and only its rounding to sites and rows moves it.
# Partition pins face the horizontal arm on the south edge of the north-west
# copy. Top ports follow the edges of the interface specification.
if {$level eq "eq_part"} {
  set target_utilization 0.62
  set utilization_band {0.01 0.01}
  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set supply_layers {Metal1 Metal5 TopMetal1}
  set orientation {
    u_buf_p0_a0* R0 u_buf_p1_a0* MX u_buf_p0_a1* R0 u_buf_p1_a1* MX
    *u_engine* R0
  }
  set edges {
    south {sw_* job_* test_mode scan_en scan_in* sb_* res_* scan_out* rst_n clk}
  }
  set corner_pin {clk 40.0}
  set outline {1503.84 1031.94}
} else {
  set target_utilization 0.64
  set utilization_band {0.01 0.01}
  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
  set orientation {
    u_part0 R0 u_part1 MY u_part2 MX u_part3 R180
    *ctx* R0 *log* R0
  }
  set edges {
    north {core_clk_n core_clk_h smp_clk_n smp_clk_h scan_clk cfg_clk_o core_rst_n smp_rst_n cfg_rst_n s_axi_*}
    west {smp_data* smp_valid}
    east {sb_*}
    south {scan_en test_mode scan_in* scan_out*}
  }
  set corner_pin {}
  set outline {3147.84 2249.10}
}
set halo [expr {min($::env(MACRO_ROW_HALO_X), $::env(MACRO_ROW_HALO_Y))}]
set widest_plain_channel 60.0

# Hold the outline fixed at RTL freeze
set die [$block getDieArea]
lassign $outline outline_width outline_height
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
check {abs($die_width - $outline_width) < 0.001 && abs($die_height - $outline_height) < 0.001} \
  "outline [format %.2f $die_width] x [format %.2f $die_height] um, frozen at $outline_width x $outline_height um"
if {$level eq "eq_top"} {
  check {abs($die_width / $die_height - 1.4) < 0.005} "aspect ratio [format %.4f [expr {$die_width / $die_height}]], target 1.4"
}

# Gather macros and cells
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
check {[llength $macros] > 0} "$level has [llength $macros] macros"

# Utilization in the level's own area
source [file join [file dirname [info script]] scripts own_area.tcl]
set own_area [own_area $block $halo]
# At the floorplan it holds to the target. Placement adds buffers and ties,
# which only a ceiling bounds.
set utilization [expr {$cell_area / $own_area}]
lassign $utilization_band below above
if {$stage eq "floorplan"} {
  set text "utilization [format %.3f $utilization] of [format %.0f $own_area] um2, target $target_utilization"
  set reason [pending_reason utilization:$level:floorplan]
  if {($utilization < $target_utilization - $below || $utilization > $target_utilization + $above) && $reason ne ""} {
    puts "OPEN: $text (pending: $reason)"
  } else {
    check {$utilization >= $target_utilization - $below && $utilization <= $target_utilization + $above} $text
  }
} else {
  check {$utilization <= $target_utilization + 0.15} \
    "utilization after placement [format %.3f $utilization] of [format %.0f $own_area] um2"
}

# Macro orientation, placement status and core
foreach inst $macros {
  set name [$inst getName]
  set want ""
  foreach {pattern orient} $orientation {
    if {$want eq "" && [string match $pattern $name]} { set want $orient }
  }
  check {$want ne "" && [$inst getOrient] eq $want} "$name is [$inst getOrient], expected $want"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  set box [$inst getBBox]
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$name lies in the core"
}

# Halos: no row within the halo of a macro
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {[ord::microns_to_dbu $halo] - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $margin && [$row_box xMin] < [$box xMax] + $margin &&
        [$row_box yMax] > [$box yMin] - $margin && [$row_box yMin] < [$box yMax] + $margin} {
      incr crowded
    }
  }
}
check {$crowded == 0} "no row within $halo um of a macro ($crowded found)"

# Channels between facing macros
# A gap is closed, or a plain channel of two halos to 60 um, or has rows for logic.
# A gap under two halos is a keep-out rather than a channel, and passes only
# when no signal pin of either macro faces it. The top's SRAMs keep 4.38 um
# from the partitions above, which parts the two layouts' edge shapes and
# NWells and holds no row.
proc facing_pins {insts x0 y0 x1 y1} {
  set reach [ord::microns_to_dbu 1.0]
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
        incr count
      }
    }
  }
  return $count
}
proc gap_rows {x0 y0 x1 y1} {
  set count 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { incr count }
  }
  return $count
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      check 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      continue
    }
    if {$overlap_x > 0} {
      set low [expr {min([$a yMax], [$b yMax])}]
      set high [expr {max([$a yMin], [$b yMin])}]
      set region [list [expr {max([$a xMin], [$b xMin])}] $low [expr {min([$a xMax], [$b xMax])}] $high]
    } elseif {$overlap_y > 0} {
      set low [expr {min([$a xMax], [$b xMax])}]
      set high [expr {max([$a xMin], [$b xMin])}]
      set region [list $low [expr {max([$a yMin], [$b yMin])}] $high [expr {min([$a yMax], [$b yMax])}]]
    } else {
      continue
    }
    set gap [microns [expr {$high - $low}]]
    if {$gap <= 0.0} continue
    lassign $region x0 y0 x1 y1
    set between 0
    foreach other $macros {
      set box [$other getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set between 1 }
    }
    if {$between} continue
    set label "gap of [format %.1f $gap] um between [[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    if {$gap < 2 * $halo} {
      set facing [facing_pins [list [lindex $macros $i] [lindex $macros $j]] {*}$region]
      check {$facing == 0} "$label is a keep-out that faces no pin ($facing found)"
    } elseif {$gap <= $widest_plain_channel} {
      check {$gap >= 2 * $halo} "$label is no sliver"
    } else {
      check {[gap_rows {*}$region] > 0} "$label holds rows for logic"
    }
  }
}

# Pin edges
set die [$block getDieArea]
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      return inside
    }
  }
  return none
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set expected ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
    }
  }
  set found [pin_edge $bterm]
  if {$found ne $expected} { lappend misplaced "$name ($found, expected $expected)" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} { lappend misplaced "$name on $layer" }
    }
  }
}
check {[llength $misplaced] == 0} "$signal_pins signal pins on their edges and layers [lrange $misplaced 0 9]"
if {[llength $corner_pin]} {
  lassign $corner_pin name reach
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set distance [microns [expr {abs([$die xMax] - [$box xMax]) + abs([$box yMin] - [$die yMin])}]]
  check {$distance <= $reach} "$name within $reach um of the inner corner ([format %.1f $distance] um)"
}

# Routing and supply layers
set top_signal [lindex $signal_layers end]
check {$::env(MAX_ROUTING_LAYER) eq $top_signal} "signals route up to $::env(MAX_ROUTING_LAYER), expected $top_signal"
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue

      # Fill patches belong to the via stacks, not to the straps
      if {[$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $grid_layers} { lappend grid_layers $layer }
    }
  }
}
set stray [lmap layer $grid_layers { expr {$layer in $supply_layers ? [continue] : $layer} }]
check {[llength $grid_layers] > 0 && [llength $stray] == 0} "power grid on [lsort $grid_layers], allowed $supply_layers"
foreach layer [lrange $supply_layers 1 end] {
  check {$layer in $grid_layers} "power grid uses $layer"
}

if {$stage eq "floorplan"} {
  if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
  }
  puts "check_floorplan: all floorplan checks pass"
  exit 0
}

# Scan enable buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [llength [$scan_enable getITerms]]
check {$loads <= 16} "scan_en drives $loads pins from its port, the rest through buffers"

# Scan chains
# Follow each chain from scan_in through scan flops, lockup latches and
# partitions to scan_out.
set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_cells }
}
proc next_stage {net chain {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} { return [list $inst Q 1] }
    if {$pin eq "D" && $master eq "sg13g2_dllrq_1"} { return [list $inst Q 0] }
    if {$pin eq "scan_in\[$chain\]" && [[$inst getMaster] isBlock]} { return [list $inst "scan_out\[$chain\]" 0] }
  }
  # Follow buffers and delay cells that repair put on the chain
  if {$depth > 40} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [next_stage [$out getNet] $chain [expr {$depth + 1}]]
        if {[llength $found]} { return $found }
      }
    }
  }
  return {}
}
set chains 0
set stitched 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check 0 "scan_in\[$chain\] drives a chain"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set steps 0
  set out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out getNet]
  set tail $out_net
  while {$tail ne "NULL"} {
    set driver ""
    foreach iterm [$tail getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} break
    set tail [[$driver findITerm A] getNet]
  }
  while {$steps < 100000} {
    incr steps
    if {$net eq $tail} break
    set stage [next_stage $net $chain]
    if {![llength $stage]} break
    lassign $stage inst pin counts
    incr length $counts
    if {$counts} { set last $inst }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} break
  }
  set ends [expr {$net ne "NULL" && $net eq $tail}]
  check $ends "chain $chain runs from scan_in to scan_out through $length scan flops"
  if {$ends} { incr chains }
  incr stitched $length
  if {$last ne "" && [info exists ::env(SCAN_SYNC_FIRST)]} {
    foreach pattern $::env(SCAN_SYNC_FIRST) {
      check {![string match $pattern [$last getName]]} "chain $chain does not end on a synchronizer's first stage"
    }
  }
}
check {$chains == $::env(SCAN_CHAINS)} "$chains of $::env(SCAN_CHAINS) scan chains complete"
check {$stitched == $scan_cells} "$stitched of $scan_cells scan flops on the chains"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
