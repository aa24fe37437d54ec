# ----------------------------------------------------------------------------
# cmb_slice.shift.sdc
# Scan-shift constraints of the cache slice
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The SoC clock controller drives both clock ports from the shift clock. The
# fabric port's copy has a name of its own, so that it can carry the lag of
# the top's fabric tree.
create_clock -name scan_clk     -period 10000.0 [get_ports core_clk]
create_clock -name scan_fab_clk -period 10000.0 [get_ports fab_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk scan_fab_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {scan_clk scan_fab_clk}]

# At the top the slice's two clock pins are reached by trees from separate
# ports, with no common path to credit, and the fab_clk pin lags the
# core_clk pin by -37 to +68 ps over the corners, derates included. The
# fabric copy takes that lag, so that hold repair covers the paths between
# the trees as the top times them.
set_clock_latency -source -min -37.0 [get_clocks scan_fab_clk]
set_clock_latency -source -max 68.0  [get_clocks scan_fab_clk]

# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set_input_delay  {*}$scan_edge -max 5000.0 [get_ports scan_in]
set_input_delay  {*}$scan_edge -min 0.0    [get_ports scan_in]
set_output_delay {*}$scan_edge -max 5000.0 [get_ports scan_out]
set_output_delay {*}$scan_edge -min 0.0    [get_ports scan_out]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The same trees carry the shift clock, so the functional budgets still hold.
# They count from the core tree's mean arrival.

set spine_core_in  [get_ports -filter "direction == input" {core_rst sp_req_* sp_ret_* sp_cfg_*}]
set spine_core_out [get_ports -filter "direction == output" {sp_req_* sp_ret_* sp_evt_* sp_cfg_*}]

set_input_delay  {*}$scan_edge -max 533.0 $spine_core_in
set_input_delay  {*}$scan_edge -min 20.0  $spine_core_in
set_output_delay {*}$scan_edge -max 533.0 $spine_core_out
set_output_delay {*}$scan_edge -min 0.0   $spine_core_out

set macro_in  [get_ports -filter "direction == input" {mem0_* mem1_*}]
set macro_out [get_ports -filter "direction == output" {mem0_* mem1_*}]

set_input_delay  {*}$scan_edge -max 250.0 $macro_in
set_input_delay  {*}$scan_edge -min 90.0  $macro_in
set_output_delay {*}$scan_edge -max 175.0 $macro_out
set_output_delay {*}$scan_edge -min -25.0 $macro_out

set spine_fab_in  [get_ports -filter "direction == input" {fab_rst sp_ar_* sp_fill_*}]
set spine_fab_out [get_ports -filter "direction == output" sp_ar_*]

set_input_delay  {*}$scan_edge -max 750.0 $spine_fab_in
set_input_delay  {*}$scan_edge -min 20.0  $spine_fab_in
set_output_delay {*}$scan_edge -max 750.0 $spine_fab_out
set_output_delay {*}$scan_edge -min 0.0   $spine_fab_out

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
