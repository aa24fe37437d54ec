# ----------------------------------------------------------------------------
# abstract.tcl
# Top LEF abstract and timing view of one corner
# ----------------------------------------------------------------------------

# One session per corner: with several corners loaded, a view would take the
# slow clock-to-output and hide hold at the level above
set corner $::env(CORNER)
set stage_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(LAYOUT_DB)

# The views' SDC has no driving cells, and the trees are built, so the
# clocks are propagated and the arcs hold their insertion
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name cmb_cache_$corner $::env(STAGE_DIR)/cmb_cache_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/cmb_cache.lef
}
