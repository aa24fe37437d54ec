# ----------------------------------------------------------------------------
# final.tcl
# Top fill, checks, extraction and final timing
# ----------------------------------------------------------------------------

set stage_corners {SS TT FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_mode func $::env(SDC_FILE)
read_mode shift $::env(SHIFT_SDC_FILE)
set_top_rc

set dir $::env(STAGE_DIR)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, decaps first, each gap with cells of its neighbours'
# flavour. Decap metal is on M1 inside the cell, where the router laid no
# wire, and the check below holds that.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $dir/final.drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches. The kit has one set of extraction rules, so one SPEF serves every
# corner.
write_stage cmb_cache

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $dir/cmb_cache.spef
read_spef $dir/cmb_cache.spef

report_corner_slack $dir/final.corners.rpt
report_top_clock_trees $dir/final.tree.rpt
report_top_cells $dir/final.cells.rpt
report_stage final
