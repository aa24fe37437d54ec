# ----------------------------------------------------------------------------
# abstract.tcl
# Slice LEF abstract and timing view of one corner
# ----------------------------------------------------------------------------

# One session per corner: with several corners loaded, a view would take the
# slow clock-to-output and hide hold at the top.
set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/setup.tcl

set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)
read_platform $corner
read_db $::env(LAYOUT_DB)

# The views' SDC has no driving cells: the top's own cells drive the ports,
# and a driving cell here would be counted into every arc. The trees are
# built, so the clocks are propagated and the arcs hold their insertion.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

write_timing_model -library_name cmb_slice_$corner $::env(STAGE_DIR)/cmb_slice_$corner.lib
if {$corner eq "SS"} {
  set lef $::env(STAGE_DIR)/cmb_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The south row is the north row mirrored about x: the abstract says so
  set file [open $lef]
  set text [read $file]
  close $file
  set file [open $lef w]
  puts -nonewline $file [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} $text]
  close $file
}
