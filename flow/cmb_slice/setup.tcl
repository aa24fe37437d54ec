# ----------------------------------------------------------------------------
# setup.tcl
# Slice libraries, layers and flow settings
# ----------------------------------------------------------------------------

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
source $flow_lib/setup.tcl
source $flow_lib/scan.tcl
source $flow_lib/report.tcl

set_thread_count $::env(NUM_CORES)

# Timing corners of a stage. Placement works at the slow corner alone. A
# stage that repairs hold or reports at several corners names them in
# stage_corners before it sources this file, and then times every mode
# (func, shift) at each of them, one scene per mode and corner.
proc read_corner_libraries {corners} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach corner $corners {
    set ::corner_libraries($corner) {}
    foreach vt {RVT LVT SLVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        read_liberty $file
        lappend ::corner_libraries($corner) $file
      }
    }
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
}

# Slices route on M1 to M6 and leave M7 up to the top. M1 carries only the
# cells' own pins and rails here, so signals start on M2.
set slice_signal_layers M2-M6
set slice_clock_layers  M4-M6

# Scan: two chains, each core_clk flops first, then fab_clk flops. The top's
# chain segments end on core_clk and rely on that order.
set scan_chains 2
set scan_trees  {core_clk fab_clk}
set scan_band   2.7
