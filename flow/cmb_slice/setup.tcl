# ----------------------------------------------------------------------------
# setup.tcl
# Slice libraries, layers and flow settings
# ----------------------------------------------------------------------------

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/setup.tcl
source $flow_lib/scan.tcl
source $flow_lib/report.tcl

set_thread_count $::env(NUM_CORES)
read_platform SS

# Slices route on M1 to M6 and leave M7 up to the top. M1 carries only the
# cells' own pins and rails here, so signals start on M2.
set slice_signal_layers M2-M6
set slice_clock_layers  M4-M6

# Scan: two chains, each core_clk flops first, then fab_clk flops. The top's
# chain segments end on core_clk and rely on that order.
set scan_chains 2
set scan_trees  {core_clk fab_clk}
set scan_band   2.7
