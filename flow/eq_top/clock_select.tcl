# Clock-select cells beside the generator ports

source $::env(LEVEL_DIR)/slots.tcl
set block [ord::get_db_block]

# Slots as sites east of the generator ports and rows below the top row
# The delay chain's slots are filled by the clock tree stage.
set slots [dict filter [clock_select_slots] key u_* cfg_out_drive_*]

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
