# ----------------------------------------------------------------------------
# write_mode_sdc.tcl
# One mode's constraints resolved on the final layout
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers. The
# constraints find that arrival with the sign-off procedures, and this
# session writes the result as plain constraints with the reference pins
# chosen on the extracted layout at SS, TT and FF, as the final stage
# times it.
set level $::env(LEVEL)
set mode  $::env(MODE)
set stage_corners {SS TT FF}
source [file join [file dirname [info script]] .. flow $level setup.tcl]

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1

set_mode $mode
foreach corner $stage_corners {
  define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
}
read_spef $::env(SPEF_FILE)
read_sdc -mode $mode $::env(MODE_SDC)

write_sdc $::env(SDC_OUT)
