# ----------------------------------------------------------------------------
# eco.tcl
# Top macro leads, host output pads and repair on routes
# ----------------------------------------------------------------------------

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] trees.tcl]

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_mode func $::env(SDC_FILE)
read_mode shift $::env(SHIFT_SDC_FILE)
set_flow_dont_use
set_top_rc

set dir $::env(STAGE_DIR)
set_thread_count $::env(ROUTE_CORES)

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$extraction -for_timing
report_corner_slack $dir/eco.corners.before.rpt
report_top_clock_trees $dir/eco.tree.before.rpt

# ----------------------------------------------------------------------------
# Slice branches on the routes (compact arrangement)
# ----------------------------------------------------------------------------

# The compact arrangement's slice branches are sized again from their
# extracted arrivals (trees_compact.tcl), routed and extracted, before the
# macro chains below are sized against the slices' new pins
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) eq "compact"} {
  set clock_frozen 1
  set trims [open $dir/eco.branches.rpt w]
  puts $trims [format "%-9s %-34s %10s %10s %10s %6s %s" clock branch routed_ps priced_ps target_ps delays drive]
  global_route -start_incremental
  set touched [retrim_routed_branches core_clk $trims]
  close $trims
  detailed_placement
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 3600
  extract_parasitics {*}$extraction -for_timing
  report_top_clock_trees $dir/eco.tree.trimmed.rpt
}

# ----------------------------------------------------------------------------
# Host output pads
# ----------------------------------------------------------------------------

# The clock stage pads the host outputs for hold on placement wires, against
# trees that later stages still move. On the routes the completion outputs
# keep 30 to 50 ps of hold at FF and as little as 5 ps of setup at SS, and
# flat timing of both levels, with another reference register, reads their
# setup up to 25 ps lower. Every output under 40 ps of setup therefore loses
# its hold buffers, and the repair below pads it again only as far as hold
# needs. The cell right in front of a port buffer stays, since the repair
# keeps a buffer that drives a kept one.
set setup_goal 40.0
set block [ord::get_db_block]
set host_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match host_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend host_outputs $bterm
  }
}

