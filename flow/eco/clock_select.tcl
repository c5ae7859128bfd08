# Clock-select ECO on the routed top

# Load the released routed top with both corners' libraries
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/via_rc.tcl
set block [ord::get_db_block]
set touched {}
set eco_cells {}

# Look up an instance or fail
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock_select.tcl: no instance $name"
  }
  return $inst
}

# Net on an instance pin, or fail
proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock_select.tcl: no net on $name/$pin"
  }
  return [$iterm getNet]
}

# Remove an instance and the nets that only it drove
proc remove_inst {name} {
  global touched
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $iterm disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      lappend touched $net
    }
  }
  odb::dbInst_destroy $inst
}

# Remove the buffers that drive a net with no load, back to the first one that still drives something
proc remove_unloaded_buffers {net} {
  global touched
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      error "clock_select.tcl: [$net getName] is left without load behind [$inst getName]"
    }
    set input [$inst findITerm A]
    set next [$input getNet]
    puts "clock_select.tcl: removed [$inst getName], which drove only [$net getName]"
    $input disconnect
    $driver disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    set net $next
  }
  if {$net ne "NULL"} {
    lappend touched $net
  }
}

# Net by name, made when missing
proc new_net {name} {
  global touched
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  lappend touched $net
  return $net
}

# Place a new cell beside an anchor and connect its pins: add_cell NAME MASTER ANCHOR {PIN NET ...}
proc add_cell {name master anchor connections} {
  global touched eco_cells
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "clock_select.tcl: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  global slots
  if {[dict exists $slots $name]} {
    lassign [dict get $slots $name] x y orient
    $inst setOrient $orient
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  } else {
    $inst setLocation {*}$anchor
  }
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "clock_select.tcl: no pin $pin on $master"
    }
    $iterm connect $net
    lappend touched $net
  }
  set group [[ord::get_db_block] findGroup north_control]
  if {$group ne "NULL" && [string match u_clk_ctrl.* $name]} {
    $group addInst $inst
  }
  lappend eco_cells $inst
  return $inst
}

# Size of a stage, for one mux if it names its own
proc size_of {mux stage} {
  global sizes
  if {[dict exists $sizes $mux.$stage]} {
    return [dict get $sizes $mux.$stage]
  }
  return [dict get $sizes $stage]
}

# Pins of a two-input gate: the clock path's input first, on the pin that the order names
proc pin_order {order clock other output} {
  if {$order eq "AB"} {
    return [list A $clock B $other Y $output]
  }
  return [list B $clock A $other Y $output]
}

proc location {name} {
  return [[find_inst $name] getLocation]
}

# Stages, pins and cell sizes
# Every clock path from a generator to its tree's root is a chain of inverting
# NAND stages in pairs, with an inverter pair that brings the insertion back
# to the released one, then two inverters that drive the root. after_merge
# lists the stages behind the branch merge, and each *_pins entry says on
# which input (A or B) the clock path enters. The sizes, and the masters of
# the cfg_clk delay cells, were chosen by the sizing search on sign-off's
# parasitics of this routed design (make eco-size-search), so that in whole
# picoseconds the mode H path's fall delay exceeds its rise delay by 0 or 1 ps
# and the cfg_clk_o path's differ by at most 1 ps at both corners, with the
# released insertion kept to within 50 ps (run record "Clock-select ECO").
set structure [dict create \
  after_merge {delay_1 delay_2 test_gate test_select root_drive_1 root_drive_2} \
  cfg_chain {cfg_gate cfg_select} \
  cfg_out {cfg_out_drive_1 cfg_out_drive_2} \
  cfg_delays {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1} \
  gate_pins AB merge_pins BA test_gate_pins BA select_pins AB cfg_gate_pins AB cfg_select_pins AB]
set sizes [dict create \
  gate_n sg13g2_nand2_1 gate_h sg13g2_nand2_2 branch_merge sg13g2_nand2_2 delay_1 sg13g2_inv_1 delay_2 sg13g2_inv_2 \
  test_gate sg13g2_nand2_2 test_select sg13g2_nand2_2 root_drive_1 sg13g2_inv_4 root_drive_2 sg13g2_inv_4 \
  core.gate_n sg13g2_nand2_2 core.delay_1 sg13g2_inv_2 \
  cfg_gate sg13g2_nand2_2 cfg_select sg13g2_nand2_2 cfg_out_drive_1 sg13g2_inv_2 cfg_out_drive_2 sg13g2_inv_1]

