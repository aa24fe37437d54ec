# ----------------------------------------------------------------------------
# setup.tcl
# Top libraries, slice views, layers and flow settings
# ----------------------------------------------------------------------------

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/setup.tcl
source $flow_lib/scan.tcl
source $flow_lib/report.tcl

set_thread_count $::env(NUM_CORES)
read_platform SS
read_macros {fakeram_256x128 fakeram7_256x256 fakeram_256x64}

# The slice as the top sees it: its abstract and its slow-corner view
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)

# The top routes on M1 to M7, and only M7 crosses the slices. M1 holds the
# cells' pins and rails, so the global-route settings leave it little room.
set top_signal_layers M1-M7
set top_clock_layers  M4-M7

# Scan: sixteen chains, scan_in[2k+j] into a top segment and then into chain
# j of slice k. Each segment ends on core_clk, where the slice chains start.
set scan_chains 16
set scan_trees  {host_clk fab_clk core_clk}
set scan_band   2.7
set slice_first_tree core_clk
