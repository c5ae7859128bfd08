# Utilization of one stage in the level's own area

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set stage $::env(CHECK_STAGE)

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Sum cell area by kind, fill and tie cells left out
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set halo $::env(CHECK_HALO)
source [file join [file dirname [info script]] .. .. flow scripts own_area.tcl]
set own_area [own_area $block $halo]
array set area {flops 0.0 buffers 0.0 logic 0.0}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [$master getName]
  if {[string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]} {
    set kind flops
  } elseif {[regexp {^sg13g2_(buf|inv|dly)} $name]} {
    set kind buffers
  } else {
    set kind logic
  }
  set area($kind) [expr {$area($kind) + $size}]
}
set cell_area [expr {$area(flops) + $area(buffers) + $area(logic)}]
set utilization [expr {$own_area > 0 ? $cell_area / $own_area : 1.0}]

# Report the stage
puts [format "utilization %s %s own_area %.0f cells %.0f flops %.0f buffers %.0f logic %.0f macros %d utilization %.3f" \
  $level $stage $own_area $cell_area $area(flops) $area(buffers) $area(logic) $macros $utilization]

# Hold the floorplan to the starting target and later stages to a ceiling
# Buffers, ties and the clock tree come after the floorplan, so only a ceiling
# bounds the later stages.
set target $::env(CHECK_TARGET)
lassign $::env(CHECK_BAND) below above
if {$stage eq "floorplan"} {
  set low [expr {$target - $below}]
  set high [expr {$target + $above}]
} else {
  set low 0.0
  set high [expr {$target + $::env(CHECK_CEILING)}]
}
set good [expr {$utilization >= $low && $utilization <= $high}]
if {$low > 0.0} {
  set limit [format "%.1f%% to %.1f%%" [expr {100 * $low}] [expr {100 * $high}]]
} else {
  set limit [format "at most %.1f%%" [expr {100 * $high}]]
}
set verdict [expr {$good && $macros > 0 && $cell_area > 0 ? "PASS" : "FAIL"}]
puts [format "%s utilization %s %s: %.1f%% of %.0f um2, limit %s" $verdict $level $stage \
  [expr {100 * $utilization}] $own_area $limit]
