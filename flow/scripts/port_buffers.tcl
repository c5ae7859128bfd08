# Output buffers at their pins

# Move each output's port buffer to its pin, at four times the drive
# Global placement leaves a port buffer beside the logic that feeds it, where
# a buf_1 then drives the whole wire to the pin: 1.1 ns of slew at sb_data[17]
# in release 2.0. At the pin it drives only the port, and the repair that
# follows buffers the wire ahead of it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1} continue
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_buf_(1|2|4)$} $master] || [$inst isFixed]} continue
  if {$master ne "sg13g2_buf_4"} {
    $inst swapMaster $strong
  }

  # Put the cell's centre at the pin, pulled inside the core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [$strong getWidth]
  set height [$strong getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
  incr moved
}
puts "port_buffers.tcl: $moved output buffers at their pins"
