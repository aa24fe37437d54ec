# ----------------------------------------------------------------------------
# timing_case.sdc
# Clocks of the timing cases
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name fab_clk  -period 1250.0 [get_ports fab_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk fab_clk}]
