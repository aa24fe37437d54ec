# ----------------------------------------------------------------------------
# clock.tcl
# Slice clock trees and repair at both corners
# ----------------------------------------------------------------------------

set stage_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(PLACE_DB)
read_mode func $::env(SDC_FILE)
set_flow_dont_use
set_flow_rc

set dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform prices clock wires at about 51 ohm/um, but the trunks run on
# M4 to M6. Price them as M5 (19 ohm/um), or the tree gets buffers that the
# routed wires do not need.
set_wire_rc -clock -layer M5

# RVT buffers only, so that both trees and the top's branches scale alike
# over the corners. The skew bound keeps the port registers within the
# 5 % of the period that sign-off allows around the mean arrival.
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_skew    40.0

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $clock_buffers -max_skew $clock_skew
report_cts -out_file $dir/clock.cts.rpt

# Trees as built, before any repair, for the hold-closure report
write_db $dir/clock.trees.odb

# ----------------------------------------------------------------------------
# Constraints on the built trees
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now: read the constraints again. Shift joins as a mode of its own,
# since its single clock makes paths between the trees that need hold.
set ::clock_tree_built 1
read_mode func $::env(SDC_FILE)
read_mode shift $::env(SHIFT_SDC_FILE)

estimate_parasitics -placement
report_corner_slack $dir/clock.corners.before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is padded a few ps past zero, because flat timing at the top reads
# the slice's hold paths 4 to 6 ps worse than the slice alone.
set hold_margin 6.0

repair_design
repair_timing -setup -copy_registers off
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_stage clock
report_corner_slack $dir/clock.corners.rpt
report_clock_trees $dir/clock.tree.rpt
report_repair_cells $dir/clock.cells.rpt
write_flow_settings $slice_signal_layers $slice_clock_layers
report_stage clock 1
