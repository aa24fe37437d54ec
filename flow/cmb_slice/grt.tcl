# ----------------------------------------------------------------------------
# grt.tcl
# Slice global route and repair on the routes
# ----------------------------------------------------------------------------

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_mode func $::env(SDC_FILE)
read_mode shift $::env(SHIFT_SDC_FILE)
set_flow_dont_use
set_flow_rc
set_wire_rc -clock -layer M5

set dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A quarter of every layer is held back for the detailed router, as on the
# platform. The route stops the run if any overflow is left.
set_routing_layers -signal $slice_signal_layers -clock $slice_clock_layers
set_global_routing_layer_adjustment $slice_signal_layers 0.25
global_route -congestion_report_file $dir/grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack $dir/grt.corners.before.rpt

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

set hold_margin 6.0

global_route -start_incremental
repair_design
repair_timing -setup -copy_registers off
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $dir/grt.congestion.rpt
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_stage grt
report_corner_slack $dir/grt.corners.rpt
report_clock_trees $dir/grt.tree.rpt
report_repair_cells $dir/grt.cells.rpt
report_stage grt
