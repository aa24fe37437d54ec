# ----------------------------------------------------------------------------
# floorplan.tcl
# Top outline, slices, memories, keep-outs, grid, pins and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design cmb_cache
read_sdc $::env(SDC_FILE)
set_flow_dont_use
set_top_rc

# Repair would also buffer wires over and into the slices against switching
# neighbours, which no limit asks for: on the routes of the spine that took
# 17,000 buffers. The setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set names [lsort -dictionary [lmap inst $found {$inst getName}]]
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

lassign [master_size cmb_slice]        slice_width slice_height
lassign [master_size fakeram_256x128]  data_width  data_height
lassign [master_size fakeram7_256x256] rob_width   rob_height
lassign [master_size fakeram_256x64]   tag_width   tag_height
# Sizes of the floorplan, one line each in floorplan.rpt
set report [open $::env(STAGE_DIR)/floorplan.rpt w]
proc record {name value} {
  if {![string is integer $value]} {
    set value [format %.2f $value]
  }
  puts $::report [format "%-26s %10s" $name $value]
}

set slices [instances_of cmb_slice]

# ----------------------------------------------------------------------------
# Spine band height
# ----------------------------------------------------------------------------

# Spine ports of one slice, by the nets that they share with other slices
set shared 0
set own    0
set word   0
set ar     0
foreach iterm [[lindex $slices 0] getITerms] {
  set name [[$iterm getMTerm] getName]
  set net  [$iterm getNet]
  if {[string match mem* $name] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set reach 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "cmb_slice"} {
      incr reach
    }
  }
  if {$reach > 1} {
    incr shared
    continue
  }
  incr own
  if {[regexp {^sp_ret_(data|slot|meta|beat|error)} $name]} {
    incr word
  }
  if {[string match sp_ar_* $name]} {
    incr ar
  }
}

# Each column merges its two return words into a register beside it, so
# every cut between columns carries one return word west. The shared buses
# cross it once, the other own ports of the slices east of it run west, and
# the miss reads of the slices west of it run east to the NoC. The worst cut
# is the one with the most slices on one side.
set band_wires 0
for {set cut 1} {$cut < 4} {incr cut} {
  set west_slices [expr {2 * $cut}]
  set east_slices [expr {8 - 2 * $cut}]
  set wires [expr {$shared + $word + $east_slices * ($own - $word - $ar) + $west_slices * $ar}]
  set band_wires [expr {max($band_wires, $wires)}]
}

# These wires run on M4 and M6 at 40 % of their tracks. The band's own
# 25,000 cells route most of their nets on the same layers: at 70 % the band
# came out 33 um high and overflowed global routing by 130,000 tracks. M2 is
# left to the band's cells, and the vertical layers carry the drops to the
# pins.
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set track_share  0.40
set spine_height [snap_up [expr {$band_wires / ($tracks_per_um * $track_share)}] 0.27]
record spine_shared_wires $shared
record spine_wires_per_slice $own
record spine_return_word $word
record spine_miss_read_wires $ar
record spine_worst_cut_wires $band_wires
record spine_m4_m6_tracks_per_um $tracks_per_um
record spine_height_um $spine_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# West to east: host region with the reorder and per-tag memories, four
# columns of slices, NoC region. South to north: the south row's data
# memories, the south slices (mirrored), the spine band, the north slices
# and their data memories.
set west_width  70.0
set east_width  35.0
set channel     5.0
set memory_gap  2.16
set edge        2.16

