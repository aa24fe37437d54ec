# ----------------------------------------------------------------------------
# floorplan_compact.tcl
# Compact top: slices around one memory row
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
# Band height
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

# Each band serves the four slices of its row, and the shared buses reach
# both bands. A band's cut carries the shared buses, the other own ports of
# the slices east of the cut and the miss reads of those west of it. The
# column's return register is left to placement, which splits it between
# the two bands beside its slices' return ports. Fenced in the memory row's
# strips instead, it missed setup by 193 ps at global route, against 2.5 ps
# met, with as many overflowed tracks.
set band_wires 0
for {set cut 1} {$cut < 4} {incr cut} {
  set wires [expr {$shared + (4 - $cut) * ($own - $word - $ar) + $cut * $ar}]
  set band_wires [expr {max($band_wires, $wires)}]
}

# The cut runs on M4 and M6 at 37 % of their tracks. At 40 %, as in the
# spine band of release 1.1, the bands ended global routing with 126
# overflowed tracks, one each on edges along their middles, where the
# slices' landings and the band's own cells meet the through wires; at 37 %
# they ended with 112.
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set track_share 0.37
set band_height [snap_up [expr {$band_wires / ($tracks_per_um * $track_share)}] 0.27]
record band_shared_wires $shared
record band_wires_per_slice $own
record band_return_word $word
record band_miss_read_wires $ar
record band_worst_cut_wires $band_wires
record band_m4_m6_tracks_per_um $tracks_per_um
record band_height_um $band_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# West to east: host region with the reorder and per-tag memories, four
# columns of slices, NoC region. The host region is 100 um wide. At the
# planned 70 um its logic spread into the strips of the west columns and
# placement left 669 overflowed tracks at its edge, and at 90 um the host
# clock's gated trees came 30 ps later than at 100 um. South to north: the
# south band, the south slices, the memory row, the north slices (turned by
# 180 degrees) and the north band, so that every memory edge faces the
# memory row and every spine edge a band.
set west_width  100.0
set east_width  15.0
set channel     5.0
set memory_gap  2.16
set edge        2.16

set die_width  [snap_up [expr {$west_width + 4 * $slice_width + 3 * $channel + $east_width}] 0.054]
set die_height [snap_up [expr {2 * ($band_height + $slice_height + $memory_gap) + $data_height}] 0.27]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.108 0.54 [expr {$die_width - 0.108}] [expr {$die_height - 0.54}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The slices' M5 tracks lie 15 nm off their origin, and the top's follow
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M5]]
make_tracks M5 -x_offset 0.015 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

set south_y  [snap_up $band_height 0.27]
set memory_y [expr {$south_y + $slice_height + $memory_gap}]
set north_y  [expr {$memory_y + $data_height + $memory_gap}]
record die_width_um $die_width
record die_height_um $die_height
record die_area_um2 [expr {$die_width * $die_height}]
record slice_width_um $slice_width
record slice_height_um $slice_height
record channel_um $channel
record memory_row_um [expr {$north_y - $south_y - $slice_height}]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# u_slice0..3 from west to east in the north row, 4..7 in the south row,
# so that the column's return register merges a north and a south slice
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$west_width + $column * ($slice_width + $channel)}]
}
# The slices' M3 and M5 pins meet the top's tracks where an unturned slice
# stands on a multiple of 144 nm and a turned one 72 nm off it
set index 0
foreach slice $slices {
  set x [expr {round([lindex $column_x [expr {$index % 4}]] / 0.144) * 0.144}]
  if {$index < 4} {
    set x [expr {$x + 0.072}]
    place_macro -macro_name [$slice getName] -location [list $x $north_y] -orientation R180
  } else {
    place_macro -macro_name [$slice getName] -location [list $x $south_y] -orientation R0
  }
  $slice setPlacementStatus FIRM
  incr index
}

