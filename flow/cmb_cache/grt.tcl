# ----------------------------------------------------------------------------
# grt.tcl
# Top global route and repair on the routes
# ----------------------------------------------------------------------------

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_mode func $::env(SDC_FILE)
read_mode shift $::env(SHIFT_SDC_FILE)
set_flow_dont_use
set_top_rc
set_wire_rc -clock -layer M6

set dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow above the adjusted capacity is reported, and the detailed route
# waits until none is left
source [file join [file dirname [info script]] layers.tcl]
global_route -congestion_report_file $dir/grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_top_clock_trees $dir/grt.tree.before.rpt
report_corner_slack $dir/grt.corners.before.rpt

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

# Setup repair here would size every cell for area as well, on paths that
# meet too, and open thousands of short scan hops to hold: it mends failing
# paths alone. Hold is padded a few ps past zero for the extracted wires,
# and ends that meet that margin get nothing.
set hold_margin 4.0

global_route -start_incremental
repair_design
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) eq "compact"} {
  repair_timing -setup -copy_registers off
} else {
  repair_timing -setup -copy_registers off -few_cells
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $dir/grt.congestion.rpt
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_stage grt
report_corner_slack $dir/grt.corners.rpt
report_top_clock_trees $dir/grt.tree.rpt
report_top_cells $dir/grt.cells.rpt
report_stage grt
