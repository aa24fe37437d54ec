# ----------------------------------------------------------------------------
# integration_figures.tcl
# Clock insertion and scan chains of one level
# ----------------------------------------------------------------------------

# One session per level and corner on the final database and its SPEF. At
# the top, insertion runs from a clock port to the clock pins of the
# registers and memories, and through the slices' own trees. The chains are
# traced in the SS session alone, because they do not change with the
# corner.
set level  $::env(LEVEL)
set corner $::env(CORNER)
set stage_corners [list $corner]
source [file join [file dirname [info script]] .. flow $level setup.tcl]

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_mode func $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(REPORT_FILE) w]

# ----------------------------------------------------------------------------
# Insertion per clock port
# ----------------------------------------------------------------------------

# Slice tree report: group -> {min mean max} at this corner
set inner {}
if {$level eq "cmb_cache"} {
  set in [open $::env(SLICE_TREE_RPT)]
  gets $in
  while {[gets $in line] >= 0} {
    lassign $line scene group sinks low mean high
    if {$scene eq "func_$corner"} {
      dict set inner $group [list $low $mean $high]
    }
  }
  close $in
}

# Latency of a clock pin without the 5 % derates of the constraints, taken
# from the late arrival at SS and the early one at FF, as the clock stages
# report it, and from both at TT
proc pin_latency {pin corner} {
  set early [expr {[get_property $pin arrival_min_rise] / 0.95}]
  set late  [expr {[get_property $pin arrival_max_rise] / 1.05}]
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [dict get [list SS $late FF $early TT [expr {($early + $late) / 2.0}]] $corner]
}

# Registers, the slices' through their own trees, and memories apart
proc spread {times} {
  set low  [tcl::mathfunc::min {*}[lmap entry $times {lindex $entry 0}]]
  set high [tcl::mathfunc::max {*}[lmap entry $times {lindex $entry 2}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / [llength $times]}]
  return [format "%.1f %.1f %.1f %d" $low $mean $high [llength $times]]
}

set clocks {}
if {$level eq "cmb_cache"} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
}
foreach clock $clocks {
  set registers {}
  set memories {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || [string match DLL* $ref]} {
      continue
    }
    set time [pin_latency $pin $corner]
    if {$time eq ""} {
      continue
    }
    if {$ref eq "cmb_slice"} {
      # A slice is one register of every clock that enters it
      if {[get_property $pin lib_pin_name] ne $clock} {
        continue
      }
      lappend registers [lmap part [dict get $inner $clock] {expr {$time + $part}}]
    } elseif {[string match fakeram* $ref]} {
      lappend memories [list $time $time $time]
    } else {
      lappend registers [list $time $time $time]
    }
  }
  if {[llength $registers] > 0} {
    puts $out "clock $clock $corner registers [spread $registers]"
  }
  if {[llength $memories] > 0} {
    puts $out "clock $clock $corner memories [spread $memories]"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# From a net, through buffers and inverters, to the one chain element that
# it feeds: {kind object}, kind flop, latch, slice or port
proc chain_element {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[?([0-9]*)\]?$} $pin -> index]} {
        lappend found [list slice [list $inst [expr {$index eq "" ? 0 : $index}]]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "chain: [llength $found] elements behind one net"
  }
  return [lindex $found 0]
}

# Walks a chain from a port to a port; returns the flops per tree, the
# lock-up latches and the slice chains passed
proc trace_chain {start} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $start] getNet]
  set trees {}
  set latches 0
  set passed {}
  for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_element $net] kind item
    switch $kind {
      port {
        return [list $trees $latches $passed $item]
      }
      flop {
        dict incr trees [scan_clock_root $item]
        set net [[$item findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$item findITerm Q] getNet]
      }
      slice {
        lassign $item inst index
        lappend passed [list [$inst getName] $index]
        set net [[$inst findITerm scan_out\[$index\]] getNet]
      }
    }
  }
  error "chain from $start does not end"
}

if {$corner eq "SS"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[?([0-9]*)\]?$} [$bterm getName] -> index]} {
      lassign [trace_chain [$bterm getName]] trees latches passed end
      puts $out [format "chain %s %s %d {%s} {%s}" [$bterm getName] $end $latches $trees [join $passed " "]]
    }
  }
}
close $out
