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
# Bump plan
# ----------------------------------------------------------------------------

# Each rail has a 50 um array of 16 um pads, and the VSS array sits half a
# pitch off the VDD one in both axes. The first column of VSS pads lies over
# the west memories. Centres of the first pad, from the die's lower-left
# corner, as the specification gives them:
set bump_pitch 50.0
set bump_x     [dict create VDD 35.0 VSS 10.0]
set bump_y     [dict create VDD 50.0 VSS 25.0]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps feed the top's own cells. M5 runs at half the M6
# pitch: rows that a macro's halo cuts short would otherwise run up to 11 um
# of rail to their first strap. The VDD and VSS straps of M5 lie half a
# pitch apart. Each drops a via stack to every rail of its net, and a pair
# side by side took so many M2 and M4 tracks from the one global-route cell
# column that held both that most of the spine band's overflow lay there.
# Apart, the same inputs routed with 2,767 overflowed tracks against 3,841.
# M7 straps run over the whole die and are the only grid layer that crosses
# the slices.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4

# The M8 and M9 mesh carries the current from the pads. Each rail has two
# straps 12.5 um apart on every row and column of its pads, so that every
# pad covers four crossings of its own rail and the mesh keeps an even
# 12.5 um pitch. pdngen offsets count from the core's corner.
set mesh_width  1.6

set mesh_sides {-1 1}

# The compact die of release 1.2 draws the same power through a quarter less
# area, which raises the current under each pad by about a third. Its mesh
# straps take the widest M8 and M9 that the rules allow, and a third strap
# of each rail runs through the middle of its pads.
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) eq "compact"} {
  set mesh_width 2.0
  set mesh_sides {-1 0 1}
}
set mesh_offset 6.25
set core      [[ord::get_db_block] getCoreArea]
set core_unit [[ord::get_db_block] getDbUnitsPerMicron]
set core_x    [expr {double([$core xMin]) / $core_unit}]
set core_y    [expr {double([$core yMin]) / $core_unit}]
foreach net {VDD VSS} {
  foreach side $mesh_sides {
    set x [expr {fmod([dict get $bump_x $net] + $side * $mesh_offset - $core_x + $bump_pitch, $bump_pitch)}]
    set y [expr {fmod([dict get $bump_y $net] + $side * $mesh_offset - $core_y + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid top_grid -layer M8 -nets $net -width $mesh_width -pitch $bump_pitch -offset $y
    add_pdn_stripe -grid top_grid -layer M9 -nets $net -width $mesh_width -pitch $bump_pitch -offset $x
  }
}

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
# of the core grid, of which only one of a rail may cross a 16.7 um memory.
# Both layers run at 2.7 um, because the M5 and M6 runs to that one strap
# and the two-cut vias to M6 set most of a memory's own drop. The top's
# signals barely use M5 and M6 over the memories.
define_pdn_grid -name memory_grid -macro -cells {fakeram_256x128 fakeram7_256x256 fakeram_256x64} \
  -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid memory_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid memory_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 2.7
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M6}
add_pdn_connect -grid memory_grid -layers {M6 M7} -cut_pitch $v6_v7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
