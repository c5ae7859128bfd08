# Fewer rail stacks

# Where a TopMetal1 strap crosses a rail of its net, the stack down to Metal1
# takes four of the 33 horizontal tracks of a gcell on Metal3 and Metal5 and
# a few vertical ones on Metal2 and Metal4, and the cross's nets meet such a
# column every 18.9 um. Along the channel under the context SRAM these columns
# were the narrowest places of global routing, and beside the crossing the
# next (run "Release 2.6"). The channel keeps no stacks, since its rails run
# on past the SRAM's halo at both ends. Each rail outside it keeps the stack
# of one strap of its net in RAIL_STACK_STRIDE, staggered from rail to rail,
# and at least one.
set block [ord::get_db_block]
set part_height [ord::dbu_to_microns [[[$block findInst u_part0] getMaster] getHeight]]
set arm_y0 [ord::microns_to_dbu $part_height]
set sram [[$block findInst u_ctx_ram.u_macro] getBBox]
set ::channel [list [$sram xMin] [$sram xMax] $arm_y0 [$sram yMin]]
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Hook scripts run inside a procedure, so the channel is a global
proc in_channel {x y} {
  lassign $::channel x0 x1 y0 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

set removed 0
set pads_removed 0
set kept 0
set pad_size [ord::microns_to_dbu 2.0]
foreach net_name {VDD VSS} {
  # Gather the stacks by their place, and the rails of the arm
  set stacks [dict create]
  set rails {}
  set pads {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "Metal1"} {
          lappend rails [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
        } elseif {$layer in $stack_layers && [$shape getDX] < $pad_size && [$shape getDY] < $pad_size} {
          lappend pads $shape
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ni $stack_layers} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      dict lappend stacks "$x $y" $shape
    }
  }

  # Choose the stacks to remove, rail by rail
  set doomed {}
  set rail_index 0
  foreach rail [lsort -integer -index 2 $rails] {
    lassign $rail x0 x1 y0 y1
    set places {}
    foreach place [dict keys $stacks] {
      lassign $place x y
      if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} {
        lappend places $place
      }
    }
    set outside {}
    foreach place [lsort -integer -index 0 $places] {
      if {[in_channel {*}$place]} {
        lappend doomed $place
      } else {
        lappend outside $place
      }
    }
    set keep {}
    set index 0
    foreach place $outside {
      if {($index + $rail_index) % $::env(RAIL_STACK_STRIDE) == 0} {
        lappend keep $place
      }
      incr index
    }
    if {![llength $keep] && [llength $outside]} {
      set keep [list [lindex $outside [expr {[llength $outside] / 2}]]]
    }

    # Feed a rail through the channel from its nearest stacks on both sides
    # Fed from the east alone, the channel's rails dropped 18.2 mV (1.52%) at
    # the port room's edge, against 1.5% (run "Release 2.6").
    lassign $::channel channel_x0 channel_x1
    set west {}
    set east {}
    foreach place $outside {
      set x [lindex $place 0]
      if {$x < $channel_x0} {
        set west $place
      } elseif {$x > $channel_x1 && $east eq {}} {
        set east $place
      }
    }
    if {[llength $places] > [llength $outside]} {
      foreach place [list $west $east] {
        if {$place ne {} && $place ni $keep} {
          lappend keep $place
        }
      }
    }
    foreach place $outside {
      if {$place ni $keep} {
        lappend doomed $place
      }
    }
    incr kept [llength $keep]
    incr rail_index
  }
  foreach place $doomed {
    foreach shape [dict get $stacks $place] {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }

  # Remove the metal pads that the stacks left behind
  set doomed_places [dict create]
  foreach place $doomed {
    dict set doomed_places $place 1
  }
  foreach shape $pads {
    set place "[expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]"
    if {[dict exists $doomed_places $place]} {
      odb::dbSBox_destroy $shape
      incr pads_removed
    }
  }
}
puts "pdn_post.tcl: removed $removed rail vias and $pads_removed pads, kept $kept stacks"
