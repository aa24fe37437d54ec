# ----------------------------------------------------------------------------
# picture.tcl
# Top layout picture with its units in colour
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

# Cells and macros as outlines, no wires, rails or straps. Cells of the
# host path, the reorder buffer, the return net, the NoC side and the
# buffers that placement and repair added each get a colour.
proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Blockages/*" visible true

  foreach {group units} {
    0 {u_host u_cmd_fifo u_cpl_fifo u_splitter u_tag_state u_reset}
    1 {u_rob}
    2 {u_return}
    3 {u_axi u_regs u_counters}
  } {
    foreach unit $units {
      select -type Inst -name $unit.* -highlight $group
    }
  }
  foreach prefix {rebuffer load_slew max_length split wire} {
    select -type Inst -name ${prefix}* -highlight 4
  }

  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_FILE)
}

# The image is drawn by the window, which only an offscreen GUI session has
gui::show draw_picture false
exit
