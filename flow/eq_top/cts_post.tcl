# Top steps after the clock tree

source $::env(LEVEL_DIR)/clock_taps.tcl

# Delay the data into each synchronizer's first stage
# In shift scan_clk reaches both sides of every crossing, through trees that
# are balanced only on their means, and the crossings are timed for hold. The
# mode control's write_open reached the sample FIFO's open synchronizer at
# its leaf 0.27 ns after its own and missed hold by 0.037 ns (run "Release
# 2.6"). In the functional modes a crossing is bounded by a whole period.
set delayed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {*.meta$*} [$inst getName]]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set driver [[$data getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match {sg13g2_tie*} [[[$driver getInst] getMaster] getName]]} continue
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins "[$inst getName]/D"] \
    -buffer_name sync_delay -net_name sync_delay]
  set_dont_touch [get_cells [get_full_name $cell]]
  incr delayed
}
puts "cts_post.tcl: $delayed delay cells ahead of synchronizer first stages"

source $::env(FLOW_SCRIPTS)/cts_post.tcl
