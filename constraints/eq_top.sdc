# eq_top constraints

# Select the mode
# Sign-off names the mode. The layout flow and synthesis run "flow", which is
# func_h with scan_en left free, so that shift paths get hold repair. test_mode
# stays low there: in shift it only hands the clock roots to scan_clk and
# bypasses the reset synchronizers, which moves no shift path to another tree.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func_h func_n shift flow}} {
  error "eq_top.sdc: unknown mode $mode"
}
source /opt/signoff/sdc.tcl

set core_mux u_clk_ctrl.u_core_mux
set smp_mux u_clk_ctrl.u_smp_mux
set core_root [get_pins $core_mux.u_root_drive_2/Y]
set smp_root [get_pins $smp_mux.u_root_drive_2/Y]
set cfg_root [get_pins u_clk_ctrl.u_cfg_select/Y]

# Generator clocks, which run in every mode
create_clock -name core_clk_h -period 8.0129 [get_ports core_clk_h]
create_clock -name core_clk_n -period 9.6154 [get_ports core_clk_n]
create_clock -name smp_clk_h -period 10.6838 [get_ports smp_clk_h]
create_clock -name smp_clk_n -period 12.8206 [get_ports smp_clk_n]

# Functional clocks behind the muxes
# Each mux gates both generators in NAND gates behind guard latches and merges
# them in a NAND gate. The gate of a stopped branch gives 1, so the branch of
# the other mode is cut at its merge input with that value. The mux output is
# a combinational clock, so that its latency is traced through the gates and
# not through the enable flops or the guard latches, and the divided cfg_clk
# takes it as master at the select gate after the divider.
if {$mode eq "func_n"} {
  set branch n
  set idle_input B
} else {
  set branch h
  set idle_input A
}
if {$mode ne "shift"} {
  # Cut the idle branch at each merge gate, because its guard is low in this mode.
  set_case_analysis 1 [get_pins $core_mux.u_branch_merge/$idle_input]
  set_case_analysis 1 [get_pins $smp_mux.u_branch_merge/$idle_input]
  # The mux outputs carry the selected generator.
  create_generated_clock -name core_clk -combinational -source [get_ports core_clk_$branch] \
    -master_clock core_clk_$branch $core_root
  create_generated_clock -name smp_clk -combinational -source [get_ports smp_clk_$branch] \
    -master_clock smp_clk_$branch $smp_root
  # The divider's select gate carries cfg_clk.
  create_generated_clock -name cfg_clk -divide_by 2 -source $core_root \
    -master_clock core_clk $cfg_root
  set cfg_source cfg_clk
  set core_period [expr {$branch eq "h" ? 8.0129 : 9.6154}]
} else {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set cfg_source scan_clk
  set core_period 40.0
}

# Forwarded AXI clock
# cfg_clk leaves on cfg_clk_o, and the AXI master runs on it. The port is a
# clock source and takes no output delay. The clock is combinational, so that
# its latency is traced through the output drivers and never through the
# divider flop, which scan_clk also reaches in shift.
create_generated_clock -name cfg_clk_o -combinational -source $cfg_root \
  -master_clock $cfg_source [get_ports cfg_clk_o]

# Uncertainty and propagation
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets by 5% both ways
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hold every output's slew at its pin
# Each output leaves through a buffer beside its pin. The limit is the
# specification's output slew (Constraints, Outputs), within which the views'
# tables hold every clock-to-output arc.
set_max_transition 0.33 [all_outputs]

