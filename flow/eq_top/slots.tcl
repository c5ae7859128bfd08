# Slots beside the generator ports

# Place an instance a number of sites east of the generator ports' mean x and
# a number of rows below the top row, in the orientation of that row
# Macros cut the rows into pieces, so rows are counted by their height.
proc place_in_slot {inst sites below status} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
  }
  set heights [lsort -integer [dict keys $rows]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_x [[$block getCoreArea] xMin]
  set total 0
  foreach port {core_clk_n core_clk_h smp_clk_h smp_clk_n} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    incr total [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set anchor_x [expr {$core_x + round(($total / 4.0 - $core_x) / $site_width) * $site_width}]
  set y [lindex $heights end-$below]
  $inst setOrient [[dict get $rows $y] getOrient]
  $inst setLocation [expr {$anchor_x + $sites * $site_width}] $y
  $inst setPlacementStatus $status
}

# Fixed cells that overlap an instance
proc fixed_overlaps {inst} {
  set box [$inst getBBox]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![$other isFixed]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend found [$other getName]
    }
  }
  return $found
}

# Slots as sites east of the generator ports and rows below the top row
# The arrangement is release 1.2's, laid around the four generator ports.
# Each cell takes the orientation of its row.
set ::slot_table [dict create \
  u_clk_ctrl.u_core_mux.u_test_off {4 5} \
  u_clk_ctrl.u_core_mux.u_scan_gate {22 5} \
  u_clk_ctrl.u_core_mux.u_guard_n {2 3} \
  u_clk_ctrl.u_core_mux.u_gate_n {-15 3} \
  u_clk_ctrl.u_core_mux.u_guard_h {8 4} \
  u_clk_ctrl.u_core_mux.u_gate_h {19 3} \
  u_clk_ctrl.u_core_mux.u_branch_merge {19 2} \
  u_clk_ctrl.u_core_mux.u_delay_1 {4 4} \
  u_clk_ctrl.u_core_mux.u_delay_2 {25 3} \
  u_clk_ctrl.u_core_mux.u_test_gate {5 6} \
  u_clk_ctrl.u_core_mux.u_test_select {15 5} \
  u_clk_ctrl.u_core_mux.u_root_drive_1 {33 4} \
  u_clk_ctrl.u_core_mux.u_root_drive_2 {30 3} \
  u_clk_ctrl.u_smp_mux.u_test_off {-3 6} \
  u_clk_ctrl.u_smp_mux.u_scan_gate {-27 5} \
  u_clk_ctrl.u_smp_mux.u_guard_n {-66 4} \
  u_clk_ctrl.u_smp_mux.u_gate_n {-46 4} \
  u_clk_ctrl.u_smp_mux.u_guard_h {-41 3} \
  u_clk_ctrl.u_smp_mux.u_gate_h {-53 2} \
  u_clk_ctrl.u_smp_mux.u_branch_merge {-39 4} \
  u_clk_ctrl.u_smp_mux.u_delay_1 {-42 4} \
  u_clk_ctrl.u_smp_mux.u_delay_2 {-27 4} \
  u_clk_ctrl.u_smp_mux.u_test_gate {-21 3} \
  u_clk_ctrl.u_smp_mux.u_test_select {-47 2} \
  u_clk_ctrl.u_smp_mux.u_root_drive_1 {-33 4} \
  u_clk_ctrl.u_smp_mux.u_root_drive_2 {-37 5} \
  u_clk_ctrl.u_cfg_test_off {43 6} \
  u_clk_ctrl.u_cfg_scan_gate {40 5} \
  u_clk_ctrl.u_cfg_gate {46 6} \
  u_clk_ctrl.u_cfg_select {36 6} \
  cfg_out_drive_1 {-86 11} \
  cfg_out_drive_2 {-48 11} \
]

# Slots of the cfg_clk delay chain, in chain order
set ::chain_table {{35 5} {-3 7} {24 4} {7 5} {26 5}}

# Widest master that the sizing stage may give each cell
set ::widest_masters {
  *.u_gate_n sg13g2_nand2_2 *.u_gate_h sg13g2_nand2_2 *.u_branch_merge sg13g2_nand2_2
  *.u_test_gate sg13g2_nand2_2 *.u_test_select sg13g2_nand2_2
  u_clk_ctrl.u_cfg_gate sg13g2_nand2_2 u_clk_ctrl.u_cfg_select sg13g2_nand2_2
  *.u_delay_1 sg13g2_inv_8 *.u_delay_2 sg13g2_inv_8
  *.u_root_drive_1 sg13g2_inv_16 *.u_root_drive_2 sg13g2_inv_16
  cfg_out_drive_* sg13g2_inv_16 chain.* sg13g2_buf_16
}

# Slots spread along their rows so that each holds the widest master it may get
# Cells keep their order in a row and move east only as far as the cell west
# of them needs. The chain's slots are named chain.1 and on.
proc clock_select_slots {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set all $::slot_table
  set position 0
  foreach slot $::chain_table {
    dict set all chain.[incr position] $slot
  }
  set rows [dict create]
  dict for {name slot} $all {
    lassign $slot sites below
    set width 0
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    }
    foreach {pattern master} $::widest_masters {
      if {[string match $pattern $name]} {
        set width [expr {max($width, [[$db findMaster $master] getWidth] / $site_width)}]
      }
    }
    dict lappend rows $below [list $sites $name $width]
  }
  set spread [dict create]
  dict for {below cells} $rows {
    set cursor -100000
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell sites name width
      set sites [expr {max($sites, $cursor)}]
      dict set spread $name [list $sites $below]
      set cursor [expr {$sites + $width}]
    }
  }
  return $spread
}
