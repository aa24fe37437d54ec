# ----------------------------------------------------------------------------
# route.tcl
# Top detailed route
# ----------------------------------------------------------------------------

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(GRT_DB)
set ::clock_tree_built 1
read_mode func $::env(SDC_FILE)
read_mode shift $::env(SHIFT_SDC_FILE)
set_flow_dont_use
set_top_rc

set dir $::env(STAGE_DIR)

# The router alone may use more threads than the other steps
set_thread_count $::env(ROUTE_CORES)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A route that has not closed after an hour and a half will not: it stops
# with its violations left, and the stage fails on them below.
set route_limit 5400

set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_limit -output_drc $dir/route.drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches
write_stage route

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corner_slack $dir/route.corners.rpt
report_top_clock_trees $dir/route.tree.rpt
report_top_cells $dir/route.cells.rpt
