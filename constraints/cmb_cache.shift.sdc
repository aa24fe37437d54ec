# ----------------------------------------------------------------------------
# cmb_cache.shift.sdc
# Scan-shift constraints of the cache top level
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The SoC clock controller drives every clock port from the shift clock.
# Each port's copy has a name of its own, so that the port budgets count from
# the mean arrival of their own tree, as in the functional mode. With one
# clock on all three ports the mean ran over every register, and in a flat
# session the slices' registers moved it about 39 ps behind the host tree at
# FF (T13).
create_clock -name scan_clk      -period 10000.0 [get_ports core_clk]
create_clock -name scan_host_clk -period 10000.0 [get_ports host_clk]
create_clock -name scan_fab_clk  -period 10000.0 [get_ports fab_clk]

set scan_clocks [get_clocks {scan_clk scan_host_clk scan_fab_clk}]
set_clock_uncertainty -setup 300.0 $scan_clocks
set_clock_uncertainty -hold  8.0   $scan_clocks

# The chip may drive its three clock ports up to 100 ps apart in shift, in
# either order. Paths between two trees take that skew as uncertainty, on
# top of the 8 ps and 300 ps of either clock, for each direction.
foreach launch {scan_clk scan_host_clk scan_fab_clk} {
  foreach capture {scan_clk scan_host_clk scan_fab_clk} {
    if {$launch ne $capture} {
      set_clock_uncertainty -hold  108.0 -from [get_clocks $launch] -to [get_clocks $capture]
      set_clock_uncertainty -setup 400.0 -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

set host_edge [at_mean_arrival scan_host_clk]
set fab_edge  [at_mean_arrival scan_fab_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The scan ports count from the host tree. It is the one tree whose
# registers all lie in the top level, so its mean arrival is the same
# whether the slices are read as blocks, as the flow and the sign-off command
# read them, or flat. The core tree's mean takes in the slices' registers
# when read flat, and lay 17 ps earlier there at FF (T16), where scan_in[0]
# then missed hold by 7.6 ps on a path that met it against the top's own
# registers. Most chains start on a host flop at the west edge.
set_input_delay  {*}$host_edge -max 5000.0 [get_ports scan_in]
set_input_delay  {*}$host_edge -min 0.0    [get_ports scan_in]
set_output_delay {*}$host_edge -max 5000.0 [get_ports scan_out]
set_output_delay {*}$host_edge -min 0.0    [get_ports scan_out]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The same trees carry the shift clock, so the functional budgets still hold,
# each from its own tree's mean arrival

set host_in  [get_ports -filter "direction == input" {host_req_* host_wn_* host_cpl_*}]
set host_out [get_ports -filter "direction == output" host_*]

set_input_delay  {*}$host_edge -max 650.0 $host_in
set_input_delay  {*}$host_edge -min 60.0  $host_in
set_output_delay {*}$host_edge -max 650.0 $host_out
set_output_delay {*}$host_edge -min -40.0 $host_out

set axi_in  [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$fab_edge -max 560.0 $axi_in
set_input_delay  {*}$fab_edge -min 0.0   $axi_in
set_output_delay {*}$fab_edge -max 560.0 $axi_out
set_output_delay {*}$fab_edge -min 0.0   $axi_out

set ahb_in  [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$fab_edge -max 625.0 $ahb_in
set_input_delay  {*}$fab_edge -min 0.0   $ahb_in
set_output_delay {*}$fab_edge -max 625.0 $ahb_out
set_output_delay {*}$fab_edge -min 0.0   $ahb_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set raw_resets [get_ports {host_rst_n core_rst_n fab_rst_n}]

# The resets count from the shift clock's edge at the core port, so that every
# path from them starts somewhere. The bound below replaces the period on
# all of them and ignores clock latency, so no reference pin is given.
set_input_delay 0.0 -clock scan_clk $raw_resets

# The raw resets stay asynchronous while shifting and reach the first stages
# of their synchronisers, whose data pins are still timed. They keep the
# functional bound of one core period, and hold has no meaning for them.
set_max_delay 888.9 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# Functional inputs of scan flops between the trees
# ----------------------------------------------------------------------------

# The scan flop's next state is (SE ? SI : D), inverted at QN: with SE at 1
# the D term drops out of its Liberty function, so nothing that reaches D is
# stored while shifting. Only the hold and setup checks on D stay, because
# the cell's unconditional arcs ignore SE. Paths from one tree to the D pins
# of another tree's scan flops therefore lose their hold check in this
# mode, and keep the crossing bounds of the functional mode. Scan inputs,
# lock-up latches, ports, the slices' pins, and every path within one tree keep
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
set ends [dict create scan_clk [scan_data_pins scan_clk] scan_host_clk [scan_data_pins scan_host_clk] \
  scan_fab_clk [scan_data_pins scan_fab_clk]]
set bounds {
  scan_clk      scan_host_clk 888.9
  scan_host_clk scan_clk      888.9
  scan_clk      scan_fab_clk  888.9
  scan_fab_clk  scan_clk      888.9
  scan_host_clk scan_fab_clk  1000.0
  scan_fab_clk  scan_host_clk 1000.0
}
foreach {launch capture bound} $bounds {
  set to [dict get $ends $capture]
  if {[llength $to]} {
    # Functional crossing bound, and no hold check on D while shifting
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to $to \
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

# The SRAM models have a typical view only, which every corner reuses
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros
