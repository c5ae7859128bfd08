# Gather each sample-steering stream's clock gate and its nine flops

# Each stream of the sample steering keeps its count and parity in nine flops
# behind a clock gate of its own. Their data inputs are shared by all streams
# and each output bit feeds that bit's 64-way select, so global placement
# spreads a stream's flops along the west arm, up to 900 um apart (release
# 2.3's layout), and the gate drives them over those wires. Routed, those
# branches reached the flops up to 0.4 ns after the rest of the core tree,
# which alone took scan_clk's spread over the block past 0.5 ns in shift (run
# "Release 2.3", scan_clk in shift), and their state nets ran the length of
# the arm where global routing overflowed. Each group of ten cells is moved
# to the median of its cells' places before the repair and the detailed
# placement, which legalize them side by side.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_smp_steer\.g_stream\\\[(\d+)\\\]\.} [$inst getName] -> stream]} {
    dict lappend groups $stream $inst
  }
}
if {[dict size $groups] != 64} {
  error "stream_groups.tcl: [dict size $groups] stream groups found, 64 expected"
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set moved 0
set spans {}
foreach stream [lsort -integer [dict keys $groups]] {
  set insts [dict get $groups $stream]
  if {[llength $insts] != 10} {
    error "stream_groups.tcl: stream $stream has [llength $insts] cells, a clock gate and nine flops expected"
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend spans [expr {[lindex [lsort -integer $xs] end] - [lindex [lsort -integer $xs] 0]}]
  set x [median $xs]
  set y [median $ys]
  foreach inst $insts {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved
  }
}
set spans [lsort -integer $spans]
puts "stream_groups.tcl: $moved cells of 64 streams gathered at their medians; spans before,\
 median [format %.0f [ord::dbu_to_microns [median $spans]]] um, widest [format %.0f [ord::dbu_to_microns [lindex $spans end]]] um"