set die_width  [snap_up [expr {$west_width + 4 * $slice_width + 3 * $channel + $east_width}] 0.054]
set die_height [snap_up [expr {2 * ($edge + $data_height + $memory_gap + $slice_height) + $spine_height}] 0.27]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.108 0.54 [expr {$die_width - 0.108}] [expr {$die_height - 0.54}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

set south_y [expr {$edge + $data_height + $memory_gap}]
set spine_y [expr {$south_y + $slice_height}]
set north_y [expr {$spine_y + $spine_height}]
record die_width_um $die_width
record die_height_um $die_height
record slice_width_um $slice_width
record slice_height_um $slice_height
record channel_um $channel

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# u_slice0..3 from west to east in the north row, 4..7 in the south row.
# The south row is mirrored so that every spine edge faces the spine band.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$west_width + $column * ($slice_width + $channel)}]
}
set index 0
foreach slice $slices {
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$slice getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$slice getName] -location [list $x $south_y] -orientation MX
  }
  $slice setPlacementStatus FIRM
  incr index
}

# The columns as placed, on the site grid
set column_x [lsort -real -unique [lmap slice $slices {expr {double([[$slice getBBox] xMin]) / $dbu}}]]

# ----------------------------------------------------------------------------
# Data memories
# ----------------------------------------------------------------------------

# The strip between a pair spans the slice's macro pins and the memories' 1 um
# halo on both sides, so that the macro wires drop straight onto the pins.
set pin_low  1e9
set pin_high -1e9
foreach mterm [[$db findMaster cmb_slice] getMTerms] {
  if {[string match mem* [$mterm getName]]} {
    set box [$mterm getBBox]
    set pin_low  [expr {min($pin_low, double([$box xMin]) / $dbu)}]
    set pin_high [expr {max($pin_high, double([$box xMax]) / $dbu)}]
  }
}
set memory_halo 1.0
set pin_centre  [expr {($pin_low + $pin_high) / 2}]
set strip_width [snap_up [expr {$pin_high - $pin_low + 2 * $memory_halo}] 0.108]
record macro_pin_span_um [expr {$pin_high - $pin_low}]
record strip_width_um $strip_width
close $report

# Each slice's pair stands upright beyond its macro edge, pins facing each
# other across the strip: the bytes 0-15 memory (mem0) west of the strip,
# the bytes 16-31 one (mem1) east of it.
foreach memory [instances_of fakeram_256x128] {
  set slice ""
  foreach iterm [[[$memory findITerm "rd_out\[0\]"] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cmb_slice"} {
      set slice [$iterm getInst]
      regexp {^mem([01])_} [[$iterm getMTerm] getName] -> half
    }
  }
  if {$slice eq ""} {
    error "floorplan: [$memory getName] reads no slice port"
  }
  set box    [$slice getBBox]
  set centre [expr {double([$box xMin]) / $dbu + $pin_centre}]
  set north  [expr {[$slice getOrient] eq "R0"}]
  set x [expr {$half == 0 ? $centre - $strip_width / 2 - $data_width : $centre + $strip_width / 2}]
  if {$north} {
    set y [expr {double([$box yMax]) / $dbu + $memory_gap}]
    set orient [expr {$half == 0 ? "MY" : "R0"}]
  } else {
    set y [expr {double([$box yMin]) / $dbu - $memory_gap - $data_height}]
    set orient [expr {$half == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name [$memory getName] -location [list $x $y] -orientation $orient
  $memory setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Host region memories
# ----------------------------------------------------------------------------

# Reorder buffer halves in the south-west and north-west corners, the per-tag
# memory below the northern one, all with their pins facing the host logic
# to the east. The west edge of the spine band stays free for the host pins.
lassign [instances_of fakeram7_256x256] rob_north rob_south
place_macro -macro_name [$rob_south getName] -location [list $edge $edge] -orientation MY
place_macro -macro_name [$rob_north getName] -location [list $edge [expr {$die_height - $edge - $rob_height}]] -orientation MY
foreach tag [instances_of fakeram_256x64] {
  set y [expr {$die_height - $edge - $rob_height - $memory_gap - $tag_height}]
  place_macro -macro_name [$tag getName] -location [list $edge $y] -orientation MY
}
foreach memory [concat [instances_of fakeram7_256x256] [instances_of fakeram_256x64]] {
  $memory setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Channels between neighbouring slices hold no top cells
foreach row_y [list $south_y $north_y] {
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {[lindex $column_x $column] + $slice_width}]
    create_blockage -region [list $x $row_y [expr {$x + $channel}] [expr {$row_y + $slice_height}]]
  }
}

# Beyond the slices only the strips between each memory pair take cells: the
# pair's clock buffer and the repair cells of its nets. The strips are left
# open rather than fenced, because repair buffers join no region and a fence
# would push them into the spine band, across the slice.
set band_west [lindex $column_x 0]
set band_east [expr {[lindex $column_x 3] + $slice_width}]
set bands [list [list 0 $south_y] [list [expr {$north_y + $slice_height}] $die_height]]
foreach band $bands {
  lassign $band low high
  set from $band_west
  foreach x [lsort -real $column_x] {
    set centre [expr {$x + $pin_centre}]
    create_blockage -region [list $from $low [expr {$centre - $strip_width / 2}] $high]
    set from [expr {$centre + $strip_width / 2}]
  }
  create_blockage -region [list $from $low $band_east $high]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows under the keep-outs can hold no cell, so they are cut away before the
# taps go in. Every row piece that is left then gets its taps.
set cut_rows 0
foreach row [$block getRows] {
  set box    [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout yMin] >= [$box yMax] || [$keepout yMax] <= [$box yMin]} {
      continue
    }
    set left {}
    foreach piece $pieces {
      lassign $piece low high
      if {[$keepout xMax] <= $low || [$keepout xMin] >= $high} {
        lappend left $piece
        continue
      }
      if {[$keepout xMin] > $low} {
        lappend left [list $low [$keepout xMin]]
      }
      if {[$keepout xMax] < $high} {
        lappend left [list [$keepout xMax] $high]
      }
    }
    set pieces $left
  }
  if {$pieces eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }

  set site    [$row getSite]
  set step    [$row getSpacing]
  set name    [$row getName]
  set orient  [$row getOrient]
  set start   [lindex [$row getOrigin] 0]
  set y       [$box yMin]
  odb::dbRow_destroy $row
  incr cut_rows
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    set first [expr {($low - $start + $step - 1) / $step}]
    set last  [expr {($high - $start) / $step}]

    # A cut end keeps one site clear of the keep-out, so that the end tap
    # does not abut it
    if {$low != [$box xMin]} {
      incr first
    }
    if {$high != [$box xMax]} {
      incr last -1
    }
    if {$last > $first} {
      odb::dbRow_create $block ${name}_$index $site [expr {$start + $first * $step}] $y $orient HORIZONTAL \
        [expr {$last - $first}] $step
      incr index
    }
  }
}
puts "floorplan: $cut_rows rows cut at the keep-outs"

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

set tap_master  TAPCELL_ASAP7_75t_R
set tap_reach   25.0
tapcell -distance $tap_reach -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08

# Row pieces under 14 um beside a macro get no tap from tapcell. Each such
# piece gets one at either end.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set tap [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bare 1
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set bare 0
        break
      }
    }
  }
  if {!$bare} {
    continue
  }
  set ends [list [$box xMin]]
  if {[$box xMax] - [$tap getWidth] > [$box xMin]} {
    lappend ends [expr {[$box xMax] - [$tap getWidth]}]
  }
  foreach x $ends {
    set inst [odb::dbInst_create $block $tap TAP_short_row_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIXED
    incr added
  }
}
puts "floorplan: $added taps added in short rows"

source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Host ports, their clocks, resets and the scan inputs on the west edge of the
# spine band; the NoC, register and scan output ports on the east edge.
set west {}
set east {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {[regexp {^(host_|core_clk|core_rst_n|scan_en|scan_in)} $name]} {
    lappend west $name
  } else {
    lappend east $name
  }
}
set west_low  [expr {$spine_y - 20.0}]
set west_high [expr {$north_y + 20.0}]
set_io_pin_constraint -pin_names $west -region left:$west_low-$west_high
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap_flops scan_en

write_stage floorplan
report_design_area > $::env(STAGE_DIR)/floorplan.area.rpt
