# Partition pin placement

# Signal pins sit only on the south edge of this north-west copy, which faces
# the horizontal arm of the top. The clock pin takes the inner corner.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

# Expand bus names into bits in index order, lowest first
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} { set index 0 }
        lappend found [list $index $name]
        unset index
      }
    }
    if {![llength $found]} {
      error "pins.tcl: no port matches $pattern"
    }
    foreach item [lsort -integer -index 0 $found] { lappend bits [lindex $item 1] }
  }
  return $bits
}

# Place pins in a row from a start point, one step apart
proc place_row {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# South edge, west to east
# The row starts clear of the top's context SRAM under the buffer column:
# sample writes first, then the test controls, the jobs and the outputs. Clock
# and reset take the inner corner.
# The outputs stay off the east edge because their wires then ran down the
# top's vertical arm, which overflowed beside them.
# Pins stand on the Metal4 tracks (0.48 um in tracks.tcl), five tracks apart, so
# that they stay on the top's tracks in the mirrored copies too.
set track 0.48
set south_step [expr {5 * $track}]
set x [expr {ceil(880.0 / $track) * $track}]
foreach group {
  {sw_valid sw_carrier* sw_antenna sw_parity sw_symbol* sw_clear sw_iq*}
  {test_mode scan_en scan_in*}
  {job_valid job_ready job_carrier* job_parity job_mode job_slot* job_frame* job_context*}
  {sb_ready sb_valid sb_last sb_data* res_valid res_engine res_cycles* scan_out*}
} {
  set names [port_bits $group]
  place_row $names Metal4 $x 0 $south_step 0
  set x [expr {$x + ([llength $names] + 4) * $south_step}]
}
place_row [port_bits {rst_n clk}] Metal4 [expr {floor(($width - 12.0) / $track) * $track}] 0 $south_step 0
