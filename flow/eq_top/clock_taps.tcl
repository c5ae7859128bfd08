# Clock taps and delays of the top

# Mean late arrival at a clock's own registers, the partitions left out
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {[string match u_part* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Add cells of one kind before some load pins, or after a net's driver, one
# at a time while the measured value stays under its target, and list them
# A cell that passes the target is taken out again, unless it is of the last
# kind and leaves the value nearer the target than before.
proc add_delays {cell_kind where measure target name last} {
  set kept {}
  set value [uplevel #0 $measure]
  while {$value < $target && [llength $kept] < 10} {
    set cell_name ${name}_[llength $kept]
    if {[lindex $where 0] eq "-load_pins"} {
      set cell [insert_buffer -buffer_cell $cell_kind -load_pins [get_pins [lindex $where 1]] \
        -buffer_name $cell_name -net_name $cell_name]
    } else {
      set cell [insert_buffer -buffer_cell $cell_kind -net [get_nets -of_objects [get_pins [lindex $where 1]]] \
        -buffer_name $cell_name -net_name $cell_name]
    }
    estimate_parasitics -placement
    set before $value
    set value [uplevel #0 $measure]
    if {$value > $target && (!$last || $value - $target > $target - $before)} {
      take_out [get_full_name $cell]
      estimate_parasitics -placement
      break
    }
    lappend kept [get_full_name $cell]
  }
  return $kept
}

# Take an inserted cell out again and join its output net to its input net
# remove_buffers refuses the delay cells (RSZ-0097), which left cfg_clk 0.35 ns
# late.
proc take_out {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbNet_destroy $output
}

# Long delay cells for the bulk, then shorter ones, then buffers
# The cells are kept from repair only once all are in, since a kept cell on the
# net stops the next insertion.
proc balance {where measure target name {kinds {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}} {pass 1}} {
  set counts {}
  set cells {}
  foreach kind $kinds step [lrange {coarse medium fine} end-[expr {[llength $kinds] - 1}] end] {
    set kept [add_delays $kind $where $measure $target ${name}_$step [expr {$pass && $kind eq [lindex $kinds end]}]]
    lappend counts [llength $kept]
    lappend cells {*}$kept
  }
  foreach cell $cells {
    set_dont_touch [get_cells $cell]
  }
  return $counts
}

# Drive each core mux branch gate straight from its generator's port
# Once the select clear's ten flops joined core_clk_n (release 2.3), the tree
# builder took the mode N gate in under a leaf of core_clk_n's own tree, two
# buffers that put mode N's insertion 0.29 ns after mode H's at the slow
# corner, while the mode H gate stayed on its port's net. Both gates take
# their port's net, ahead of the generator's own tree.
foreach {port gate} {core_clk_n u_clk_ctrl.u_core_mux.u_gate_n core_clk_h u_clk_ctrl.u_core_mux.u_gate_h} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} {
    error "clock_taps.tcl: no branch gate $gate"
  }
  set pin [$inst findITerm A]
  if {[[$pin getNet] getName] ne [$port_net getName]} {
    set before [[$pin getNet] getName]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $port_net
    $inst setDoNotTouch $kept
    puts "clock_taps.tcl: $gate/A moved from $before to the port net of $port"
  }
}
estimate_parasitics -placement

# Buffer every generator port whose few sinks got no tree
# The tree builder leaves a clock of three sinks without a buffer, and a port
# must drive a buffer before it meets logic.
foreach port {core_clk_n core_clk_h smp_clk_n smp_clk_h} {
  set net [get_nets -of_objects [get_ports $port]]
  set buffered 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[regexp {^sg13g2_(buf|inv)} [get_property [get_property $pin instance] ref_name]]} { set buffered 1 }
  }
  if {!$buffered} {
    set cell [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name ${port}_root -net_name ${port}_root]
    set_dont_touch $cell
    puts "clock_taps.tcl: buffered $port"
  }
}
estimate_parasitics -placement

set core_root u_clk_ctrl.u_core_mux.u_root_drive_2/Y
set smp_root u_clk_ctrl.u_smp_mux.u_root_drive_2/Y
set cfg_root u_clk_ctrl.u_cfg_select/Y

# Clock the divider from the root of the core tree
# Behind a leaf of the tree the divider put cfg_clk 1.3 ns after the core
# registers. From the root cfg_clk starts early and is delayed to match.
set divider [[ord::get_db_block] findInst u_clk_ctrl.divide_q\$_DFF_P_]
if {$divider eq "NULL"} {
  error "clock_taps.tcl: no divider flop u_clk_ctrl.divide_q"
}
set root [[ord::get_db_block] findInst [file dirname $core_root]]
set clock_pin [$divider findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$root findITerm Y] getNet]
estimate_parasitics -placement

# Free the cells that the delays attach to
# The floorplan keeps every clock-select cell from repair, which also bars an
# insertion at its pins, so the three cells are released until the delays
# are in.
set attached [get_cells {u_clk_ctrl.u_cfg_select u_clk_ctrl.u_cfg_scan_gate u_clk_ctrl.u_smp_mux.u_scan_gate}]
unset_dont_touch $attached

