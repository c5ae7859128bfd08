# Partition pin placement

# Signal pins sit only on the two edges that face the cross, south and east in
# this north-west copy. The clock pin takes the inner corner.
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
# sample writes first, then the test controls and the jobs. Clock and reset
# take the inner corner.
set south_step 2.4
set x 880.0
foreach group {
  {sw_valid sw_carrier* sw_antenna sw_parity sw_symbol* sw_clear sw_iq*}
  {test_mode scan_en scan_in*}
  {job_valid job_ready job_carrier* job_parity job_mode job_slot* job_frame* job_context*}
} {
  set names [port_bits $group]
  place_row $names Metal4 $x 0 $south_step 0
  set x [expr {$x + ([llength $names] + 4) * $south_step}]
}
place_row [port_bits {rst_n clk}] Metal4 [expr {$width - 12.0}] 0 $south_step 0

# East edge, south to north
set east_step 2.1
place_row [port_bits {sb_ready sb_valid sb_last sb_data* res_valid res_engine res_cycles* scan_out*}] \
  Metal3 $width 12.0 0 $east_step
