# Layout picture from a placed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and power, and the signal wires only in a routed picture
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible $routed
gui::set_display_controls "Nets/Clock" visible $routed
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 1600 $::env(PICTURE_PNG)
puts "picture.tcl: wrote $::env(PICTURE_PNG)"
