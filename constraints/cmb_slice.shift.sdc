# ----------------------------------------------------------------------------
# cmb_slice.shift.sdc
# Scan-shift constraints of the cache slice
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The SoC clock controller drives both clock ports from the shift clock. The
# fabric port's copy has a name of its own, so that the fabric ports count
# from their own tree, as in the functional mode.
create_clock -name scan_clk     -period 10000.0 [get_ports core_clk]
create_clock -name scan_fab_clk -period 10000.0 [get_ports fab_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {scan_clk scan_fab_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {scan_clk scan_fab_clk}]

# Skew between the two trees. The chip may drive its clock ports up to
# 100 ps apart in shift, either way, and at the top the fab_clk pin lags the
# core_clk pin by -20 to +85 ps over the corners, derates included (T18),
# widened here by 6 ps each way. Paths between the trees take both as
# uncertainty, on top of the 8 ps and 300 ps of either clock, so that the
# slice's own hold repair covers them.
set_clock_uncertainty -hold  200.0 -from [get_clocks scan_clk] -to [get_clocks scan_fab_clk]
set_clock_uncertainty -hold  134.0 -from [get_clocks scan_fab_clk] -to [get_clocks scan_clk]
set_clock_uncertainty -setup 426.0 -from [get_clocks scan_clk] -to [get_clocks scan_fab_clk]
set_clock_uncertainty -setup 492.0 -from [get_clocks scan_fab_clk] -to [get_clocks scan_clk]

# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]
set fab_edge  [at_mean_arrival scan_fab_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains run from the core tree to the fabric tree, so the scan inputs count
# from the core tree and the scan outputs from the fabric tree. The top's
# scan ports count from its host tree, and the top times the hops between
# the trees at its own level.
set_input_delay  {*}$scan_edge -max 5000.0 [get_ports scan_in]
set_input_delay  {*}$scan_edge -min 0.0    [get_ports scan_in]
set_output_delay {*}$fab_edge  -max 5000.0 [get_ports scan_out]
set_output_delay {*}$fab_edge  -min 0.0    [get_ports scan_out]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The same trees carry the shift clock, so the functional budgets still hold,
# each from its own tree's mean arrival.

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

set_input_delay  {*}$fab_edge -max 750.0 $spine_fab_in
set_input_delay  {*}$fab_edge -min 20.0  $spine_fab_in
set_output_delay {*}$fab_edge -max 750.0 $spine_fab_out
set_output_delay {*}$fab_edge -min 0.0   $spine_fab_out

# ----------------------------------------------------------------------------
# Functional inputs of scan flops between the trees
# ----------------------------------------------------------------------------

# The scan flop's next state is (SE ? SI : D), inverted at QN: with SE at 1
# the D term drops out of its Liberty function, so nothing that reaches D is
# stored while shifting. Only the hold and setup checks on D stay, because
# the cell's unconditional arcs ignore SE. Paths from one tree to the D pins
# of the other tree's scan flops therefore lose their hold check in this
# mode, and keep the crossing bounds of the functional mode. Scan inputs,
# lock-up latches, ports, and every path within one tree keep
# their hold checks.
proc scan_data_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  return $pins
}

# A netlist from synthesis has no scan flops yet, and nothing to shift
foreach {launch capture} {scan_clk scan_fab_clk scan_fab_clk scan_clk} {
  set to [scan_data_pins $capture]
  if {[llength $to]} {
    # Functional crossing bound, and no hold check on D while shifting
    set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $launch] -to $to \
      -comment "functional crossing bound into scan flop D pins of another tree"
    set_false_path -hold -from [get_clocks $launch] -to $to \
      -comment "scan flop D pins store nothing while scan_en is 1"
  }
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
