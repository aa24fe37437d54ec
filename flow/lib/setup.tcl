# ----------------------------------------------------------------------------
# setup.tcl
# Technology, cell libraries and stage files of both levels
# ----------------------------------------------------------------------------

# Technology and the three threshold flavours of the 7.5-track cells, with
# the Liberty views of one corner (SS, TT or FF)
proc read_platform {corner} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
}

# Macro abstracts and their Liberty views
proc read_macros {names} {
  set platform $::env(PLATFORM_DIR)
  foreach name $names {
    read_lef $platform/lef/$name.lef
    read_liberty $platform/lib/NLDM/$name.lib
  }
}

# Cells that repair and placement must not add. Flops without a scan twin,
# falling-edge and asynchronous flops, latches (the lock-up latches are
# placed by the scan scripts), clock gates and the smallest fractional
# drives, which crowd the pins of M1.
proc set_flow_dont_use {} {
  set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  }
}

# Parasitics per layer and the wire estimate for unrouted nets
proc set_flow_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Database, DEF and netlist of a finished stage
proc write_stage {name} {
  set dir $::env(STAGE_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
  write_sdc $dir/$name.sdc
}