# Places of the new cells, x and y in microns
# The edit session moves a cell that does not fit its slot to the nearest free
# site, the same one on every run, so the routes repeat from run to run.
set slots [dict create \
  u_clk_ctrl.u_core_mux.u_test_off {1710.24 2415.42 MX} \
  u_clk_ctrl.u_core_mux.u_scan_gate {1718.88 2415.42 MX} \
  u_clk_ctrl.u_core_mux.u_guard_n {1704.48 2426.76 R0} \
  u_clk_ctrl.u_core_mux.u_gate_n {1701.12 2422.98 MX} \
  u_clk_ctrl.u_core_mux.u_guard_h {1712.16 2419.20 R0} \
  u_clk_ctrl.u_core_mux.u_gate_h {1714.56 2426.76 R0} \
  u_clk_ctrl.u_core_mux.u_branch_merge {1717.44 2426.76 R0} \
  u_clk_ctrl.u_core_mux.u_delay_1 {1710.72 2419.20 R0} \
  u_clk_ctrl.u_core_mux.u_delay_2 {1720.32 2422.98 MX} \
  u_clk_ctrl.u_core_mux.u_test_gate {1710.72 2411.64 R0} \
  u_clk_ctrl.u_core_mux.u_test_select {1715.52 2415.42 MX} \
  u_clk_ctrl.u_core_mux.u_root_drive_1 {1723.68 2419.20 R0} \
  u_clk_ctrl.u_core_mux.u_root_drive_2 {1722.72 2422.98 MX} \
  u_clk_ctrl.u_smp_mux.u_test_off {1706.88 2411.64 R0} \
  u_clk_ctrl.u_smp_mux.u_scan_gate {1695.36 2415.42 MX} \
  u_clk_ctrl.u_smp_mux.u_guard_n {1676.64 2419.20 R0} \
  u_clk_ctrl.u_smp_mux.u_gate_n {1686.24 2419.20 R0} \
  u_clk_ctrl.u_smp_mux.u_guard_h {1688.64 2422.98 MX} \
  u_clk_ctrl.u_smp_mux.u_gate_h {1682.88 2426.76 R0} \
  u_clk_ctrl.u_smp_mux.u_branch_merge {1689.60 2419.20 R0} \
  u_clk_ctrl.u_smp_mux.u_delay_1 {1688.16 2419.20 R0} \
  u_clk_ctrl.u_smp_mux.u_delay_2 {1695.36 2419.20 R0} \
  u_clk_ctrl.u_smp_mux.u_test_gate {1698.24 2422.98 MX} \
  u_clk_ctrl.u_smp_mux.u_test_select {1685.76 2426.76 R0} \
  u_clk_ctrl.u_smp_mux.u_root_drive_1 {1692.48 2419.20 R0} \
  u_clk_ctrl.u_smp_mux.u_root_drive_2 {1690.56 2415.42 MX} \
  u_clk_ctrl.u_cfg_test_off {1728.96 2411.64 R0} \
  u_clk_ctrl.u_cfg_scan_gate {1727.04 2415.42 MX} \
  u_clk_ctrl.u_cfg_gate {1730.40 2411.64 R0} \
  u_clk_ctrl.u_cfg_select {1725.60 2411.64 R0} \
  cfg_out_drive_1 {1675.68 2392.74 MX} \
  cfg_out_drive_2 {1685.28 2392.74 MX} \
]

# Trial settings for sizing runs
foreach {name variable} {structure ECO_STRUCTURE sizes ECO_SIZES slots ECO_SLOTS} {
  if {[info exists ::env($variable)]} {
    set $name [dict merge [set $name] $::env($variable)]
  }
}

# Open a session of edits on the routed design
follow_edits

# Rebuild each clock mux
foreach mux {core smp} {
  set prefix u_clk_ctrl.u_${mux}_mux

  # Collect the nets that stay
  set test_mode [pin_net $prefix.u_test_mux S]
  set scan [pin_net $prefix.u_test_mux A1]
  set root [pin_net $prefix.u_test_mux X]
  set anchor_select [location $prefix.u_test_mux]
  set anchor_merge [location $prefix.u_merge]
  foreach branch {n h} {
    set source($branch) [pin_net $prefix.u_gate_$branch CLK]
    set enable($branch) [pin_net $prefix.u_gate_$branch GATE]
    set anchor_gate($branch) [location $prefix.u_gate_$branch]
  }

  # Clock each branch's guard latch and enable flops from one net
  # The tree builder put the H enable flops at the end of a chain of buffers,
  # about 3 ns behind the port. They now take the output of the chain's first
  # buffer, with the guard latch, and the rest of the chain, which fed only
  # them, goes. The NAND gate keeps the port's net, as the integrated clock
  # gate did, so that the H insertion stays as released. The latch then
  # closes a buffer delay after the gate's source rises, and the flops change
  # the enable a clock-to-output later still, so the enable never moves while
  # the gate passes the source.
  foreach branch {n h} {
    set guard_clock($branch) $source($branch)
    set flop_net [[[find_inst $prefix.u_enable_$branch.q\$_DFF_P_] findITerm CLK] getNet]
    if {$flop_net eq $source($branch)} continue
    set port_buffer {}
    foreach iterm [$source($branch) getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend port_buffer $inst
      }
    }
    if {[llength $port_buffer] != 1} {
      error "clock_select.tcl: [llength $port_buffer] buffers on [$source($branch) getName], one expected"
    }
    set guard_clock($branch) [[$port_buffer findITerm X] getNet]
    foreach stage {meta q} {
      set clock_pin [[find_inst $prefix.u_enable_$branch.$stage\$_DFF_P_] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $guard_clock($branch)
    }
    lappend touched $guard_clock($branch)
    remove_unloaded_buffers $flop_net
  }

  # Remove the integrated clock gates, the OR merge and the test mux
  foreach name {u_gate_n u_gate_h u_merge u_test_mux} {
    remove_inst $prefix.$name
  }

  # Select scan_clk in test mode
  set test_off [new_net $prefix.test_off]
  set scan_inverted [new_net $prefix.scan_inverted]
  add_cell $prefix.u_test_off sg13g2_inv_1 $anchor_select [list A $test_mode Y $test_off]
  add_cell $prefix.u_scan_gate sg13g2_nand2_1 $anchor_select [list A $scan B $test_mode Y $scan_inverted]

  # Guard each enable while its source is high, then gate the source
  foreach branch {n h} {
    set guard [new_net $prefix.guard_$branch]
    set gated($branch) [new_net $prefix.gated_${branch}_inverted]
    add_cell $prefix.u_guard_$branch sg13g2_dllrq_1 $anchor_gate($branch) \
      [list D $enable($branch) GATE_N $guard_clock($branch) RESET_B $test_off Q $guard]
    add_cell $prefix.u_gate_$branch [size_of $mux gate_$branch] $anchor_gate($branch) \
      [pin_order [dict get $structure gate_pins] $source($branch) $guard $gated($branch)]
  }

  # Merge the branches, then delay, select scan_clk and drive the root
  set merged [new_net $prefix.merged]
  add_cell $prefix.u_branch_merge [size_of $mux branch_merge] $anchor_merge \
    [pin_order [dict get $structure merge_pins] $gated(h) $gated(n) $merged]
  set previous $merged
  set stages [dict get $structure after_merge]
  foreach stage $stages {
    if {$stage eq [lindex $stages end]} {
      set output $root
    } else {
      set output [new_net $prefix.${stage}_out]
    }
    if {$stage eq "test_select"} {
      add_cell $prefix.u_test_select [size_of $mux test_select] $anchor_select \
        [pin_order [dict get $structure select_pins] $previous $scan_inverted $output]
    } elseif {$stage eq "test_gate"} {
      add_cell $prefix.u_test_gate [size_of $mux test_gate] $anchor_select \
        [pin_order [dict get $structure test_gate_pins] $previous $test_off $output]
    } else {
      add_cell $prefix.u_$stage [size_of $mux $stage] $anchor_merge [list A $previous Y $output]
    }
    set previous $output
  }
}

# Rebuild the cfg_clk select behind the divider
set prefix u_clk_ctrl
set test_mode [pin_net $prefix.u_cfg_mux S]
set scan [pin_net $prefix.u_cfg_mux A1]
set divided [pin_net $prefix.u_cfg_mux A0]
set root [pin_net $prefix.u_cfg_mux X]
set anchor [location $prefix.u_cfg_mux]
remove_inst $prefix.u_cfg_mux
set test_off [new_net $prefix.cfg_test_off]
set scan_inverted [new_net $prefix.cfg_scan_inverted]
add_cell $prefix.u_cfg_test_off sg13g2_inv_1 $anchor [list A $test_mode Y $test_off]
add_cell $prefix.u_cfg_scan_gate sg13g2_nand2_1 $anchor [list A $scan B $test_mode Y $scan_inverted]
set previous $divided
set stages [dict get $structure cfg_chain]
foreach stage $stages {
  if {$stage eq [lindex $stages end]} {
    set output $root
  } else {
    set output [new_net $prefix.${stage}_out]
  }
  switch $stage {
    cfg_gate { set pins [pin_order [dict get $structure cfg_gate_pins] $previous $test_off $output] }
    cfg_select { set pins [pin_order [dict get $structure cfg_select_pins] $previous $scan_inverted $output] }
    default { set pins [list A $previous Y $output] }
  }
  add_cell $prefix.u_$stage [dict get $sizes $stage] $anchor $pins
  set previous $output
}

# Collect the balance delay cells behind the cfg_clk select
set delay_cells {}
set net $root
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match cfg_delay_* [[[lindex $loads 0] getInst] getName]]} break
  set inst [[lindex $loads 0] getInst]
  lappend delay_cells $inst
  set net [[$inst findITerm X] getNet]
}

# Give the delay cells the masters of the plan
# A delay cell's fall is slower than its rise by an amount that depends on its
# input slew, and the share differs between the corners. The order of the
# delay cells, and the buffers between them, set the fall-rise difference of
# the cfg_clk path at both corners, where the stage sizes alone could set only
# one. Each cell in chain order keeps its master or takes the one named, in
# its own place.
set plan [dict get $structure cfg_delays]
if {[llength $plan] > 0} {
  if {[llength $plan] != [llength $delay_cells]} {
    error "clock_select.tcl: [llength $delay_cells] delay cells behind the cfg_clk select, [llength $plan] in the plan"
  }
  foreach inst $delay_cells master $plan {
    if {$master eq "keep" || $master eq [[$inst getMaster] getName]} continue
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
      error "clock_select.tcl: no master $master for [$inst getName]"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $lib_master
    $inst setDoNotTouch 1
    lappend touched [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
    puts "clock_select.tcl: [$inst getName] is now $master"
  }
}

# Drive cfg_clk_o from a pair of inverters
# They take the place of the port's buffer, and their sizes set the rise and
# fall delays of the forwarded clock apart from the tree that it shares with
# the cfg_clk registers.
set out_stages [dict get $structure cfg_out]
if {[llength $out_stages] > 0} {
  set port_net [[$block findBTerm cfg_clk_o] getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [$iterm getInst]
    }
  }
  if {[llength $driver] != 1 || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    error "clock_select.tcl: cfg_clk_o is not driven by one buffer"
  }
  set tap [[$driver findITerm A] getNet]
  set anchor [$driver getLocation]
  remove_inst [$driver getName]
  set previous $tap
  foreach stage $out_stages {
    if {$stage eq [lindex $out_stages end]} {
      set output $port_net
    } else {
      set output [new_net ${stage}_out]
    }
    set output_pin [expr {[string match *buf* [dict get $sizes $stage]] ? "X" : "Y"}]
    add_cell $stage [dict get $sizes $stage] $anchor [list A $previous $output_pin $output]
    set previous $output
  }
}

# Place the new cells and route the changed nets
set touched [lsort -unique $touched]
puts "clock_select.tcl: [llength $eco_cells] new cells, [llength $touched] changed nets"
read_sdc $::env(ECO_SDC)
file mkdir $::env(REPORTS_DIR)
set result [follow_edits -detailed -route_args "-bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt"]
puts "clock_select.tcl: follow_edits $result"
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts "clock_select.tcl: [$inst getName] [[$inst getMaster] getName] at [format {%.2f %.2f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] [$inst getOrient]"
}
check_placement -verbose
check_antennas

# Fill the rows again
# The edit session took every filler out, so they all go back.
filler_placement $::env(FILL_CELLS)

# Save the design and its constraints
global_connect
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "clock_select.tcl: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
