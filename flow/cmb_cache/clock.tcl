# ----------------------------------------------------------------------------
# clock.tcl
# Top clock trunks, taps, macro branches and repair
# ----------------------------------------------------------------------------

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] trees.tcl]

read_db $::env(PLACE_DB)
read_mode func $::env(SDC_FILE)
set_flow_dont_use
set_top_rc

set dir   $::env(STAGE_DIR)
set block [ord::get_db_block]

# The platform prices clock wires at about 51 ohm/um. The top's trunks and
# branches run on M6 and M7, its leaves on M4 to M7: the tree builder
# prices them as M6 (12 ohm/um).
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------------
# Trunks and taps
# ----------------------------------------------------------------------------

# core_clk enters on the west edge and fab_clk on the east edge, and each
# runs along the band to a junction at every slice column. Each column
# junction feeds the clock pins of its two slices, a tap for the top's
# registers around it and its data pairs' macro buffers; a region junction
# below the nearest column feeds the host or NoC region. host_clk stays in
# the host region and has a region junction only.
read_columns
set die_east [[$block getDieArea] xMax]
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) eq "compact"} {
  place_gates_at_sinks
}

set core_memories [macro_buffers core_clk]
set core_junctions [clock_trunk core_clk [slice_pin_offset core_clk] [expr {$band_west / 2}]]
set fab_junctions  [clock_trunk fab_clk [slice_pin_offset fab_clk] [expr {($band_east + $die_east) / 2}]]
set core_taps [clock_taps core_clk $core_junctions west core_clk]
set fab_taps  [clock_taps fab_clk $fab_junctions east fab_clk]

set host_port [$block findBTerm host_clk]
set host_y    [expr {([[$host_port getBBox] yMin] + [[$host_port getBBox] yMax]) / 2}]
set host_root [clock_buffer $trunk_master clktrunk_host_clk_root [[$host_port getBBox] xMax] $host_y \
                 [$host_port getNet]]
set host_junction [clock_buffer $trunk_master clktrunk_host_clk_region [expr {$band_west / 2}] $host_y $host_root]
set host_taps [clock_taps host_clk [dict create region $host_junction] west ""]

# The trunks keep to M6 and M7, away from the spine's through wires on M4
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clk(trunk|branch|tap)_} [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

# Trees are built below the taps and below every clock gate, which the tree
# builder leaves alone unless named. RVT buffers only, as in the slice, so
# that the top's trees and the slices' scale alike over the corners.
#
# A clock gate clocks ahead of its registers by the tree below it, so its
# enable has that much less of the cycle; the host's main gate takes its
# enable from host_cpl_ready. The gates are SLVT, whose setup is 20 ps
# shorter and whose own delay, made up by the balance, moves them later.
set tree_nets [concat $core_taps $fab_taps $host_taps]
foreach inst [$block getInsts] {
  if {[regexp {^ICG(.*)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> drive]} {
    $inst swapMaster [[ord::get_db] findMaster ICG${drive}_ASAP7_75t_SL]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}

set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_skew    40.0

clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf BUFx12_ASAP7_75t_R \
  -buf_list $clock_buffers -max_skew $clock_skew
report_cts -out_file $dir/clock.cts.rpt

# ----------------------------------------------------------------------------
# Balance and macro leads
# ----------------------------------------------------------------------------

# Each tap is delayed until its registers meet the slices' registers of its
# column, whose latency is their clock pin's plus the slice's own. In shift
# mode one clock drives all three trees, and the chains cross between them,
# so every tree is brought to the latest one's latency.
#
# In shift mode the host ports count from the scan clock's mean arrival,
# which the core tree's registers set: their outputs' hold (-40 ps minimum
# delay) wants the host tree no more than about 25 ps ahead of the core
# tree, their inputs' 60 ps minimum no more than about 25 ps behind. The
# functional ports count from the host tree itself. The routes take up to
# 20 ps off the core trunk's placement price, and the repair on the routes
# mends what that leaves; an offset here for it cost the completion outputs
# 130 ps of hold buffers at placement.
set clock_offsets {core_clk 0.0 fab_clk 0.0 host_clk 0.0}
estimate_parasitics -placement
set balance [open $dir/clock.balance.rpt w]
puts $balance [format "%-9s %-34s %6s %10s %10s %8s" clock buffer round mean_ps target_ps delays]
set common [common_target {core_clk fab_clk host_clk}]
foreach clock {core_clk fab_clk host_clk} {
  balance_clock $clock [expr {$common + [dict get $clock_offsets $clock]}] $balance
}

# The core clock's slice branches are trimmed, because the spread of their
# pins adds to the skew through the hierarchy. The fabric branches stay as
# balanced: their lag behind the core pins sets the window that the slice's
# shift constraints carry.
trim_slice_branches core_clk [expr {$common + [dict get $clock_offsets core_clk]}] $balance
close $balance

# The memories lead their registers by lead_low at FF to lead_high at SS
# (trees.tcl). On the routes a pair's clock came about 11 ps earlier at FF
# and 21 ps at SS against its slice's pin than the placement wires price a
# chain with a slow buffer, so the chains aim that much lower here, and the
# repair stage sizes them again on the routes.
hang_macro_buffers core_clk $core_memories $core_junctions
set leads [open $dir/clock.leads.rpt w]
puts $leads [format "%-16s %-22s %6s %8s %8s %8s %8s" owner step buffers ss_min ss_max ff_min ff_max]
tune_macro_leads $core_memories $leads [expr {$lead_low - 11.0}] [expr {$lead_high - 21.0}]
close $leads

# The hand-built parts keep their cells and places from here on
set_dont_touch [get_cells {clktrunk_* clkbranch_* clktap_* clkmacro_* clkdelay_*}]
detailed_placement

# Trees as balanced, before any repair
write_db $dir/clock.trees.odb

# ----------------------------------------------------------------------------
# Constraints on the built trees
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now: read the constraints again. Shift joins as a mode of its own.
set ::clock_tree_built 1
read_mode func $::env(SDC_FILE)
read_mode shift $::env(SHIFT_SDC_FILE)

estimate_parasitics -placement
report_top_clock_trees $dir/clock.tree.before.rpt
report_corner_slack $dir/clock.corners.before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is padded only 2 ps past zero on placement wires, because the
# global-route stage repairs it again on its routes. Ends that already meet
# the margin get nothing: every scan hop between two subtrees is a short
# hold path, and the repair's own reserve padded thousands of them.
set hold_margin 2.0

repair_design
repair_timing -setup -copy_registers off
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_stage clock
report_corner_slack $dir/clock.corners.rpt
report_top_clock_trees $dir/clock.tree.rpt
report_top_cells $dir/clock.cells.rpt
write_flow_settings $top_signal_layers $top_clock_layers
report_stage clock

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] layers.tcl]
global_route -congestion_report_file $dir/clock.congestion.rpt -allow_congestion -verbose
