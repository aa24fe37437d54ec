# ----------------------------------------------------------------------------
# place.tcl
# Slice placement, scan stitching and placement repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
set_flow_dont_use
set_flow_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

set density 0.68
global_placement -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain covers one side of the slice, so both stay short and equal
set parts [scan_partition [scan_flops] $scan_chains]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set start [$input getNet]
  if {$start eq "NULL"} {
    set start [scan_new_net scan_in_net_$chain]
    $input connect $start
  }
  set order [scan_order [lindex $parts $chain] $scan_trees $scan_band]
  scan_connect $chain $order $start [$block findBTerm "scan_out\[$chain\]"] "" DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R
}
global_connect

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $density

# Every switching port gets a buffer of its own, so that the top sees one
# known load and drive at each pin
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -copy_registers off
detailed_placement
check_placement

# Supplies of every cell, repair buffers included
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_stage place
write_flow_settings $slice_signal_layers $slice_clock_layers
report_stage place 1
