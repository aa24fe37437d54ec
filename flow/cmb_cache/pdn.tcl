# ----------------------------------------------------------------------------
# pdn.tcl
# Top power grid over cells, slices and macros
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Via arrays between straps above M5 keep the cut spacing of the rule deck
# (45 nm on V6 and V7, 57 nm on V8), which the default arrays break
set v6_v7_cut_pitch 0.078
set v8_cut_pitch    0.114

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps feed the top's own cells. M7 straps run over the
# whole die and are the only grid layer that crosses the slices. The M8 and
# M9 mesh carries the current from the bumps, one pair of straps every
# 25 um, so that each 50 um bump site of either rail lands on a strap.
set mesh_pitch  25.0
set mesh_width  1.6
set mesh_offset 12.5

define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top_grid -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top_grid -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $v6_v7_cut_pitch
add_pdn_connect -grid top_grid -layers {M7 M8} -cut_pitch $v6_v7_cut_pitch
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' own grids end in M6 pins, joined by the M7 straps above them.
# The band's M5 and M6 straps stop half a micron short of a slice, so that
# their ends keep clear of the wires into the slice's pins at its edge.
define_pdn_grid -name slice_grid -macro -cells cmb_slice -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch $v6_v7_cut_pitch

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The upright memories carry horizontal M4 supply stripes, crossed by
# vertical M5 straps. M6 straps over each memory join those to the M7 straps
# of the core grid.
define_pdn_grid -name memory_grid -macro -cells {fakeram_256x128 fakeram7_256x256 fakeram_256x64} \
  -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid memory_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid memory_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M6}
add_pdn_connect -grid memory_grid -layers {M6 M7} -cut_pitch $v6_v7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
