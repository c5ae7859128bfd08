# eq_part constraints

# Select the mode
# Sign-off names the mode. The layout flow and synthesis run "flow", which is
# func_h with the test controls left free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func_h func_n shift flow}} {
  error "eq_part.sdc: unknown mode $mode"
}
source /opt/signoff/sdc.tcl

# Core clock or scan clock on clk
if {$mode eq "shift"} {
  set clock scan_clk
  set period 40.0
} elseif {$mode eq "func_n"} {
  set clock core_clk
  set period 9.6154
} else {
  set clock core_clk
  set period 8.0129
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $clock]
}

# Derate cells and nets by 5% both ways
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Keep edges sharp in the flow
# Sign-off's slow corner takes 1.12 times the wire capacitance. A path whose
# nets ran at slews of 0.9 to 1.3 ns lost 0.5 ns to that, against the 0.45 ns
# that the routed repair keeps in hand, so the flow buffers such nets first.
if {$mode eq "flow"} {
  set_max_transition 0.6 [current_design]
}

# Drive and load every port
# Timing views are written without drivers, because the driver's delay would
# otherwise be counted into every arc of the view.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Hold every output's slew at its pin
# Each output leaves through a buffer beside its pin. The limit is the
# specification's output slew (Constraints, Outputs), within which the views'
# tables hold every clock-to-output arc.
set_max_transition 0.33 [all_outputs]

# Port groups
set data_inputs [get_ports {sw_* job_valid job_carrier* job_parity job_mode job_slot* job_frame* job_context* sb_ready}]
set data_outputs [get_ports {job_ready sb_valid sb_data* sb_last res_*}]
set test_inputs [get_ports {scan_en test_mode}]

# Budgets of the functional ports
# Inputs are launched by a top register beside the pin and registered inside
# near the pin: the top takes 60% of the period and leaves 40%. Outputs come
# straight from a register and may cross an arm of the top: the top takes 70%.
# The reset reaches every register inside, across the whole partition, so the
# top takes only 30% of its period.
set outside [at_mean_arrival $clock]
if {$mode eq "shift"} {
  set input_share 0.25
  set output_share 0.25
  set reset_share 0.25
} else {
  set input_share 0.60
  set output_share 0.70
  set reset_share 0.30
}
set_input_delay {*}$outside -max [expr {$input_share * $period}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
set_input_delay {*}$outside -max [expr {$reset_share * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Budgets of the scan ports
# In shift every port counts against scan_clk. In the flow the scan ports get
# the functional shares, so that the chains are built and held like data.
set_input_delay {*}$outside -max [expr {$reset_share * $period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_input_delay {*}$outside -max [expr {$input_share * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$output_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Test controls by mode
if {$mode in {func_h func_n}} {
  # Hold the test controls low, because functional operation keeps them low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  # The chains carry no functional data, and scan_en is low, so nothing that
  # leaves on scan_out is timed in these modes. scan_in keeps its budget, so
  # that the first scan input of each chain stays a constrained endpoint.
  set_false_path -to [get_ports scan_out*]
} elseif {$mode eq "shift"} {
  # Hold test_mode high for the whole test, because it is static there.
  set_case_analysis 1 [get_ports test_mode]
}
