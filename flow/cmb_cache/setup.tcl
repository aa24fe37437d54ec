# ----------------------------------------------------------------------------
# setup.tcl
# Top libraries, slice views, layers and flow settings
# ----------------------------------------------------------------------------

set top_flow_dir [file dirname [file normalize [info script]]]
set flow_lib [file normalize [file join $top_flow_dir .. lib]]
source $flow_lib/setup.tcl
source $flow_lib/scan.tcl
source $flow_lib/report.tcl

set_thread_count $::env(NUM_CORES)

set top_macros {fakeram_256x128 fakeram7_256x256 fakeram_256x64}

# Timing corners of a stage. Floorplan and placement work at the slow corner
# with the slice's slow view. A stage that repairs hold or reports at several
# corners names them in stage_corners before it sources this file, and then
# times every mode at each of them, one scene per mode and corner. Each
# scene takes the slice view of its own corner. The memories have one
# typical view, which every corner shares. It is read after the first
# corner's cells, because the first library read sets the units (ps, fF).
proc read_corner_libraries {corners} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach name $::top_macros {
    read_lef $platform/lef/$name.lef
  }
  read_lef $::env(SLICE_LEF)

  set macro_libraries [lmap name $::top_macros {file join $platform lib NLDM $name.lib}]
  foreach corner $corners {
    set ::corner_libraries($corner) {}
    foreach vt {RVT LVT SLVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        read_liberty $file
        lappend ::corner_libraries($corner) $file
      }
    }
    if {$corner eq [lindex $corners 0]} {
      foreach file $macro_libraries {
        read_liberty $file
      }
    }
    lappend ::corner_libraries($corner) {*}$macro_libraries
    set view [file join $::env(SLICE_VIEW_DIR) cmb_slice_$corner.lib]
    read_liberty $view
    lappend ::corner_libraries($corner) $view
  }
}

# A mode's scenes, MODE_CORNER, then its constraints. The scenes come first,
# because the port budgets of the constraints read the clock arrival at
# each of them.
set stage_modes {}
proc read_mode {mode sdc} {
  if {$mode ni $::stage_modes} {
    set_mode $mode
    foreach corner $::stage_corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
    }
    lappend ::stage_modes $mode
  }
  read_sdc -mode $mode $sdc
  set_mode [lindex $::stage_modes 0]
}

if {[info exists stage_corners]} {
  read_corner_libraries $stage_corners
} else {
  read_platform SS
  read_macros $top_macros
  read_lef $::env(SLICE_LEF)
  read_liberty [file join $::env(SLICE_VIEW_DIR) cmb_slice_SS.lib]
}

# Parasitics of the flow, and resistance for the M8 and M9 straps of the
# grid, which the platform leaves at zero and drop analysis refuses. The
# values are the extraction rules' own.
proc set_top_rc {} {
  set_flow_rc
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The buffers and inverters that a net feeds, and the ones that those feed
proc buffer_tree {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells $inst
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend cells {*}[buffer_tree $out]
    }
  }
  return $cells
}

# The top routes on M2 to M7, as the slice does, and only M7 crosses the
# slices. M1 holds the cells' pins, rails and V0 cuts, whose M1 the deck wants
# at the cut's width across the pin: T17 (run TO4, net _31178_ on an OR2x2's
# B pin) and T22 (run TO7, net _36342_ on an OAI21x1's A2 pin) each had one
# V0.M1.AUX.3 marker where the router, free to use M1, changed M2 tracks by a
# 36 nm M1 jog across a pin bar, right over the cell's V0. From M2 up the
# router reaches M1 pins by V1 cuts only.
set top_signal_layers M2-M7
set top_clock_layers  M4-M7

# Scan: sixteen chains, scan_in[2k+j] into a top segment and then into chain
# j of slice k. Each segment ends on core_clk, where the slice chains start.
set scan_chains 16
set scan_trees  {host_clk fab_clk core_clk}
set scan_band   2.7
set slice_first_tree core_clk
