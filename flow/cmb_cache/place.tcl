# ----------------------------------------------------------------------------
# place.tcl
# Top placement, scan stitching and placement repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
set_flow_dont_use
set_top_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

set density 0.60
global_placement -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each scan input reaches one slice chain; a top segment goes in between.
# Segments are cut from the top's flops by position, west to east, and go
# to the chains in the order of their slices' columns. Within a segment the
# registers behind each clock gate are chained together: a hop between two
# gates' subtrees missed hold at FF by up to 20 ps, and the completion FIFO's
# 4,704 gated registers took 8,000 hold buffers for it.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set target ""
  foreach iterm [$start getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cmb_slice"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "place: scan_in\[$chain\] reaches no slice"
  }
  lassign [[$target getInst] getLocation] x y
  lappend chains [list $x $chain $start $target]
}
set chains [lsort -integer -index 1 $chains]
set chains [lsort -integer -index 0 $chains]
set parts [scan_settle_sync [scan_partition [scan_flops] $scan_chains] $scan_trees]
foreach entry $chains part $parts {
  lassign $entry x chain start target
  set order [scan_order $part $scan_trees $scan_band 1]
  scan_connect $chain $order $start $target $slice_first_tree DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
global_connect

# ----------------------------------------------------------------------------
# Spine band
# ----------------------------------------------------------------------------

# Cells in the spine band keep a free site on each side. Most of them are
# repeaters and merge gates of the through wires, whose pins reach M4 and M6
# by via stacks that need room on M2 and M3 beside the cell.
set spine_low  -1
set spine_high -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmb_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } elseif {$spine_high < 0 || [$box yMin] < $spine_high} {
    set spine_high [$box yMin]
  }
}

# The compact arrangement has a band beyond each slice row instead
set compact [expr {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) eq "compact"}]
if {$compact} {
  set rows_low  -1
  set rows_high -1
  set rows_west -1
  set rows_east -1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cmb_slice"} {
      set box [$inst getBBox]
      set rows_low  [expr {$rows_low < 0 ? [$box yMin] : min($rows_low, [$box yMin])}]
      set rows_high [expr {max($rows_high, [$box yMax])}]
      set rows_west [expr {$rows_west < 0 ? [$box xMin] : min($rows_west, [$box xMin])}]
      set rows_east [expr {max($rows_east, [$box xMax])}]
    }
  }
}
set band_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$compact ? ($y < $rows_low || $y >= $rows_high) : ($y >= $spine_low && $y < $spine_high)} {
    lappend band_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $band_cells] -left 1 -right 1
puts "place: [llength $band_cells] cells in the spine band padded"

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $density

# A fence from the floorplan (the compact arrangement's return registers,
# when RETURN_PLACE asks for one) holds its cells in global placement alone.
# Kept, it would also hold every other cell out of its region, the clock
# trees and the repair buffers of those cells included.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Every switching port gets a buffer of its own, as in the slice. The scan
# ports are held constant in one mode or the other, which buffer_ports
# passes by: they get theirs by hand, and repair then builds the tree of
# scan_en over the top's 12,000 scan flops, which it would leave unbuffered
# under case analysis. Held constant, that tree shows no slew to the
# repair, while sign-off read up to 535 ps at its far pins (limit 320), and
# 361 ps with wires of 100 um at most: no wire is left longer than 60 um.
set longest_wire 60

estimate_parasitics -placement
buffer_ports
foreach port [get_ports {scan_en scan_in*}] {
  set name [string map {[ _ ] _} [get_name $port]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
    -buffer_name port_$name -net_name port_${name}_net
}

# Setup repair took the buffers of 24 ahb_hwdata ports out and left those
# ports on logic, while sign-off wants a buffer at every port. A port net
# with its one buffer is therefore kept as it is, and the buffer's output
# net stays open to repair. Clock ports have no buffer here and stay free.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  $buffer setDoNotTouch 1
  incr kept
}
puts "place: $kept port buffers kept through repair"

repair_design -case_ports -max_wire_length $longest_wire
detailed_placement

# The same case analysis hides the tree from every later repair, which then
# sizes its cells for area alone: in T14 the clock stage took one of its
# inverters down to INVx1 with eight inverters and 23 fF on its output, and
# sign-off read 354 ps of slew at SS (limit 320). The buffers and inverters
# of the scan_en tree therefore keep the sizes chosen here, and the ECO
# stage sizes them up on the routes where their slew needs it.
set scan_enable_cells [buffer_tree [[$block findBTerm scan_en] getNet]]
foreach inst $scan_enable_cells {
  $inst setDoNotTouch 1
}
puts "place: [llength $scan_enable_cells] cells of the scan_en tree kept at their sizes"

estimate_parasitics -placement
repair_timing -setup -copy_registers off
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_stage place

# Cell density of each band of the compact arrangement, over the width of
# the slice rows
if {$compact} {
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width [expr {double($rows_east - $rows_west) / $dbu}]
  set bands [list south 0 $rows_low north $rows_high [$die yMax]]
  set density_report [open $::env(STAGE_DIR)/place.bands.rpt w]
  puts $density_report [format "%-6s %10s %12s %12s %8s" band height_um area_um2 cells_um2 density]
  foreach {band low high} $bands {
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$y >= $low && $y < $high && $x >= $rows_west && $x < $rows_east} {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      }
    }
    set height [expr {double($high - $low) / $dbu}]
    puts $density_report [format "%-6s %10.2f %12.0f %12.0f %7.1f%%" $band $height [expr {$height * $width}] \
      $cells [expr {100.0 * $cells / ($height * $width)}]]
  }
  close $density_report
}
write_flow_settings $top_signal_layers $top_clock_layers
report_stage place

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layers.tcl]
global_route -congestion_report_file $::env(STAGE_DIR)/place.congestion.rpt -allow_congestion -verbose
