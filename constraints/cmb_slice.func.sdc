# ----------------------------------------------------------------------------
# cmb_slice.func.sdc
# Functional-mode constraints of the cache slice
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 888.9  [get_ports core_clk]
create_clock -name fab_clk  -period 1250.0 [get_ports fab_clk]

set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -hold  8.0  [get_clocks {core_clk fab_clk}]

# Scan held off so that only functional paths are timed in this mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk: spine ports
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

set spine_core_in  [get_ports -filter "direction == input" {core_rst sp_req_* sp_ret_* sp_cfg_*}]
set spine_core_out [get_ports -filter "direction == output" {sp_req_* sp_ret_* sp_evt_* sp_cfg_*}]

set_input_delay  {*}$core_edge -max 533.0 $spine_core_in
set_input_delay  {*}$core_edge -min 20.0  $spine_core_in
set_output_delay {*}$core_edge -max 533.0 $spine_core_out
set_output_delay {*}$core_edge -min 0.0   $spine_core_out

# ----------------------------------------------------------------------------
# core_clk: data macro ports
# ----------------------------------------------------------------------------

set macro_in  [get_ports -filter "direction == input" {mem0_* mem1_*}]
set macro_out [get_ports -filter "direction == output" {mem0_* mem1_*}]

set_input_delay  {*}$core_edge -max 250.0 $macro_in
set_input_delay  {*}$core_edge -min 90.0  $macro_in
set_output_delay {*}$core_edge -max 175.0 $macro_out
set_output_delay {*}$core_edge -min -25.0 $macro_out

# ----------------------------------------------------------------------------
# fab_clk: miss reads and fills
# ----------------------------------------------------------------------------

set fab_edge [at_mean_arrival fab_clk]

set spine_fab_in  [get_ports -filter "direction == input" {fab_rst sp_ar_* sp_fill_*}]
set spine_fab_out [get_ports -filter "direction == output" sp_ar_*]

set_input_delay  {*}$fab_edge -max 750.0 $spine_fab_in
set_input_delay  {*}$fab_edge -min 20.0  $spine_fab_in
set_output_delay {*}$fab_edge -max 750.0 $spine_fab_out
set_output_delay {*}$fab_edge -min 0.0   $spine_fab_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chain ends meet top-level flops beside the spine ports, so they take the
# spine budget. A chain may end on a flop of either tree, so the scan outputs
# are timed against both clocks.
set_input_delay  {*}$core_edge -max 533.0 [get_ports scan_in]
set_input_delay  {*}$core_edge -min 20.0  [get_ports scan_in]
set_output_delay {*}$core_edge -max 533.0 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0.0   [get_ports scan_out]
set_output_delay {*}$fab_edge  -max 533.0 -add_delay [get_ports scan_out]
set_output_delay {*}$fab_edge  -min 0.0   -add_delay [get_ports scan_out]

# ----------------------------------------------------------------------------
# core_clk and fab_clk crossings
# ----------------------------------------------------------------------------

# The miss request queue and the completed-fill queue cross by Gray pointers
# through two-flop synchronisers, and the fill buffer is read only after its
# entry number has crossed. The bound of one core period keeps pointer bits
# and buffer words within one cycle of the faster clock, and hold has no
# meaning between the two unrelated clocks.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Same bound and reason in the fabric to core direction
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
