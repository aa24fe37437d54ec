# ----------------------------------------------------------------------------
# cmb_cache.func.sdc
# Functional-mode constraints of the cache top level
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 888.9  [get_ports core_clk]
create_clock -name host_clk -period 1000.0 [get_ports host_clk]
create_clock -name fab_clk  -period 1250.0 [get_ports fab_clk]

set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks host_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -hold  8.0  [get_clocks {core_clk host_clk fab_clk}]

# Scan held off so that only functional paths are timed in this mode
set_case_analysis 0 [get_ports scan_en]

# Scan data is read only while scan_en is 1, so it is held constant here
set_case_analysis 0 [get_ports scan_in]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# host_clk: request, write-notify and completion ports
# ----------------------------------------------------------------------------

set host_edge [at_mean_arrival host_clk]

set host_in  [get_ports -filter "direction == input" {host_req_* host_wn_* host_cpl_*}]
set host_out [get_ports -filter "direction == output" host_*]

set_input_delay  {*}$host_edge -max 650.0 $host_in
set_input_delay  {*}$host_edge -min 60.0  $host_in
set_output_delay {*}$host_edge -max 650.0 $host_out
set_output_delay {*}$host_edge -min -40.0 $host_out

# ----------------------------------------------------------------------------
# fab_clk: AXI4 read port
# ----------------------------------------------------------------------------

set fab_edge [at_mean_arrival fab_clk]

set axi_in  [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$fab_edge -max 560.0 $axi_in
set_input_delay  {*}$fab_edge -min 0.0   $axi_in
set_output_delay {*}$fab_edge -max 560.0 $axi_out
set_output_delay {*}$fab_edge -min 0.0   $axi_out

# ----------------------------------------------------------------------------
# fab_clk: AHB-Lite register port
# ----------------------------------------------------------------------------

set ahb_in  [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$fab_edge -max 625.0 $ahb_in
set_input_delay  {*}$fab_edge -min 0.0   $ahb_in
set_output_delay {*}$fab_edge -max 625.0 $ahb_out
set_output_delay {*}$fab_edge -min 0.0   $ahb_out

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

# A chain ends on a slice flop of either tree, so the scan outputs take both
# clocks. They follow the functional state of that flop, and nothing outside
# reads them until the shift mode, which times them.
set_output_delay {*}$core_edge -max 0.0 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out]
set_output_delay {*}$fab_edge  -max 0.0 -add_delay [get_ports scan_out]
set_output_delay {*}$fab_edge  -min 0.0 -add_delay [get_ports scan_out]
set_false_path -to [get_ports scan_out]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set raw_resets [get_ports {host_rst_n core_rst_n fab_rst_n}]

# Each raw reset counts from its own domain's clock, so that every path from
# it starts somewhere. The bound below replaces the period on all of them and
# ignores clock latency, so the delay counts from the clock's edge at its
# port, with no reference pin.
set_input_delay 0.0 -clock host_clk [get_ports host_rst_n]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock fab_clk  [get_ports fab_rst_n]

# The raw resets are asynchronous and reach only two-flop synchronisers in
# each of the three domains. The bound is the core period, the shortest that
# any of those synchronisers runs at, and hold has no meaning for them.
set_max_delay 888.9 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# host_clk and core_clk crossings
# ----------------------------------------------------------------------------

# Commands and completions cross in Gray-pointer FIFOs, and the reset
# sequencers exchange single-bit levels through two-flop synchronisers. The
# bound of one core period keeps pointer bits and FIFO words within one cycle
# of the faster clock, and hold has no meaning between unrelated clocks.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Same bound and reason in the core to host direction
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# ----------------------------------------------------------------------------
# core_clk and fab_clk crossings
# ----------------------------------------------------------------------------

# The enable, idle and snapshot handshake levels cross through two-flop
# synchronisers, and the counter copy is taken only after the acknowledge has
# crossed. The core copies window base and size only in the first cycle of
# each rise of the synchronised enable, and the registers change only while
# CTRL.ENABLE is 0 and STATUS.IDLE is 1, so they have been still since before
# that CTRL write. One core period bounds them all, and hold has no meaning
# between unrelated clocks.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Same bound and reason in the core to fabric direction
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# host_clk and fab_clk crossings
# ----------------------------------------------------------------------------

# Only the reset sequencers' levels cross between host and fabric, through
# two-flop synchronisers. The bound is one host period, the shorter of the two.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks fab_clk]

# Same bound and reason in the fabric to host direction
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks host_clk]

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