# Clocks that keep no phase to each other
# Paths between them cross through synchronizers or Gray-coded pointers. Each
# keeps a bound of the shorter period, measured without clock latency, and no
# hold check.
if {$mode eq "shift"} {
  set groups {{scan_clk cfg_clk_o} core_clk_h core_clk_n smp_clk_h smp_clk_n}
} elseif {$branch eq "h"} {
  set groups {{core_clk_h core_clk cfg_clk cfg_clk_o} core_clk_n {smp_clk_h smp_clk} smp_clk_n}
} else {
  set groups {{core_clk_n core_clk cfg_clk cfg_clk_o} core_clk_h {smp_clk_n smp_clk} smp_clk_h}
}
set period [dict create core_clk_h 8.0129 core_clk_n 9.6154 smp_clk_h 10.6838 smp_clk_n 12.8206 scan_clk 40.0]
if {$mode ne "shift"} {
  dict set period core_clk [dict get $period core_clk_$branch]
  dict set period smp_clk [dict get $period smp_clk_$branch]
  dict set period cfg_clk [expr {2 * [dict get $period core_clk]}]
}
dict set period cfg_clk_o [expr {$mode eq "shift" ? 40.0 : [dict get $period cfg_clk]}]
foreach from_group $groups {
  foreach to_group $groups {
    if {$from_group eq $to_group} continue
    set bound [lindex [lsort -real [lmap clock [concat $from_group $to_group] { dict get $period $clock }]] 0]
    # Bound each crossing by the shorter period and take it out of hold.
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from_group] -to [get_clocks $to_group]
    set_false_path -hold -from [get_clocks $from_group] -to [get_clocks $to_group]
  }
}

# Take each core mux enable to its copy on core_clk as a crossing
# u_core_on_n and u_core_on_h copy both enables for mode_ctrl. The enable of
# the mode's own branch shares core_clk's group, but it changes only in a
# handover, when core_clk keeps no phase to either generator. Its copy
# therefore gets the bound of the other one and no hold check.
if {$mode ne "shift"} {
  set enable_copies [get_pins {u_clk_ctrl.u_core_on_n.meta*/D u_clk_ctrl.u_core_on_h.meta*/D}]
  set_max_delay [dict get $period core_clk] -ignore_clock_latency -from [get_clocks core_clk_$branch] -to $enable_copies
  set_false_path -hold -from [get_clocks core_clk_$branch] -to $enable_copies
}

# Take the selects' clear from core_clk_n as a crossing
# u_clk_ctrl.select_clear runs on core_clk_n and clears the selects and the
# enable copies, on core_clk, without an edge. It rises only after both
# synchronized resets have been low for ten core_clk_n cycles, and the clear
# is always released by the synchronized reset that rises first, on core_clk,
# while select_clear is still high (asserted in the clk_ctrl unit bench), so
# its own fall releases nothing. In mode N core_clk_n shares core_clk's
# group, so the path gets the core period as a bound and no removal check.
if {$mode ne "shift"} {
  set select_clear [get_cells {u_clk_ctrl.select_clear*}]
  set_max_delay [dict get $period core_clk] -ignore_clock_latency -from $select_clear
  set_false_path -hold -from $select_clear
}

# Port groups
set west_inputs [get_ports {smp_data* smp_valid}]
set east_outputs [get_ports {sb_data* sb_valid}]
set east_inputs [get_ports sb_ready]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set resets [get_ports {core_rst_n smp_rst_n cfg_rst_n}]
set test_inputs [get_ports {scan_en test_mode}]

