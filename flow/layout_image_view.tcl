# View settings for layout_image.tcl, run inside the GUI

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(ROUTING)] && $::env(ROUTING)} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Layers/TopMetal*" visible false
}
# Cells whose names match HIGHLIGHT (release 1.1's picture: the ECO's cells) in the first highlight colour
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
  foreach pattern $::env(HIGHLIGHT) { select -type Inst -name $pattern -highlight 0 }
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
