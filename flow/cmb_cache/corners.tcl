# ----------------------------------------------------------------------------
# corners.tcl
# Top clock figures through the slices, and repair cells
# ----------------------------------------------------------------------------

# Slack per scene and the register clock pins are the slice's procedures
source [file join [file dirname [info script]] .. cmb_slice corners.tcl]

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Arrivals are read as pin properties, the latest over the scenes (late at
# SS) and the earliest (early at FF); a report per pin costs far more memory
# at the top's 10,000 clock pins. The constraints derate every clock cell and
# wire by 5 % either way, so these are turned back into plain arrivals at
# SS and FF, which the slice's own tree report also gives.
set clock_derate 0.05
proc clock_arrival {pin corner} {
  if {$corner eq "SS"} {
    set time [expr {[get_property $pin arrival_max_rise] / (1.0 + $::clock_derate)}]
  } else {
    set time [expr {[get_property $pin arrival_min_rise] / (1.0 - $::clock_derate)}]
  }
  if {abs($time) > 1e6} {
    return ""
  }
  return $time
}

# Latency inside the slice, from its own tree report: group -> corner ->
# {min mean max}, for core_clk, fab_clk and the macro-edge registers
proc read_slice_tree {file} {
  set tree {}
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign $line scene group sinks low mean high
    dict set tree $group [lindex [split $scene _] end] [list $low $mean $high]
  }
  close $in
  return $tree
}
set slice_tree [read_slice_tree $::env(SLICE_TREE_RPT)]

# Clock pins of the top's own registers of a clock: clock gates, memories
# and slices, which their Liberty views make registers too, left out
proc top_register_pins {clock} {
  set pins {}
  foreach pin [clock_sinks $clock] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ne "cmb_slice" && ![string match fakeram* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The slices' clock pins of a clock
proc slice_clock_pins {clock} {
  if {$clock ni {core_clk fab_clk}} {
    return {}
  }
  return [lmap inst [get_cells -filter "ref_name == cmb_slice" *] {get_pins [get_full_name $inst]/$clock}]
}

# Latency of every register of a clock at SS or FF, through
# the slices: returns {min mean max count} over the top's registers and the
# slices' registers, whose latency is their pin's plus the slice's own
proc clock_spread_at {clock corner} {
  set times {}
  set low  1e9
  set high -1e9
  foreach pin [top_register_pins $clock] {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] > 0} {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
  }
  set sum   [tcl::mathop::+ 0.0 {*}$times]
  set count [llength $times]
  foreach pin [slice_clock_pins $clock] {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
      continue
    }
    lassign [dict get $::slice_tree $clock $corner] inner_low inner_mean inner_high
    set low  [expr {min($low, $time + $inner_low)}]
    set high [expr {max($high, $time + $inner_high)}]
    set sum  [expr {$sum + $time + $inner_mean}]
    incr count
  }
  return [list $low [expr {$sum / max($count, 1)}] $high $count]
}

# ----------------------------------------------------------------------------
# Macro leads
# ----------------------------------------------------------------------------

proc memories {} {
  return [lsort -dictionary [lmap inst [get_cells -filter "ref_name =~ fakeram*" *] {get_full_name $inst}]]
}

# Clock pins of the top's registers on a west memory's pins, found once
proc facing_clock_pins {memory} {
  if {![info exists ::facing($memory)]} {
    set registers [concat \
      [get_fanin -to [get_pins -filter "direction == input" $memory/*] -startpoints_only -only_cells] \
      [get_fanout -from [get_pins -filter "direction == output" $memory/*] -endpoints_only -only_cells]]
    set ::facing($memory) {}
    foreach register $registers {
      set pin [get_pins -quiet [get_full_name $register]/CLK]
      if {[llength $pin] > 0} {
        lappend ::facing($memory) $pin
      }
    }
  }
  return $::facing($memory)
}

# Lead of a memory's clock pin over the registers that face it: the slice's
# macro-edge registers for a data memory, the top's registers on its pins
# for a west memory. Returns {lead_min lead_max} at SS or FF.
proc macro_lead {memory corner} {
  set time [clock_arrival [get_pins $memory/clk] $corner]
  if {$time eq ""} {
    return {}
  }
  if {[regexp {^u_sdata([0-9])_([01])\.} $memory -> slice half]} {
    set entry   [clock_arrival [get_pins u_slice$slice/core_clk] $corner]
    set launch  [dict get $::slice_tree macro_launch $corner]
    set capture [dict get $::slice_tree macro_capture $corner]
    set low  [expr {$entry + min([lindex $launch 0], [lindex $capture 0])}]
    set high [expr {$entry + max([lindex $launch 2], [lindex $capture 2])}]
  } else {
    set low  1e9
    set high -1e9
    foreach pin [facing_clock_pins $memory] {
      set arrival [clock_arrival $pin $corner]
      if {$arrival ne ""} {
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
    }
  }
  return [list [expr {$low - $time}] [expr {$high - $time}]]
}

# How far the earliest memory of a macro group leads the latest register at
# SS, which is its part of the skew through the hierarchy
proc owner_skew {owner latest} {
  set times {}
  foreach memory [memories] {
    if {$memory eq $owner || ([regexp {^u_slice([0-9])$} $owner -> slice] &&
                              [regexp "^u_sdata${slice}_\[01\]\\." $memory])} {
      lappend times [clock_arrival [get_pins $memory/clk] SS]
    }
  }
  return [expr {$latest - [tcl::mathfunc::min {*}$times]}]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Insertion and skew of each clock through the slices at SS and FF, and the
# lead of the memories' clocks over their registers
proc report_top_clock_trees {file} {
  set out [open $file w]
  puts $out [format "%-7s %-9s %6s %8s %8s %8s %8s" corner clock sinks min_ps mean_ps max_ps skew_ps]
  foreach corner {SS FF} {
    foreach clock {core_clk fab_clk host_clk} {
      lassign [clock_spread_at $clock $corner] low mean high count
      puts $out [format "%-7s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $count $low $mean $high \
                   [expr {$high - $low}]]
    }
  }
  puts $out ""
  puts $out [format "%-7s %-14s %12s %12s %8s" corner memory lead_min_ps lead_max_ps slew_ps]
  foreach corner {SS FF} {
    foreach memory [memories] {
      lassign [macro_lead $memory $corner] low high
      set slew [get_property [get_pins $memory/clk] slew_max]
      puts $out [format "%-7s %-14s %12.1f %12.1f %8.1f" $corner $memory $low $high $slew]
    }
  }
  close $out
}

# Cell area without taps and fill, and what the clock trees and the hold
# repair added, by instance name
proc report_top_cells {file} {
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
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr total_count
    set total_area [expr {$total_area + $cell_area}]
    if {[regexp {^clk(buf|load|trunk|tap|branch|macro|delay)} [$inst getName]]} {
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
