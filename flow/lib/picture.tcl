# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage's DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Macros, pins and the density of the cells; no wires, rails or straps
proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_FILE)
}

# The image is drawn by the window, which only an offscreen GUI session has
gui::show draw_picture false
exit
