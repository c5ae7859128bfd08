# Top placement regions

# Draw the units that the cross must hold in given places to their regions.
# Each region holds its unit's registers; the logic between follows them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core xMax]]
set height [ord::dbu_to_microns [$core yMax]]
set part [[$block findInst u_part0] getMaster]
set arm_west [ord::dbu_to_microns [$part getWidth]]
set arm_east [expr {$width - $arm_west}]
set arm_south [ord::dbu_to_microns [$part getHeight]]
set arm_north [expr {$height - $arm_south}]

# Make an inclusive region from a box in microns and the instances of some units
proc unit_region {name box units} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match $unit.* [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "regions.tcl: $name holds $count instances"
}

# Clock control at the north end of the vertical arm, right behind its ports,
# so that both modes share the whole core tree after its mux
# The placer keeps every other cell out of a region, so the region is only as
# large as the clock control needs.
unit_region north_control [list $arm_west [expr {$height - 40.0}] $arm_east [expr {$height - 4.0}]] {u_clk_ctrl}

# Keep the placer out of the vertical arm just south of the crossing, and out
# of the crossing's first 20 um
# The arm's routes from the crossing down to the south partitions' corners run
# there, and cells drawn in by the scheduler crowded its vertical tracks.
if {"near" in $::env(SOUTH_ARM_BLOCKAGES)} {
  set keep_out [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $arm_west] [ord::microns_to_dbu [expr {$arm_south - 150.0}]] \
    [ord::microns_to_dbu $arm_east] [ord::microns_to_dbu [expr {$arm_south + 20.0}]]]
  $keep_out setSoft
  puts "regions.tcl: soft blockage over the vertical arm from 150 um south of the crossing to 20 um into it"
}

# Keep the placer out of the far half of the arm south of the crossing
# Every partition pin lies near the crossing, and a unit that spilled into it
# (the scheduler in one placement of release 2.0) ran its own nets back up the
# arm.
if {"far" in $::env(SOUTH_ARM_BLOCKAGES)} {
  set far_south [expr {$arm_south - 150.0 - 400.0}]
  set keep_far [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $arm_west] 0 \
    [ord::microns_to_dbu $arm_east] [ord::microns_to_dbu $far_south]]
  $keep_far setSoft
  puts "regions.tcl: soft blockage over the vertical arm from its south end to [format %.1f $far_south] um"
}

# Keep the density low where the context SRAM's channel opens into the arm
# The SRAM's nets and the west samples leave the channel there, and the pins
# of cells placed in the mouth took the tracks that they need.
if {$::env(CONTEXT_MOUTH_DENSITY) < 100} {
  set ctx [$block findInst u_ctx_ram.u_macro]
  set ctx_box [$ctx getBBox]
  set mouth [odb::dbBlockage_create $block \
    [expr {[$ctx_box xMax] - [ord::microns_to_dbu 120.0]}] [ord::microns_to_dbu $arm_south] \
    [expr {[$ctx_box xMax] + [ord::microns_to_dbu 60.0]}] [$ctx_box yMin]]
  $mouth setMaxDensity $::env(CONTEXT_MOUTH_DENSITY)
  puts "regions.tcl: density at most $::env(CONTEXT_MOUTH_DENSITY)% at the context SRAM's channel mouth"
}
