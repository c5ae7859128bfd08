# Antenna cells beside the partitions

source $::env(FLOW_SCRIPTS)/via_rc.tcl

# The partition's view gives only its own side of each pin, so wires that meet
# it can break the antenna rule in the GDS unseen. Put a diode beside every
# partition input and beside every gate that a partition output drives.
set block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::added 0

proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode "part_antenna_$::added"]
  incr ::added
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "eq_part"} continue
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      add_diode $net $x $y
    } else {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}

# Legalize the diodes and join their supplies
detailed_placement
global_connect
puts "part_antennas.tcl: $::added antenna cells beside the partitions"