# The slice boxes of each row as placed, west to east
set row_boxes {}
foreach slice $slices {
  set box [$slice getBBox]
  set row [expr {[$slice getOrient] eq "R180" ? "north" : "south"}]
  dict lappend row_boxes $row [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                                 [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach row {south north} {
  dict set row_boxes $row [lsort -real -index 0 [dict get $row_boxes $row]]
}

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
record macro_pin_centre_um $pin_centre
record strip_width_um $strip_width

# Each slice's pair stands in the memory row in front of its macro pins, the
# pins facing each other across the strip: the bytes 0-15 memory (mem0) on
# the slice's west side of the strip, as the slice sees it, and mem1 on its
# east side. A north slice is turned, so its pair stands in the east half of
# the column, mirrored.
set strips {}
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
  set box   [$slice getBBox]
  set north [expr {[$slice getOrient] eq "R180"}]
  if {$north} {
    set centre [expr {double([$box xMax]) / $dbu - $pin_centre}]
    set x [expr {$half == 0 ? $centre + $strip_width / 2 : $centre - $strip_width / 2 - $data_width}]
    set orient [expr {$half == 0 ? "MX" : "R180"}]
  } else {
    set centre [expr {double([$box xMin]) / $dbu + $pin_centre}]
    set x [expr {$half == 0 ? $centre - $strip_width / 2 - $data_width : $centre + $strip_width / 2}]
    set orient [expr {$half == 0 ? "MY" : "R0"}]
  }
  dict set strips [$slice getName] $centre
  place_macro -macro_name [$memory getName] -location [list $x $memory_y] -orientation $orient
  $memory setPlacementStatus FIRM
}

# Gaps between neighbouring memories of the row, back to back
set edges {}
foreach memory [instances_of fakeram_256x128] {
  set box [$memory getBBox]
  lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set edges [lsort -real -index 0 $edges]
set least_gap 1e9
for {set index 1} {$index < [llength $edges]} {incr index} {
  set gap [expr {[lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 1]}]
  if {$gap < -1e-6} {
    error "floorplan: memories overlap in the memory row by [expr {-$gap}] um"
  }
  set least_gap [expr {min($least_gap, $gap)}]
}
record memory_row_least_gap_um $least_gap
record memory_row_west_um [lindex $edges 0 0]
record memory_row_east_um [lindex $edges end 1]

# ----------------------------------------------------------------------------
# Host region memories
# ----------------------------------------------------------------------------

# Reorder buffer halves in the south-west and north-west corners, the per-tag
# memory below the northern one, all with their pins facing the host logic
# to the east. The host pins take the west edge between the per-tag memory
# and the southern reorder half, where M4 is free.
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
set host_low  [expr {$edge + $rob_height + $memory_gap}]
set host_high [expr {$die_height - $edge - $rob_height - $memory_gap - $tag_height - $memory_gap}]
record west_memory_stack_um [expr {2 * $rob_height + $tag_height + 2 * $memory_gap}]
record host_pin_window_low_um $host_low
record host_pin_window_high_um $host_high

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Channels between neighbouring slices hold no top cells
set widest_channel 0.0
foreach row {south north} {
  set boxes [dict get $row_boxes $row]
  for {set column 0} {$column < 3} {incr column} {
    lassign [lindex $boxes $column] west east low high
    set next [lindex $boxes [expr {$column + 1}] 0]
    set widest_channel [expr {max($widest_channel, $next - $east)}]
    create_blockage -region [list $east $low $next $high]
  }
}

# In the memory row only the strips between each pair take cells: the pair's
# clock buffer and delay chain, the repair cells of its nets and the trunk's
# repeaters
set row_low   [expr {$south_y + $slice_height}]
set row_high  $north_y
set row_west  [tcl::mathfunc::min [lindex [dict get $row_boxes south] 0 0] [lindex [dict get $row_boxes north] 0 0]]
set row_east  [tcl::mathfunc::max [lindex [dict get $row_boxes south] end 1] [lindex [dict get $row_boxes north] end 1]]
set from $row_west
foreach centre [lsort -real [dict values $strips]] {
  create_blockage -region [list $from $row_low [expr {$centre - $strip_width / 2}] $row_high]
  set from [expr {$centre + $strip_width / 2}]
}
create_blockage -region [list $from $row_low $row_east $row_high]
record widest_channel_um $widest_channel
close $report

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

# Host ports, their clocks, resets and the scan inputs on the west edge
# between the west memories; the NoC, register and scan output ports on the
# east edge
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
set_io_pin_constraint -pin_names $west -region left:[expr {$host_low + 1.0}]-[expr {$host_high - 1.0}]
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap_flops scan_en

# ----------------------------------------------------------------------------
# Return registers
# ----------------------------------------------------------------------------

# Where the column registers of the return chain stand is left to placement
# unless RETURN_PLACE names the memory row's strips or the south band
if {[info exists ::env(RETURN_PLACE)] && $::env(RETURN_PLACE) ne "free"} {
  set region [odb::dbRegion_create $block return_region]
  if {$::env(RETURN_PLACE) eq "row"} {
    foreach centre [dict values $strips] {
      odb::dbBox_create $region [expr {int(($centre - $strip_width / 2) * $dbu)}] [expr {int($row_low * $dbu)}] \
        [expr {int(($centre + $strip_width / 2) * $dbu)}] [expr {int($row_high * $dbu)}]
    }
  } else {
    set core [$block getCoreArea]
    odb::dbBox_create $region [expr {int($row_west * $dbu)}] [$core yMin] [expr {int($row_east * $dbu)}] \
      [expr {int($south_y * $dbu)}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region return_group]
  set fenced 0
  foreach inst [$block getInsts] {
    if {[string match u_return.column_* [$inst getName]]} {
      $group addInst $inst
      incr fenced
    }
  }
  puts "floorplan: $fenced return registers fenced in the $::env(RETURN_PLACE)"
}

write_stage floorplan
report_design_area > $::env(STAGE_DIR)/floorplan.area.rpt
