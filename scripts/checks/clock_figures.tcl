# ----------------------------------------------------------------------------
# clock_figures.tcl
# Skew, insertion delay and memory clock lead, one corner and mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# Limits of the specification, in ps
set slice_skew_limit     80.0
set hierarchy_skew_limit 100.0
set insertion_limit      600.0
set lead_least_fast      25.0
set lead_most_slow       100.0

set clock_ports {core_clk host_clk fab_clk}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Clock pins of the edge-triggered registers and of the memories. Lock-up
# latches and clock gates are no sinks of the tree.
proc clock_sinks {} {
  set pins [all_registers -edge_triggered -clock_pins]
  foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend pins [get_pins [get_full_name $memory]/clk]
  }
  return $pins
}

# Tree of each sink, told by a clock on each clock port alone. The mode's
# own clocks are created afterwards: in shift one clock reaches all trees.
proc sink_trees {sinks ports} {
  foreach port $ports {
    create_clock -name $port -period 1000 [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  set trees {}
  foreach pin $sinks {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $names] != 1} {
      error "[get_full_name $pin] is reached by [llength $names] clock trees"
    }
    dict set trees [get_full_name $pin] [lindex $names 0]
  }
  delete_clock [all_clocks]
  return $trees
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc ps {value} {
  format %.1f $value
}

# The cone commands of OpenSTA, under their older or newer names
proc cone_ends {direction pins} {
  if {$direction eq "fanout"} {
    set command [expr {[llength [info commands get_fanout]] ? "get_fanout" : "all_fanout"}]
    return [$command -from $pins -flat -endpoints_only]
  }
  set command [expr {[llength [info commands get_fanin]] ? "get_fanin" : "all_fanin"}]
  return [$command -to $pins -flat -startpoints_only]
}

# Register clock pins at the memory edge of one slice: those that capture
# read data and those that launch address, data and enables
proc memory_edge_pins {slice} {
  set registers {}
  foreach pin [cone_ends fanout [get_pins $slice/mem*_rdata*]] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set launched [get_pins [list $slice/mem*_addr* $slice/mem*_wdata* $slice/mem*_ce $slice/mem*_we]]
  foreach pin [cone_ends fanin $launched] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach name [dict keys $registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin]} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

run_check clock_figures {
  set corner [setting CHECK_CORNER]
  set mode   [setting CHECK_MODE]
  set scope  [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "flat"}]
  set label  [expr {$scope eq "slice" ? "clock_slice_${mode}_${corner}" : "clock_${mode}_${corner}"}]
  set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

  # The slice alone, or both levels with every slice instance
  if {$scope eq "slice"} {
    read_slice_design
    read_slice_parasitics $label
    set slices {}
    set prefixes {""}
  } else {
    set slices [read_flat_design]
    read_flat_parasitics $slices $label
    set prefixes [concat {""} [lmap slice $slices {string cat $slice /}]]
  }
  set ports {}
  foreach port $clock_ports {
    if {[llength [get_ports -quiet $port]]} {
      lappend ports $port
    }
  }
  set sinks [clock_sinks]
  set trees [sink_trees $sinks $ports]

  # A register whose clock pin hangs on a clock port's own net has no tree
  # in front of it
  set port_nets {}
  foreach prefix $prefixes {
    foreach port $clock_ports {
      lappend port_nets $prefix$port
    }
  }
  set untreed 0
  foreach pin $sinks {
    if {[get_full_name [get_nets -of_objects $pin]] in $port_nets} {
      incr untreed
    }
  }
  figure ${label}_sinks [llength $sinks]
  figure ${label}_sinks_without_tree $untreed
  check ${label}_tree [expr {$untreed == 0}] "$untreed of [llength $sinks] clock sinks hang on a clock port's net"

  # Skew is the spread of the nominal clock arrival, so the derates of the
  # constraints are taken off
  read_mode_constraints
  unset_timing_derate
  set arrival {}
  foreach pin $sinks {
    dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }

  # Groups: each slice's tree, each tree through both levels
  set groups {}
  dict for {name tree} $trees {
    set time [dict get $arrival $name]
    if {$scope eq "slice"} {
      dict lappend groups "cmb_slice $tree" $time
    } elseif {[regexp {^(u_slice\d)/} $name -> slice]} {
      dict lappend groups "$slice $tree" $time
    }
    dict lappend groups "all $tree" $time
  }

  # Skew inside each slice, the worst instance per tree
  foreach tree {core_clk fab_clk} {
    set worst -1.0
    set where ""
    foreach slice [expr {$scope eq "slice" ? "cmb_slice" : $slices}] {
      if {![dict exists $groups "$slice $tree"]} {
        error "no $tree sinks in $slice"
      }
      set skew [spread [dict get $groups "$slice $tree"]]
      if {$skew > $worst} {
        set worst $skew
        set where $slice
      }
    }
    figure ${label}_slice_${tree}_skew_ps [ps $worst]
    check ${label}_slice_${tree}_skew [expr {$worst <= $slice_skew_limit}] \
      "worst [ps $worst] ps in $where, limit $slice_skew_limit"
  }
  if {$scope eq "slice"} {
    figure ${label}_core_clk_insertion_ps [ps [tcl::mathfunc::max {*}[dict get $groups "all core_clk"]]]
    return
  }

  # Skew through the hierarchy, memories included
  foreach tree $clock_ports {
    if {![dict exists $groups "all $tree"]} {
      continue
    }
    set skew [spread [dict get $groups "all $tree"]]
    figure ${label}_${tree}_skew_ps [ps $skew]
    check ${label}_${tree}_skew [expr {$skew <= $hierarchy_skew_limit}] \
      "[ps $skew] ps over [llength [dict get $groups "all $tree"]] sinks, limit $hierarchy_skew_limit"
  }

  # core_clk insertion from the top's port to every register and memory
  set insertion [tcl::mathfunc::max {*}[dict get $groups "all core_clk"]]
  figure ${label}_core_clk_insertion_ps [ps $insertion]
  check ${label}_core_clk_insertion [expr {$insertion <= $insertion_limit}] \
    "[ps $insertion] ps, limit $insertion_limit"

  # Memory clock lead over the slice's registers at the memory edge
  set least 1e9
  set most -1e9
  set least_where ""
  set most_where ""
  foreach slice $slices {
    regexp {(\d)$} $slice -> index
    set memories {}
    foreach name [dict keys $arrival] {
      if {[regexp "^u_sdata${index}_\[01\]\[./\]" $name]} {
        lappend memories [dict get $arrival $name]
      }
    }
    set registers [memory_edge_pins $slice]
    if {[llength $memories] != 2 || [llength $registers] == 0} {
      error "$slice: [llength $memories] memory clock pins and [llength $registers] edge registers"
    }
    foreach pin $registers {
      set time [dict get $arrival $pin]
      foreach memory $memories {
        set lead [expr {$time - $memory}]
        if {$lead < $least} {
          set least $lead
          set least_where $slice
        }
        if {$lead > $most} {
          set most $lead
          set most_where $slice
        }
      }
    }
  }
  figure ${label}_memory_lead_min_ps [ps $least]
  figure ${label}_memory_lead_max_ps [ps $most]
  if {$corner eq "FF"} {
    check ${label}_memory_lead_min [expr {$least >= $lead_least_fast}] \
      "[ps $least] ps in $least_where, at least $lead_least_fast"
  }
  if {$corner eq "SS"} {
    check ${label}_memory_lead_max [expr {$most <= $lead_most_slow}] \
      "[ps $most] ps in $most_where, at most $lead_most_slow"
  }
}
