# ----------------------------------------------------------------------------
# picture.tcl
# Slice layout picture with its units in colour
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# Standard cells as outlines, no wires, rails or straps. Each unit gets a
# colour of its own, named in a legend east of the die, and the wires of
# the data macro ports one more colour, so that the macro pins on the north
# edge show. The colours are those of the viewer's highlight groups.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set east   [expr {[$die xMax] / $dbu}]
  set north  [expr {[$die yMax] / $dbu}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

  set group 0
  foreach {unit colour} {
    u_tags green u_pipe yellow u_miss cyan u_fill magenta u_ret red u_inq dark_green u_mreq dark_magenta
  } {
    select -type Inst -name $unit.* -highlight $group
    add_label -position [list [expr {$east + 3.0}] [expr {$north - 4.0 - 6.0 * $group}]] -anchor "left center" \
      -color $colour -size 20 [string range $unit 2 end]
    incr group
  }
  select -type Net -name mem* -highlight $group
  add_label -position [list [expr {$east + 3.0}] [expr {$north - 4.0 - 6.0 * $group}]] -anchor "left center" \
    -color blue -size 20 "macro nets"

  add_label -position [list $middle [expr {$north + 1.5}]] -anchor "bottom center" -color white -size 20 \
    "macro pins (mem0_, mem1_)"
  add_label -position [list $middle [expr {[$die yMin] / $dbu - 1.5}]] -anchor "top center" -color white -size 20 \
    "spine pins (sp_)"

  set width [expr {double([$die dx]) / $dbu + 24.0}]
  set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu - 6.0}] \
             [expr {$east + 24.0}] [expr {$north + 6.0}]]
  save_image -area $area -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_FILE)
}

# The image is drawn by the window, which only an offscreen GUI session has
gui::show draw_picture false
exit
