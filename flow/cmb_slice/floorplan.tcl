# ----------------------------------------------------------------------------
# floorplan.tcl
# Slice outline, taps, grid, pins and scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design cmb_slice
read_sdc $::env(SDC_FILE)
set_flow_dont_use
set_flow_rc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area as synthesized, plus what the scan swap will add to each flop
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFH${drive}_$flavour]
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# Outline frozen with the RTL: 2285 sites by 229 rows (123.39 x 61.83 um
# core), sized then for 58 % of a 2:1 core. Long edges north (macros) and
# south (spine).
set rows        229
set sites       2285

# Two rows of margin on the pin edges for pin access, two sites on the sides
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space {0.54 0.54 0.108 0.108}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks

# Turned by 180 degrees, as in the north row of the compact arrangement, the
# slice keeps its M3 and M5 pins on the top's tracks only if the offsets of
# its M3 and M5 tracks differ by a multiple of 6 nm, so its M5 tracks move
# from 12 to 15 nm
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) eq "compact"} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M5]]
  make_tracks M5 -x_offset 0.015 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
}
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set outline [open $::env(STAGE_DIR)/outline.rpt w]
puts $outline [format "%-22s %10.1f" cell_area_um2 $cell_area]
puts $outline [format "%-22s %10.1f" scan_growth_um2 $scan_area]
puts $outline [format "%-22s %10.2f" core_width_um $core_width]
puts $outline [format "%-22s %10.2f" core_height_um $core_height]
puts $outline [format "%-22s %10.2f" die_width_um [expr {double([$die dx]) / $dbu}]]
puts $outline [format "%-22s %10.2f" die_height_um [expr {double([$die dy]) / $dbu}]]
puts $outline [format "%-22s %10.1f" utilization_pct [expr {100.0 * ($cell_area + $scan_area) / ($core_width * $core_height)}]]
close $outline

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------

# The macro ports sit on the north edge, across the strip
# between the two data macros at the top. mem0 faces the west macro and mem1
# the east one. Each half runs from the pin of the macro's lowest pin
# (rd_out[0]) outwards to its highest (ce_in), so that the top's wires from
# the macros' M4 pins turn down onto them without crossing.
set west {}
set east {}
foreach bus {rdata wdata addr} {
  lappend west {*}[lsort -dictionary [lmap port [get_ports mem0_$bus*] {get_name $port}]]
  lappend east {*}[lsort -dictionary [lmap port [get_ports mem1_$bus*] {get_name $port}]]
}
lappend west mem0_we mem0_ce
lappend east mem1_we mem1_ce
set north [concat $west [lreverse $east]]

# Pins alternate between M3 and M5, two tracks apart at least on each, and
# keep clear of the M5 supply straps.
set strip_width 28.0
set clearance   [expr {int(0.1 * $dbu)}]
set keepout {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend keepout [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

# In release 1.1 the span is centred on the edge. The compact arrangement
# of release 1.2 stands the pairs of both slices of a column side by side
# in one memory row, the south slice's unturned and the north slice's
# turned by 180 degrees, so the span moves into the west half: with its
# centre 29.65 um from the west end, (2 x 123.606 - 128.606) / 4 for a
# column pitch of one slice and a 5 um channel, the two pairs of a column
# and the pairs of neighbouring columns stand equally far apart.
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) eq "compact"} {
  set centre [expr {[$die xMin] + int(29.65 * $dbu)}]
} else {
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
}
set left   [expr {$centre - int($strip_width * $dbu / 2)}]
set step   [expr {$strip_width * $dbu / [llength $north]}]
set top_y  [expr {double([$die yMax]) / $dbu}]
foreach layer {M3 M5} {
  set tracks($layer) [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
  set pitch($layer)  [[$tech findLayer $layer] getPitch]
  set next($layer)   0
  set last($layer)   -1000000
}

set index 0
set span_end $left
foreach port $north {
  set layer  [expr {$index % 2 ? "M5" : "M3"}]
  set target [expr {$left + ($index + 0.5) * $step - $pitch($layer)}]
  set limit  [expr {max($target, $last($layer) + 2 * $pitch($layer))}]
  set i $next($layer)
  while {1} {
    set x [lindex $tracks($layer) $i]
    incr i
    if {$x < $limit} {
      continue
    }
    set blocked 0
    if {$layer eq "M5"} {
      foreach range $keepout {
        if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
          set blocked 1
        }
      }
    }
    if {!$blocked} {
      break
    }
  }
  set next($layer) $i
  set last($layer) $x
  set span_end [expr {max($span_end, $x)}]
  place_pin -pin_name $port -layer $layer -location [list [expr {double($x) / $dbu}] $top_y] -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d macro pins over %.1f um of the north edge" [llength $north] [expr {double($span_end - $left) / $dbu}]]

# ----------------------------------------------------------------------------
# Spine pins
# ----------------------------------------------------------------------------

# Everything else faces the spine on the south edge; place_pins orders them
# by the cells that they feed.
set spine {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {![string match mem* [get_name $port]]} {
    lappend spine [get_name $port]
  }
}
set_io_pin_constraint -pin_names $spine -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap_flops scan_en

write_stage floorplan
report_design_area > $::env(STAGE_DIR)/floorplan.area.rpt
