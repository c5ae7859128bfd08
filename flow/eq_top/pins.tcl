# Top pin placement

# Every port sits on its edge within the arm of the cross that meets it, the
# partitions fill the corners.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set part [[$block findInst u_part0] getMaster]
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]
set arm_west $part_width
set arm_east [expr {$width - $part_width}]
set arm_south $part_height
set arm_north [expr {$height - $part_height}]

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

# Place pins in a row centred on a point, one step apart
proc place_centred {names layer x y dx dy} {
  set count [llength $names]
  set x [expr {$x - ($count - 1) * $dx / 2.0}]
  set y [expr {$y - ($count - 1) * $dy / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# North: AXI around the clock generator ports, in the vertical arm
# Two Metal4 tracks apart, because 116 pins share the 130 um of the arm.
set north [port_bits {
  s_axi_awaddr* s_axi_awvalid s_axi_awready s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_wready
  s_axi_bresp* s_axi_bvalid s_axi_bready
  core_rst_n core_clk_n core_clk_h scan_clk smp_clk_h smp_clk_n smp_rst_n cfg_clk_o cfg_rst_n
  s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid s_axi_rready
}]
place_centred $north Metal4 [expr {($arm_west + $arm_east) / 2.0}] $height 0.96 0

# West: channelizer samples, in the horizontal arm
place_centred [port_bits {smp_valid smp_data*}] Metal3 0 [expr {($arm_south + $arm_north) / 2.0}] 0 2.1

# East: soft bits, in the horizontal arm
place_centred [port_bits {sb_ready sb_valid sb_data*}] Metal3 $width [expr {($arm_south + $arm_north) / 2.0}] 0 2.1

# South: test controls and chains, in the vertical arm
place_centred [port_bits {scan_en test_mode scan_in* scan_out*}] Metal4 [expr {($arm_west + $arm_east) / 2.0}] 0 2.4 0