set pads {}
foreach bterm $host_outputs {
  if {[get_property [get_ports [$bterm getName]] slack_max] >= $setup_goal} {
    continue
  }
  set port_buffer [net_driver [$bterm getNet]]
  set inst [net_driver [[$port_buffer findITerm A] getNet]]
  while {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    set inst [net_driver [[$inst findITerm A] getNet]]
    if {$inst ne "NULL" && [string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pads [$inst getName]
    }
  }
}
set pads [lsort -unique $pads]
puts "eco: [llength $pads] hold buffers to come off [llength $host_outputs] host outputs"

# ----------------------------------------------------------------------------
# Slew on the scan_en tree
# ----------------------------------------------------------------------------

# Both modes hold scan_en constant, so no repair sees the slew on its tree,
# whose cells keep the sizes that placement gave them on estimated wires.
# On the routes of T15 sign-off read 358 ps at SS on the eight loads of an
# INVx1 (limit 320 ps, the libraries' own). The case analysis is lifted
# here, each tree cell whose output reads over 90 % of the limit on the
# extracted wires takes the next drive strength of its kind, until none
# does, and the case analysis of each mode is set again. This is timed on the
# extracted routes, before the incremental routing below starts, and the
# nets of the resized cells are routed again with the others.
set slew_limit 320.0
set slew_goal  [expr {0.9 * $slew_limit}]
set drive_steps {
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
}
set enable_values {func 0 shift 1}

proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The worst slew at a cell's output and at every load of its net
proc output_slew {inst} {
  set net [[$inst findITerm Y] getNet]
  set worst [worst_slew [get_pins [$inst getName]/Y]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set worst [expr {max($worst, [worst_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
  }
  return $worst
}

# The next drive of the cell's kind and flavour, or "" at the last
proc next_drive {master_name} {
  if {![regexp {^(INV|BUF)(x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind drive flavour]} {
    return ""
  }
  set steps [dict get $::drive_steps $kind]
  set at [lsearch -exact $steps $kind$drive]
  if {$at < 0 || $at == [llength $steps] - 1} {
    return ""
  }
  return [lindex $steps [expr {$at + 1}]]_$flavour
}

foreach mode $::stage_modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode [lindex $::stage_modes 0]

set enable_tree [buffer_tree [[$block findBTerm scan_en] getNet]]
set resized {}
set worst_before 0.0
foreach inst $enable_tree {
  set worst_before [expr {max($worst_before, [output_slew $inst])}]
}
for {set round 1} {$round <= 6} {incr round} {
  set over {}
  foreach inst $enable_tree {
    if {[output_slew $inst] > $slew_goal} {
      lappend over $inst
    }
  }
  if {[llength $over] == 0} {
    break
  }
  foreach inst $over {
    set larger [next_drive [[$inst getMaster] getName]]
    if {$larger eq ""} {
      puts "eco: [$inst getName] has no larger drive"
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $larger]
    $inst setDoNotTouch 1
    dict set resized [$inst getName] $larger
  }
}
set worst_after 0.0
foreach inst $enable_tree {
  set worst_after [expr {max($worst_after, [output_slew $inst])}]
}
puts [format "eco: scan_en tree of %d cells, %d resized, worst slew %.1f -> %.1f ps" \
  [llength $enable_tree] [dict size $resized] $worst_before $worst_after]
set enable_nets {}
dict for {name master} $resized {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    lappend enable_nets [[$inst findITerm $pin] getNet]
  }
}

foreach mode $::stage_modes {
  set_mode $mode
  set_case_analysis [dict get $enable_values $mode] [get_ports scan_en]
}
set_mode [lindex $::stage_modes 0]

# ----------------------------------------------------------------------------
# Macro leads on the routes
# ----------------------------------------------------------------------------

# The routes moved the data pairs' leads by 10 to 20 ps against the
# placement wires that the chains were sized on, so the chains are sized
# again from the extracted leads, and their nets routed anew
set route_limit 3600
set route_layers [list -bottom_routing_layer M2 -top_routing_layer M7]
set clock_frozen 1
read_columns

set leads [open $dir/eco.leads.rpt w]
puts $leads [format "%-16s %-22s %6s %8s %8s %8s" owner step buffers ss_max ff_min margin]
set buffers {}
# In the compact arrangement the west memories are sized again as well. On
# TC7 the reorder memory u_rob_ram0 was clocked 109.1 ps before the latest
# register of core_clk at SS, against the 100 ps that the skew through the
# hierarchy may take, because only the data pairs were sized on the routes.
# The lead bound at FF is the data pairs' (specification, section 9.2). A
# west memory keeps its lead under the bound at SS and the skew, and only
# ahead of the registers that face it at FF. With the pairs' bound at FF the
# retune clocked two of them 14 and 10 ps earlier and widened the skew
# (TC8); with no bound at FF it clocked all three about as late as their
# registers (TC9).
set compact [expr {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) eq "compact"}]
dict for {owner buffer} [existing_macro_buffers] {
  if {[string match u_slice* $owner] || $compact} {
    dict set buffers $owner $buffer
  }
  if {$compact && ![string match u_slice* $owner]} {
    set owner_lead_low($owner) 0.0
  }
}
global_route -start_incremental
set touched [retune_routed_leads $buffers $leads $lead_low $lead_high $skew_high]
close $leads

# Host output pads chosen above
if {[llength $pads] > 0} {
  remove_buffers [get_cells $pads]
}

foreach bterm $host_outputs {
  set inst [net_driver [$bterm getNet]]
  while {1} {
    set net [[$inst findITerm A] getNet]
    lappend touched $net
    set inst [net_driver $net]
    if {$inst eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
  }
}

lappend touched {*}$enable_nets
detailed_placement
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
detailed_route {*}$route_layers -droute_time_limit $route_limit
extract_parasitics {*}$extraction -for_timing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The last few ps of hold and setup that the routes moved are repaired on
# the extracted wires, and each round is routed and extracted again. The
# clock trees stay as they are. Sign-off's own extraction read hold up to
# 7 ps and port setup 3 ps worse than this one, so both keep that in hand.
set hold_margin  8.0
set setup_margin 5.0

repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} \
  -extract_args $extraction -route_args [concat $route_layers -droute_time_limit $route_limit] \
  -skip_antennas

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $dir/eco.drc.rpt
write_stage eco

extract_parasitics {*}$extraction -for_timing
report_corner_slack $dir/eco.corners.rpt
report_top_clock_trees $dir/eco.tree.rpt
report_top_cells $dir/eco.cells.rpt
