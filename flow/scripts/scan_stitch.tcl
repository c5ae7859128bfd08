# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# Place the cells once, because the fixed pins made the flow skip this step
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Location of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Drive an input pin from an output pin
proc link_pins {from to} {
  set net [output_net $from]
  if {[$to getNet] ne "NULL"} { $to disconnect }
  $to connect $net
}

# Scan flops of one clock, in the order of the chain they fall into
proc clock_flops {clock} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Keep each synchronizer's first stage right before its second stage
# A first stage must feed nothing but the next flop, so the chain takes the
# second stage next, and no chain can end on a first stage.
proc scan_units {flops} {
  set first_stage_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]
  set second {}
  set units {}
  foreach inst $flops {
    set follower ""
    foreach pattern $first_stage_pattern {
      if {![string match $pattern [$inst getName]]} continue
      set net [[$inst findITerm Q] getNet]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
          set follower [$iterm getInst]
        }
      }
    }
    if {$follower ne ""} {
      dict set second [$follower getName] 1
      lappend units [list $inst $follower]
    } else {
      lappend units [list $inst]
    }
  }
  lmap unit $units {
    if {[llength $unit] == 1 && [dict exists $second [[lindex $unit 0] getName]]} continue
    set unit
  }
}

# Split units into bands of equal count, each run up and back down
proc split_by_location {units count} {
  set placed [lmap unit $units { list {*}[centre [lindex $unit 0]] $unit }]
  set placed [lsort -real -index 0 $placed]
  set total [llength $placed]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $members $half end]]
    set order {}
    foreach item [concat $up $down] { lappend order {*}[lindex $item 2] }
    lappend bands $order
  }
  return $bands
}

# Order each clock's flops into one run per chain
set segments [expr {[info exists ::env(SCAN_CLOCKS)] ? $::env(SCAN_CLOCKS) : "core_clk"}]
foreach clock $segments {
  set runs($clock) [split_by_location [scan_units [clock_flops $clock]] $chains]
}

# Make a lockup latch clocked by the tree that the chain leaves
proc lockup_latch {chain after} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_${chain}_[$after getName]"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_${chain}_[$after getName]"]
  [$latch findITerm GATE_N] connect [[$after findITerm CLK] getNet]
  link_pins [$tie findITerm L_HI] [$latch findITerm RESET_B]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$after getLocation]
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# Stitch each chain from scan_in through the runs and the partitions to scan_out
set partitions [expr {[info exists ::env(SCAN_PARTITIONS)] ? $::env(SCAN_PARTITIONS) : ""}]
set tally {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set head [$port getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $head
  }
  set source ""
  set length 0
  set previous ""
  foreach clock $segments {
    set run [lindex $runs($clock) $chain]
    if {![llength $run]} continue
    if {$previous ne ""} {
      set latch [lockup_latch $chain $previous]
      link_pins $source [$latch findITerm D]
      set source [$latch findITerm Q]
    }
    foreach inst $run {
      set scan_data [$inst findITerm SCD]
      if {$source eq ""} {
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $head
      } else {
        link_pins $source $scan_data
      }
      set source [$inst findITerm Q]
      set previous $inst
      incr length
    }
  }
  foreach name $partitions {
    set part [$block findInst $name]
    set part_in [$part findITerm "scan_in\[$chain\]"]
    if {$source eq ""} {
      if {[$part_in getNet] ne "NULL"} { $part_in disconnect }
      $part_in connect $head
    } else {
      link_pins $source $part_in
    }
    set source [$part findITerm "scan_out\[$chain\]"]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} { $port disconnect }
  $port connect [output_net $source]
  lappend tally $length
}

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
puts "scan_stitch.tcl: $chains chains of [join $tally {, }] flops"