# Delay cfg_clk behind its select gate until its registers meet the core registers
# The chain takes the shorter delay cells only. Behind two of the longest the
# cfg_clk_o pulse was 34 ps (slow) and 20 ps (fast) short of even, and the
# clock-select sizing found no set within 1 ps at both corners, because every
# size of a long cell that moves the fast corner's sum moves the insertion by
# 300 ps.
set core_mean [mean_arrival core_clk]
set cfg_added [balance [list -net $cfg_root] {mean_arrival cfg_clk} $core_mean cfg_delay {sg13g2_dlygate4sd1_1 sg13g2_buf_1}]
puts "clock_taps.tcl: [join $cfg_added +] delay cells and buffers behind $cfg_root, cfg_clk registers\
 [format %.3f [expr {[mean_arrival cfg_clk] - $core_mean}]] ns from the core registers"

# Fix the head of the delay chain in release 1.2's slots
# A cell whose slot holds another fixed cell stays where it was inserted.
source $::env(LEVEL_DIR)/slots.tcl
set spread [clock_select_slots]
set chain_slots [lmap position {1 2 3 4 5} { dict get $spread chain.$position }]
set net [[[[ord::get_db_block] findInst [file dirname $cfg_root]] findITerm Y] getNet]
foreach slot $chain_slots {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1 || ![string match cfg_delay_* [[[lindex $loads 0] getInst] getName]]} break
  set inst [[lindex $loads 0] getInst]
  set before [$inst getLocation]
  place_in_slot $inst {*}$slot FIRM
  set others [fixed_overlaps $inst]
  if {[llength $others]} {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$before
    puts "clock_taps.tcl: [$inst getName] left in place, its slot holds $others"
  } else {
    puts "clock_taps.tcl: [$inst getName] ([[$inst getMaster] getName]) fixed in slot $slot"
  }
  set net [[$inst findITerm X] getNet]
}
estimate_parasitics -placement

# Delay scan_clk into the sample mux and the cfg_clk select
# In shift scan_clk drives all three trees through their scan gates. Each
# short tree gets a delay ahead of its scan gate until it reaches its
# registers with the core tree, because the crossings between them are timed
# for hold in shift. The sample tree stops short of the core tree rather than
# pass it, since the sample FIFO's synchronizers of core_clk signals hold its
# tightest hold paths in shift (run "Release 2.6"). The flow's constraints hold the scan paths closed, so
# arrivals are taken at the scan gates' inputs. Behind them each path has a
# scan gate and a select gate, and the muxes two root drivers more, whose
# delay is taken from their arcs. The latches make the arrivals ahead of the
# roots data arrivals, which are of no use here.
proc root_drive {mux} {
  set total 0.0
  foreach {cell edge} {u_root_drive_1 fall u_root_drive_2 rise} {
    set arc [get_timing_edges -from [get_pins $mux.$cell/A] -to [get_pins $mux.$cell/Y]]
    set total [expr {$total + [get_property $arc delay_max_$edge]}]
  }
  return $total
}

set core_tree [expr {$core_mean - [arrival $core_root]}]
set smp_tree [expr {[mean_arrival smp_clk] - [arrival $smp_root]}]
set cfg_tree [expr {[mean_arrival cfg_clk] - [arrival $cfg_root]}]
set core_drive [root_drive u_clk_ctrl.u_core_mux]
set smp_drive [root_drive u_clk_ctrl.u_smp_mux]
create_clock -name shift_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_probe]
set shift_core [expr {[arrival u_clk_ctrl.u_core_mux.u_scan_gate/A] + $core_drive + $core_tree}]
foreach {scan_input tree name} [list u_clk_ctrl.u_smp_mux.u_scan_gate/A [expr {$smp_tree + $smp_drive}] smp_shift_delay \
    u_clk_ctrl.u_cfg_scan_gate/A $cfg_tree cfg_shift_delay] {
  set added [balance [list -load_pins $scan_input] [list arrival $scan_input] [expr {$shift_core - $tree}] $name \
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} [expr {$name ne "smp_shift_delay"}]]
  puts "clock_taps.tcl: [join $added +] delay cells and buffers ahead of $scan_input, [format %.3f [expr {[arrival $scan_input] + $tree - $shift_core}]] ns from the core tree in shift"
}
delete_clock [get_clocks shift_probe]
set_dont_touch $attached

# Delay each partition's clock pin by the lag that extraction shows
# On placement wires the tree looks balanced against the partitions, but the
# extracted top clocks its own registers about 0.18 ns after the partitions'
# flops and 0.41 ns after their SRAMs (release 2.0's clock report), which took
# scan_clk's spread over the block to 0.58 ns in shift.
foreach part [lsort [lmap inst [get_cells -filter "ref_name == eq_part"] { get_full_name $inst }]] {
  set pin $part/clk
  set before [arrival $pin]
  set added [balance [list -load_pins $pin] [list arrival $pin] [expr {$before + $::env(PART_CLOCK_LAG)}] ${part}_clock_delay]
  puts "clock_taps.tcl: [join $added +] delay cells and buffers ahead of $pin, [format %.3f [expr {[arrival $pin] - $before}]] ns added"
}
