# ----------------------------------------------------------------------------
# corners.tcl
# Slack, clock latency and repair figures per corner
# ----------------------------------------------------------------------------

# Setup and hold per clock and scene (mode and corner): worst slack, total
# negative slack and failing endpoints
proc report_corner_slack {file} {
  set out [open $file w]
  puts $out [format "%-9s %-9s %-6s %10s %10s %8s" scene clock check wns_ps tns_ps failing]
  foreach mode $::stage_modes {
    set_mode $mode
    foreach corner $::stage_corners {
      set scene ${mode}_$corner
      foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach {check delay} {setup max hold min} {
          set worst [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1 -scenes $scene]
          if {[llength $worst] == 0} {
            continue
          }
          set tns 0.0
          set failing 0
          foreach path [find_timing_paths -path_delay $delay -path_group $name -scenes $scene \
                          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set tns [expr {$tns + [get_property $path slack]}]
            incr failing
          }
          puts $out [format "%-9s %-9s %-6s %10.1f %10.1f %8d" $scene $name $check \
                       [get_property [lindex $worst 0] slack] $tns $failing]
        }
      }
    }
  }
  set_mode [lindex $::stage_modes 0]
  close $out
}

# Mean of the early and late arrival of the rising edge at a clock pin
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register clock pins of a clock, clock gates left out
proc clock_sinks {clock {cells {}}} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[llength $cells] > 0 && [lsearch -exact $cells [get_full_name $cell]] < 0} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Insertion delay and skew of each tree at each corner, and of the
# registers at the macro edge, which the top's macro clock must lead
proc report_clock_trees {file} {
  set launch  [lmap cell [get_fanin -to [get_ports -filter "direction == output" {mem0_* mem1_*}] \
                            -startpoints_only -only_cells] {get_full_name $cell}]
  set capture [lmap cell [get_fanout -from [get_ports {mem0_rdata* mem1_rdata*}] \
                            -endpoints_only -only_cells] {get_full_name $cell}]
  set groups [list core_clk [clock_sinks core_clk] fab_clk [clock_sinks fab_clk] \
                macro_launch [clock_sinks core_clk $launch] macro_capture [clock_sinks core_clk $capture]]

  set out [open $file w]
  puts $out [format "%-9s %-14s %6s %8s %8s %8s %8s" scene group sinks min_ps mean_ps max_ps skew_ps]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {group pins} $groups {
      set clock [expr {$group eq "fab_clk" ? "fab_clk" : "core_clk"}]
      set times {}
      foreach pin $pins {
        set time [clock_pin_latency $pin $clock $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-9s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $times] \
                   $low $mean $high [expr {$high - $low}]]
    }
  }
  close $out
}

# Cell area without taps and fill, and what the clock trees and the hold
# repair added, by instance name
proc report_repair_cells {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set total_count 0
  set total_area  0.0
  foreach kind {clock hold} {
    set count($kind) 0
    set area($kind)  0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr total_count
    set total_area [expr {$total_area + $cell_area}]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set kind clock
    } elseif {[string match hold* [$inst getName]]} {
      set kind hold
    } else {
      continue
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
  }
  set out [open $file w]
  puts $out [format "%-14s %8s %10s %8s" cells count area_um2 share_pct]
  puts $out [format "%-14s %8d %10.1f %8.1f" all $total_count $total_area 100.0]
  foreach kind {clock hold} {
    puts $out [format "%-14s %8d %10.1f %8.1f" ${kind}_buffers $count($kind) $area($kind) \
                 [expr {100.0 * $area($kind) / max($total_area, 1.0)}]]
  }
  close $out
}
