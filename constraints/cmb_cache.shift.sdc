# ----------------------------------------------------------------------------
# cmb_cache.shift.sdc
# Scan-shift constraints of the cache top level
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The SoC clock controller drives every clock port from the shift clock
create_clock -name scan_clk -period 10000.0 [get_ports {core_clk host_clk fab_clk}]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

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

# The same trees carry the shift clock, so the functional budgets still hold

set host_in  [get_ports -filter "direction == input" {host_req_* host_wn_* host_cpl_*}]
set host_out [get_ports -filter "direction == output" host_*]

set_input_delay  {*}$scan_edge -max 650.0 $host_in
set_input_delay  {*}$scan_edge -min 60.0  $host_in
set_output_delay {*}$scan_edge -max 650.0 $host_out
set_output_delay {*}$scan_edge -min -40.0 $host_out

set axi_in  [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$scan_edge -max 560.0 $axi_in
set_input_delay  {*}$scan_edge -min 0.0   $axi_in
set_output_delay {*}$scan_edge -max 560.0 $axi_out
set_output_delay {*}$scan_edge -min 0.0   $axi_out

set ahb_in  [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$scan_edge -max 625.0 $ahb_in
set_input_delay  {*}$scan_edge -min 0.0   $ahb_in
set_output_delay {*}$scan_edge -max 625.0 $ahb_out
set_output_delay {*}$scan_edge -min 0.0   $ahb_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set raw_resets [get_ports {host_rst_n core_rst_n fab_rst_n}]

# The resets count from the shift clock's edge at its ports, so that every
# path from them starts somewhere. The bound below replaces the period on
# all of them and ignores clock latency, so no reference pin is given.
set_input_delay 0.0 -clock scan_clk $raw_resets

# The raw resets stay asynchronous while shifting and reach the first stages
# of their synchronisers, whose data pins are still timed. They keep the
# functional bound of one core period, and hold has no meaning for them.
set_max_delay 888.9 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM models have a typical view only, which every corner reuses
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros
