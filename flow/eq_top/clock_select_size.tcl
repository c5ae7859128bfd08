# Clock-select sizing on the routed top

# Load the routed and filled top with both corners' libraries
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SIZE_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/via_rc.tcl
set block [ord::get_db_block]

# Read the table of masters
set table {}
set file [open $::env(SIZE_TABLE)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign [split $line \t] name master
  lappend table $name $master
}
close $file

# Walk the cfg_clk delay chain from the select gate
set chain {}
set net [[[$block findInst u_clk_ctrl.u_cfg_select] findITerm Y] getNet]
while {1} {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1 || ![string match cfg_delay_* [[[lindex $loads 0] getInst] getName]]} break
  set inst [[lindex $loads 0] getInst]
  lappend chain $inst
  set net [[$inst findITerm X] getNet]
}
puts "clock_select_size.tcl: [llength $chain] delay cells behind u_clk_ctrl.u_cfg_select"

# Find each instance of the table
set changes {}
foreach {name master} $table {
  if {[regexp {^cfg_delay\.(\d+)$} $name -> position]} {
    if {$position < 1 || $position > [llength $chain]} {
      error "clock_select_size.tcl: $name, but the chain holds [llength $chain] delay cells"
    }
    set inst [lindex $chain [expr {$position - 1}]]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock_select_size.tcl: no instance $name"
    }
  }
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "clock_select_size.tcl: no master $master for $name"
  }
  lappend changes $inst $lib_master
}

# Take the fillers out, so that a wider cell finds room
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "clock_select_size.tcl: $fillers fillers taken out"

# Swap the masters in place
set touched {}
set swapped 0
foreach {inst lib_master} $changes {
  if {[[$inst getMaster] getName] eq [$lib_master getName]} continue
  set before [[$inst getMaster] getName]
  $inst setDoNotTouch 0
  $inst swapMaster $lib_master
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
  incr swapped
  puts "clock_select_size.tcl: [$inst getName] $before to [$lib_master getName]"
}

# Legalize around the swapped cells
# A wider master in a fixed slot can overlap a neighbour. The swapped cells
# stay fixed, so the neighbour moves, and every cell that moves has its nets
# routed again.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getLocation] eq [dict get $locations [$inst getName]]} continue
  incr moved
  lassign [$inst getLocation] x y
  puts "clock_select_size.tcl: [$inst getName] moved to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
check_placement -verbose

# Route the touched nets again
set touched [lsort -unique $touched]
puts "clock_select_size.tcl: $swapped cells swapped, $moved moved, [llength $touched] nets to route again"
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_size.rpt
file mkdir $::env(REPORTS_DIR)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_size_drc.rpt -verbose 0
check_antennas

# Fill the rows again and save
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(SIZE_ODB)
write_def $::env(SIZE_DEF)
puts "clock_select_size.tcl: wrote $::env(SIZE_ODB)"
