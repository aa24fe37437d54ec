# ----------------------------------------------------------------------------
# clock_lag.tcl
# Fabric clock pin lag behind the core clock pin at each slice
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# The slice's shift constraints take this window of the lag as uncertainty
# between its two trees (constraints/cmb_slice.shift.sdc), in ps
set latest_limit   92.0
set earliest_limit -26.0

# Clock arrivals, derates included, at the cells that a slice clock pin
# drives. The pin's own wire inside the slice is a few microns.
proc pin_arrivals {slice port} {
  set loads [get_pins -quiet -of_objects [get_nets $slice/$port] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "$slice/$port drives no cell"
  }
  set late {}
  set early {}
  foreach pin $loads {
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

proc ps {value} {
  format %.1f $value
}

run_check clock_lag {
  set corner [setting CHECK_CORNER]
  set label  "clock_lag_${corner}"
  set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

  set slices [read_flat_design]
  read_flat_parasitics $slices $label
  read_mode_constraints

  set latest -1e9
  set earliest 1e9
  set latest_where ""
  set earliest_where ""
  foreach slice $slices {
    lassign [pin_arrivals $slice core_clk] core_late core_early
    lassign [pin_arrivals $slice fab_clk] fab_late fab_early
    set late_lag  [expr {$fab_late - $core_early}]
    set early_lag [expr {$fab_early - $core_late}]
    puts "LAG $corner $slice latest [ps $late_lag] earliest [ps $early_lag]"
    if {$late_lag > $latest} {
      set latest $late_lag
      set latest_where $slice
    }
    if {$early_lag < $earliest} {
      set earliest $early_lag
      set earliest_where $slice
    }
  }

  figure ${label}_latest_ps [ps $latest]
  figure ${label}_earliest_ps [ps $earliest]
  check ${label}_latest [expr {$latest <= $latest_limit}] \
    "[ps $latest] ps in $latest_where, at most $latest_limit"
  check ${label}_earliest [expr {$earliest >= $earliest_limit}] \
    "[ps $earliest] ps in $earliest_where, at least $earliest_limit"
}
