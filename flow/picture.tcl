# ============================================================================
# picture.tcl
# Layout picture of a stage's DEF
# ============================================================================

source [file join [file dirname [info script]] settings views.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls work only inside the viewer, which is shown off screen
# long enough to draw: cells and macros over the M1 rails, with the upper
# supply straps hidden so that the placement shows
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

gui::show draw_picture false