if {$mode eq "shift"} {
  # Shift: every port against scan_clk
  set outside [at_mean_arrival scan_clk]
  foreach ports [list $west_inputs $east_inputs $axi_inputs $resets $test_inputs [get_ports scan_in*]] {
    set_input_delay {*}$outside -max 10.0 $ports
    set_input_delay {*}$outside -min 0.0 $ports
  }
  foreach ports [list $east_outputs $axi_outputs [get_ports scan_out*]] {
    set_output_delay {*}$outside -max 10.0 $ports
    set_output_delay {*}$outside -min 0.0 $ports
  }
  # Hold test_mode high for the whole test, because it is static there. It
  # blocks the merged generators at each mux's test gate, so scan_clk alone
  # reaches the roots.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # West: channelizer samples on smp_clk
  # In flow the minimum is -0.25 ns, so that hold repair pads these inputs for
  # shift as well. There they count from the mean of all registers, which the
  # sample registers follow by up to 0.2 ns at the fast corner.
  set outside [at_mean_arrival smp_clk]
  set west_min [expr {$mode eq "flow" ? -0.25 : 0.6}]
  set_input_delay {*}$outside -max 4.8 $west_inputs
  set_input_delay {*}$outside -min $west_min $west_inputs

  # East: soft bits on core_clk
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 4.4 $east_inputs
  set_input_delay {*}$outside -min 0.0 $east_inputs
  set_output_delay {*}$outside -max 4.4 $east_outputs
  set_output_delay {*}$outside -min 0.0 $east_outputs

  # North: AXI4-Lite against cfg_clk
  # In flow the outputs' minimum is -0.1 ns, so that hold repair pads them for
  # shift as well. There they count from the mean of all registers, which the
  # AXI registers lead at the fast corner (s_axi_rdata[25] missed by 0.016 ns).
  set outside [at_mean_arrival cfg_clk]
  set axi_output_min [expr {$mode eq "flow" ? -0.1 : 0.0}]
  set_input_delay {*}$outside -max 8.0 $axi_inputs
  set_input_delay {*}$outside -min 0.0 $axi_inputs
  set_output_delay {*}$outside -max 8.0 $axi_outputs
  set_output_delay {*}$outside -min $axi_output_min $axi_outputs

  # Resets are asserted at any time and released through synchronizers.
  # Bound them by one core period without latency and take them out of hold.
  # The bound also times the first stage of the divider's release
  # synchronizer (u_divide_release), whose data is core_rst_n OR cfg_rst_n.
  set_max_delay $core_period -ignore_clock_latency -from $resets
  if {$mode eq "flow"} {
    # Keep the hold check that shift makes on each reset, against the clock of
    # its synchronizer, so that hold repair pads the resets for shift too.
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {core_rst_n cfg_rst_n}]
    set_input_delay {*}[at_mean_arrival smp_clk] -min 0.0 [get_ports smp_rst_n]
  } else {
    set_false_path -hold -from $resets
  }

  # Test controls and chains
  # Each chain starts in the smp_clk flops and ends in the last partition, so
  # scan_in counts against smp_clk and scan_out against core_clk.
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max [expr {0.25 * $core_period}] $test_inputs
  set_input_delay {*}$outside -min 0.0 $test_inputs
  set_output_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
  # In flow the scan inputs' minimum is -0.25 ns, as the west inputs' is,
  # so that hold repair pads them for shift: there they count from the mean
  # of all registers, which the sample registers behind them follow.
  set outside [at_mean_arrival smp_clk]
  set scan_in_min [expr {$mode eq "flow" ? -0.25 : 0.0}]
  set_input_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports scan_in*]
  set_input_delay {*}$outside -min $scan_in_min [get_ports scan_in*]
  # Hold test_mode low, because functional operation keeps it low.
  set_case_analysis 0 [get_ports test_mode]
  if {$mode ne "flow"} {
    # Hold scan_en low, because functional operation keeps it low.
    set_case_analysis 0 [get_ports scan_en]
    # The chains carry no functional data, and scan_en is low, so nothing that
    # leaves on scan_out is timed in these modes. scan_in keeps its budget, so
    # that the first scan input of each chain stays a constrained endpoint.
    set_false_path -to [get_ports scan_out*]
  }
}

# Cut the held inputs of the clock gates
# Their values are constant in the mode, but the timer still takes their slews
# into the slews of the clock path, which delays every clock behind it by up
# to 20 ps at the slow corner and parts the timer from the hand-off views.
if {$mode eq "shift"} {
  set held {}
  foreach mux [list $core_mux $smp_mux] {
    lappend held $mux.u_scan_gate/B $mux.u_test_select/A
  }
  lappend held u_clk_ctrl.u_cfg_scan_gate/B u_clk_ctrl.u_cfg_select/A
} else {
  set held {}
  foreach mux [list $core_mux $smp_mux] {
    lappend held $mux.u_branch_merge/$idle_input $mux.u_test_gate/A $mux.u_test_select/B
  }
  lappend held u_clk_ctrl.u_cfg_gate/B u_clk_ctrl.u_cfg_select/B
}
foreach pin $held {
  set_disable_timing [get_pins $pin]
}
