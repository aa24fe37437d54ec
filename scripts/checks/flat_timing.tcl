# ----------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across both levels, one corner and mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# Worst slack of one clock's path group, or "none" where it has no path
proc group_slack {clock delay} {
  set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc failing_endpoints {clock delay} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

# Worst hold slack of the paths from one clock to another, or "none"
proc pair_hold_slack {launch capture} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
               -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

run_check flat_timing {
  set corner [setting CHECK_CORNER]
  set mode   [setting CHECK_MODE]
  set label  "flat_${mode}_${corner}"
  set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

  set slices [read_flat_design]
  read_flat_parasitics $slices $label
  read_mode_constraints

  # Setup closes at the slow corner only; hold at every corner
  set late_judged [expr {$corner eq "SS"}]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set setup [group_slack $clock max]
    set hold  [group_slack $clock min]
    figure ${label}_${clock}_setup_wns_ps $setup
    figure ${label}_${clock}_hold_wns_ps $hold
    set setup_failing [failing_endpoints $clock max]
    set hold_failing  [failing_endpoints $clock min]
    figure ${label}_${clock}_setup_failing $setup_failing
    figure ${label}_${clock}_hold_failing $hold_failing
    if {$late_judged} {
      check ${label}_${clock}_setup [expr {$setup eq "none" || $setup >= 0}] \
        "WNS $setup ps, $setup_failing endpoints failing"
    }
    check ${label}_${clock}_hold [expr {$hold eq "none" || $hold >= 0}] \
      "WNS $hold ps, $hold_failing endpoints failing"
  }

  # Paths between two clocks, each way, with the skew the constraints allow
  # between their ports
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        figure ${label}_${launch}_to_${capture}_hold_wns_ps [pair_hold_slack $launch $capture]
      }
    }
  }
}
