# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid over cells, slices and macros
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps feed the top's own cells; M7 straps run over the
# whole die and are the only layer that crosses the slices.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# The default cut pitch puts M6-M7 vias closer than the deck allows
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' own grids end in M6 pins, joined by the M7 straps above them
define_pdn_grid -name slice_grid -macro -cells cmb_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The upright memories carry horizontal M4 supply stripes, crossed by
# vertical M5 straps that reach the M6 straps of the core grid
define_pdn_grid -name memory_grid -macro -cells {fakeram_256x128 fakeram7_256x256 fakeram_256x64} \
  -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid memory_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
