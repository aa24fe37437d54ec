# ----------------------------------------------------------------------------
# report.tcl
# Stage reports: timing per clock, area, flavours, congestion
# ----------------------------------------------------------------------------

# Worst setup slack, total negative slack and failing endpoints per clock
proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-10s %10s %10s %8s" clock wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    puts $out [format "%-10s %10.1f %10.1f %8d" $name [get_property [lindex $worst 0] slack] $tns $failing]
  }
  close $out
}

# Cell counts and the share of each threshold flavour
proc report_flavours {file} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    dict incr counts $flavour
    incr total
  }
  set out [open $file w]
  puts $out [format "%-8s %8s %8s" flavour cells share_pct]
  dict for {flavour count} $counts {
    puts $out [format "%-8s %8d %8.1f" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts $out [format "%-8s %8d" total $total]
  close $out
}

# Timing, area, flavours and, once placed, global-route congestion
proc report_stage {name {congestion 0}} {
  set dir $::env(STAGE_DIR)
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 > $dir/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.drv.rpt
  report_clock_slack $dir/$name.slack.rpt
  report_design_area > $dir/$name.area.rpt
  report_flavours $dir/$name.flavours.rpt
  check_setup -verbose > $dir/$name.check.rpt
  if {$congestion} {
    set_global_routing_layer_adjustment * 0.25
    global_route -congestion_report_file $dir/$name.congestion.rpt -allow_congestion -verbose
  }
}

# Layer settings of the run, for the floorplan check
proc write_flow_settings {signal_layers clock_layers} {
  set out [open $::env(STAGE_DIR)/settings.json w]
  puts $out "{\"signal_layers\": \"$signal_layers\", \"clock_layers\": \"$clock_layers\"}"
  close $out
}

# Stops the stage on a cell whose supply or ground pin has no net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins without a net, such as [lrange $open 0 4]"
  }
  puts "check_supplies: every supply and ground pin is connected"
}
