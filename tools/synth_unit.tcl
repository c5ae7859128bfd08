# Synthesis of one unit for its equivalence check

lassign $argv top stages netlist
set sources [lrange $argv 3 end]

# Read the standard cells first, since they set the time unit, then the SRAMs
foreach lib $::env(UNIT_LIBS) { read_liberty $lib }
read_lef $::env(UNIT_LEF)
set_thread_count $::env(UNIT_THREADS)

# Keep every register as written, constant and equal ones too
# A register that synthesis joins to another has no partner in the reference,
# and the larger units then end without an answer.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs rst_n

set rtl_options [list -top $top]
foreach box $::env(UNIT_BOXES) { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$sources
synthesize -effort medium -stages $stages
write_netlist -flat $netlist
