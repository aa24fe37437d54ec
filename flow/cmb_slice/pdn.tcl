# ----------------------------------------------------------------------------
# pdn.tcl
# Slice power grid from M1 rails to M6 pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top feeds the slice from M7 straps over its whole area, so the drop
# inside is set by the rails between M5 straps. At 20 mW a rail carries
# about 1.6 uA per um, and rails fed every 10.8 um drop under 1 mV, well
# inside the slice's 1 % (6.3 mV at SS).
define_pdn_grid -name slice_grid -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid slice_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid slice_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid slice_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

add_pdn_connect -grid slice_grid -layers {M1 M2}
add_pdn_connect -grid slice_grid -layers {M2 M5}
add_pdn_connect -grid slice_grid -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
