# ----------------------------------------------------------------------------
# flat_design.tcl
# Both levels linked into one timing session
# ----------------------------------------------------------------------------

set check_failed 0
set check_count 0

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc check {name passed detail} {
  incr ::check_count
  if {!$passed} {
    set ::check_failed 1
  }
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $detail"
}

# Settings come from the environment: PLATFORM_DIR and the CHECK_ variables
# that tools/checks.mk sets
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    error "$name: no file $path"
  }
  return $path
}

# Ends the session with the status of the checks made
proc finish {} {
  if {$::check_count == 0} {
    check checks_run 0 "no check was made"
  }
  exit $::check_failed
}

# Runs a check body; anything that stops it fails the check
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message] == 1} {
    check $name 0 "cannot run: [lindex [split $message \n] 0]"
  }
  finish
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

# The three flavours of one corner, then the memories, whose only view is
# typical and serves every corner
proc read_corner_libraries {corner} {
  set platform [setting PLATFORM_DIR]
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $vt library for corner $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach memory {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
}

proc slice_instances {} {
  set found {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "cmb_slice"} {
      lappend found [get_full_name $inst]
    }
  }
  return [lsort $found]
}

proc read_flat_design {} {
  read_corner_libraries [setting CHECK_CORNER]
  read_verilog [input_file CHECK_SLICE_NETLIST]
  read_verilog [input_file CHECK_TOP_NETLIST]
  link_design cmb_cache
  set slices [slice_instances]
  if {[llength $slices] != 8} {
    error "[llength $slices] slice instances in the top netlist"
  }
  return $slices
}

# The slice alone, for figures of its own level
proc read_slice_design {} {
  read_corner_libraries [setting CHECK_CORNER]
  read_verilog [input_file CHECK_SLICE_NETLIST]
  link_design cmb_slice
}

proc read_slice_parasitics {label} {
  if {![info exists ::env(CHECK_SLICE_SPEF)] || ![file isfile $::env(CHECK_SLICE_SPEF)]} {
    check ${label}_parasitics 0 "no parasitics: [expr {[info exists ::env(CHECK_SLICE_SPEF)] ? $::env(CHECK_SLICE_SPEF) : {CHECK_SLICE_SPEF}}]"
    return 0
  }
  read_spef $::env(CHECK_SLICE_SPEF)
  check_annotation $label
  return 1
}

# Parasitics of the top and of every slice instance. Missing files fail the
# check, since timing without them tells nothing about the layout.
proc read_flat_parasitics {slices label} {
  set missing {}
  foreach name {CHECK_TOP_SPEF CHECK_SLICE_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      lappend missing [expr {[info exists ::env($name)] ? $::env($name) : $name}]
    }
  }
  if {[llength $missing]} {
    check ${label}_parasitics 0 "no parasitics: [join $missing {, }]"
    return 0
  }
  read_spef $::env(CHECK_TOP_SPEF)
  foreach inst $slices {
    read_spef -path $inst $::env(CHECK_SLICE_SPEF)
  }
  check_annotation $label
  return 1
}

# Drivers left without parasitics, or with part of their net, after reading.
# An output that drives nothing (unused memory bits, a half adder's unused
# carry) has no wire to extract and is not counted.
proc check_annotation {label} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unread annotation report"
  }
  set open 0
  set unloaded 0
  set reading 0
  foreach line [split $text "\n"] {
    if {[string match "Found * unannotated drivers*" $line]} {
      set reading 1
      continue
    }
    if {[string match "Found * partially*" $line]} {
      set reading 0
      continue
    }
    set name [string trim $line]
    if {!$reading || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$pin ne "" && $loads == 0} {
      incr unloaded
    } else {
      incr open
    }
  }
  if {$open + $unloaded != $listed} {
    error "unread annotation report: $listed drivers listed, [expr {$open + $unloaded}] read"
  }
  figure ${label}_unannotated_drivers [expr {$open + $partial}]
  figure ${label}_unloaded_drivers $unloaded
  check ${label}_parasitics [expr {$open + $partial == 0}] \
    "$open drivers with loads but without parasitics, $partial in part, $unloaded without loads not counted"
}

# The mode's constraints as sign-off reads them, behind a built tree
proc read_mode_constraints {} {
  set ::clock_tree_built 1
  read_sdc [input_file CHECK_SDC]
  set_propagated_clock [all_clocks]
}
