# Read registers beside the buffer SRAMs

# Fix each register that takes a buffer SRAM's data out next to its pin,
# because the SRAM leaves well under a nanosecond of the cycle for the wire.
# Two rows take them in turn, since the pins stand closer than a flop is wide.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [ord::microns_to_dbu $::env(MACRO_ROW_HALO_Y)]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set placed 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set box [$sram getBBox]
  set facing_down [expr {[$sram getOrient] eq "R0"}]
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach sink [[$iterm getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$sink getInst] getMaster] getName]]} {
        lappend registers [list $pin_x [$sink getInst]]
      }
    }
  }
  set turn 0
  foreach item [lsort -integer -index 0 $registers] {
    lassign $item pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {(($pin_x - $width / 2) / $site_width) * $site_width}]
    set row [expr {$turn % 2}]
    if {$facing_down} {
      set edge [expr {[$box yMin] - $gap}]
      set y [expr {($edge / $row_height - 1 - $row) * $row_height}]
    } else {
      set edge [expr {[$box yMax] + $gap}]
      set y [expr {(($edge + $row_height - 1) / $row_height + $row) * $row_height}]
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr turn
    incr placed
  }
}
puts "read_registers.tcl: $placed read registers fixed beside their SRAM pins"
