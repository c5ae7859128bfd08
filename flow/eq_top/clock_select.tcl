# Clock-select cells beside the generator ports

source $::env(LEVEL_DIR)/slots.tcl
set block [ord::get_db_block]

# Slots as sites east of the generator ports and rows below the top row
# The arrangement is release 1.2's, laid around the four generator ports.
# Each cell takes the orientation of its row.
set slots [dict create \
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

# Drive cfg_clk_o from a pair of inverters
# They stand apart from the tree that cfg_clk_o shares with the cfg_clk
# registers, so that the sizing stage can set the forwarded clock's rise and
# fall delays. The port keeps its net, and the select gate and registers move
# to a net of their own.
set port_net [[$block findBTerm cfg_clk_o] getNet]
set tree_net [odb::dbNet_create $block cfg_clk]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set between [odb::dbNet_create $block cfg_out_drive_1_out]
foreach {name master input output} [list cfg_out_drive_1 sg13g2_inv_2 $tree_net $between \
    cfg_out_drive_2 sg13g2_inv_1 $between $port_net] {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}
$port_net setDoNotTouch 1

# Fix every cell in its slot
dict for {name slot} $slots {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_select.tcl: no instance $name"
  }
  place_in_slot $inst {*}$slot FIRM
  $inst setDoNotTouch 1
}

# Stop on a slot that overlaps another fixed cell
set overlaps 0
dict for {name slot} $slots {
  foreach other [fixed_overlaps [$block findInst $name]] {
    puts "clock_select.tcl: $name overlaps $other"
    incr overlaps
  }
}
if {$overlaps} {
  error "clock_select.tcl: $overlaps overlaps of fixed cells"
}
lassign [[$block findInst u_clk_ctrl.u_cfg_select] getLocation] x y
puts "clock_select.tcl: [dict size $slots] cells fixed beside the generator ports, u_clk_ctrl.u_cfg_select at\
 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
