# Scan flop swap

# Replace each flop by its scan twin before the power grid is built. Flops that
# the scan exclusion names stay plain: clock generation and reset synchronizers,
# which test_mode bypasses.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan_swap.tcl: scan_en has no net to drive the scan flops"
}
set scan_enable [$scan_enable getNet]

# Swap flop by flop, keeping names and nets
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr kept
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_swap.tcl: $swapped flops swapped to scan flops, $kept left plain"

# Open every clock gate in shift
# Synthesis ties the test enable of the gates that it infers low, so their
# registers would not shift.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set opened 0
set tie_nets {}
foreach inst $gates {
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {$net ne "NULL" && [lsearch -exact $tie_nets $net] < 0} {
    lappend tie_nets $net
  }
}

# Remove tie cells that drive nothing now
foreach net $tie_nets {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set tie [[lindex $iterms 0] getInst]
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan_swap.tcl: $opened clock gates opened by scan_en"
