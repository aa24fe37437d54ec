# ----------------------------------------------------------------------------
# hold_report.tcl
# Hold slack by endpoint class, one level and corner
# ----------------------------------------------------------------------------

# One session per level, layout and corner. A layout before repair is timed
# on placement wires priced as its clock stage prices them, the final one on
# its own SPEF.
set level  $::env(LEVEL)
set corner $::env(CORNER)
set stage_corners [list $corner]
source [file join [file dirname [info script]] .. flow $level setup.tcl]

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_mode func $::env(SDC_FILE)
read_mode shift $::env(SHIFT_SDC_FILE)

if {$level eq "cmb_cache"} {
  set_top_rc
} else {
  set_flow_rc
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer [dict get {cmb_slice M5 cmb_cache M6} $level]
  estimate_parasitics -placement
  set parasitics "placement"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------------

proc pin_names {pins} {
  return [lmap pin $pins {get_full_name $pin}]
}

proc fanout_ends {objects {arcs timing}} {
  if {[llength $objects] == 0} {
    return {}
  }
  return [pin_names [get_fanout -from $objects -endpoints_only -trace_arcs $arcs]]
}

proc input_ports {patterns} {
  return [get_ports -quiet -filter "direction == input" $patterns]
}

proc output_ports {patterns} {
  return [get_ports -quiet -filter "direction == output" $patterns]
}

# Scan hops end on a scan input, a lock-up latch or a scan output
set scan [concat \
  [pin_names [get_pins -quiet -of_objects [get_cells *] -filter "name == SI"]] \
  [pin_names [get_pins -quiet -of_objects [get_cells -quiet *lockup*] -filter "name == D"]] \
  [pin_names [output_ports scan_out*]]]

set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set macro_inputs [pin_names [get_pins -quiet -of_objects $macros -filter "direction == input"]]

if {$level eq "cmb_cache"} {
  set slices [get_cells -filter "ref_name == cmb_slice" *]
  set slice_in {}
  set slice_out {}
  foreach slice $slices {
    set name [get_full_name $slice]
    lappend scan {*}[pin_names [get_pins -quiet $name/scan_in*]]
    lappend slice_in {*}[get_pins -filter "direction == input" $name/*]
    lappend slice_out {*}[get_pins -filter "direction == output" $name/*]
  }
  set host_in [input_ports {host_req_* host_wn_* host_cpl_*}]
  set noc_in  [input_ports {axi_* ahb_*}]
  set classes [list \
    scan         $scan \
    macro_rdata  [lsearch -all -inline -glob [pin_names $slice_in] */mem*_rdata*] \
    host_inputs  [fanout_ends $host_in] \
    host_outputs [pin_names [output_ports host_*]] \
    noc_ports    [concat [fanout_ends $noc_in] [pin_names [output_ports {axi_* ahb_*}]]] \
    spine        [concat [pin_names $slice_in] [fanout_ends $slice_out]] \
    macro_inputs $macro_inputs]
  set class_starts [list host_inputs $host_in noc_ports $noc_in spine $slices]
} else {
  set rdata_in [input_ports mem*_rdata*]
  set spine_in [input_ports {sp_* core_rst fab_rst}]
  set classes [list \
    scan         $scan \
    macro_rdata  [fanout_ends $rdata_in] \
    spine        [concat [fanout_ends $spine_in] [pin_names [output_ports sp_*]]] \
    macro_inputs [pin_names [output_ports mem*]]]
  set class_starts [list macro_rdata $rdata_in spine $spine_in]
}
lappend classes tree [pin_names [all_registers -data_pins]]

# The first class that holds an endpoint is its class
set class_of {}
foreach {class pins} $classes {
  foreach pin $pins {
    if {![dict exists $class_of $pin]} {
      dict set class_of $pin $class
    }
  }
}

# ----------------------------------------------------------------------------
# Cell area and hold buffers
# ----------------------------------------------------------------------------

set out [open $::env(REPORT_FILE) w]
puts $out "session $level $corner $parasitics [file tail $::env(LAYOUT_DB)]"

# Hold repair names its buffers hold<N>. A buffer takes the first class of
# the endpoints that it drives.
set class_order [concat [dict keys $classes] other]
set cells 0
set area  0.0
set buffers {}
set buffer_ends {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    # Every arc, because the functional mode holds the scan inputs constant
    set ends [fanout_ends [get_pins $name/Y] all]
    set rank [llength $class_order]
    foreach pin $ends {
      dict set buffer_ends $pin 1
      set class [expr {[dict exists $class_of $pin] ? [dict get $class_of $pin] : "other"}]
      set rank [expr {min($rank, [lsearch -exact $class_order $class])}]
    }
    dict set buffers $name [list [$master getName] $cell_area [lindex $class_order $rank] [llength $ends]]
  }
}
puts $out [format "cells %d %.4f" $cells $area]

# A buffer is needed at this corner when an endpoint's worst path, in
# either mode, would miss hold without the delay of the hold buffers on it
set needed {}
proc mark_needed {path} {
  set points [get_property $path points]
  set delay 0.0
  set on_path {}
  set previous ""
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    if {$previous ne "" && [regexp {^(hold[0-9]+)/Y$} $pin -> buffer] && [string match $buffer/* $previous]} {
      set delay [expr {$delay + [get_property $point arrival] - $previous_arrival}]
      lappend on_path $buffer
    }
    set previous $pin
    set previous_arrival [get_property $point arrival]
  }
  if {[llength $on_path] > 0 && [get_property $path slack] - $delay < 0.0} {
    foreach buffer $on_path {
      dict set ::needed $buffer 1
    }
  }
}

# ----------------------------------------------------------------------------
# Hold slack of every endpoint
# ----------------------------------------------------------------------------

# A path is marked when an SRAM's typical-only view times it: it starts or
# ends at a memory, or at a slice port that faces one
proc on_memory {path} {
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $end]
    if {[regexp {(^|/)mem[01]_} $name]} {
      return 1
    }
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] > 0 && [string match fakeram* [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

# Every endpoint's worst path, and for a class that is known by where its
# paths start (ports, slices) the worst path from those starts instead
proc endpoint_paths {scene {starts {}}} {
  set options [list -path_delay min -scenes $scene -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength $starts] > 0} {
    lappend options -from $starts
  }
  set found {}
  foreach path [find_timing_paths {*}$options] {
    dict set found [get_full_name [get_property $path endpoint]] $path
  }
  return $found
}

foreach mode {func shift} {
  set scene ${mode}_$corner
  set paths [endpoint_paths $scene]

  # Every endpoint of the scene, as the stage's own report counts them
  set all_worst ""
  set all_failing 0
  dict for {pin path} $paths {
    set slack [get_property $path slack]
    if {$all_worst eq "" || $slack < $all_worst} {
      set all_worst $slack
    }
    if {$slack < 0.0} {
      incr all_failing
    }
    if {[dict exists $buffer_ends $pin]} {
      mark_needed $path
    }
  }
  puts $out [format "scene %s %d %.2f %d" $mode [dict size $paths] $all_worst $all_failing]
  if {$mode eq "func"} {
    dict for {class starts} $class_starts {
      dict for {pin path} [endpoint_paths $scene $starts] {
        if {[dict exists $class_of $pin] && [dict get $class_of $pin] eq $class} {
          dict set paths $pin $path
        }
      }
    }
  }

  set count   {}
  set failing {}
  set worst   {}
  dict for {pin path} $paths {
    set class [expr {[dict exists $class_of $pin] ? [dict get $class_of $pin] : "other"}]
    if {$mode eq "shift" && $class ne "scan"} {
      set class functional
    } elseif {$mode eq "func" && $class eq "scan"} {
      continue
    }
    set slack [get_property $path slack]
    dict incr count $class
    if {$slack < 0.0} {
      dict incr failing $class
      puts $out [format "fail %s %s %s %.2f" $mode $class $pin $slack]
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $path]
    }
  }
  dict for {class entry} $worst {
    lassign $entry slack path
    set failed [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    puts $out [format "class %s %s %d %.2f %d %d %s %s" $mode $class [dict get $count $class] $slack \
                 $failed [on_memory $path] [get_full_name [get_property $path startpoint]] \
                 [get_full_name [get_property $path endpoint]]]
  }
}


dict for {name entry} $buffers {
  lassign $entry master cell_area class ends
  puts $out [format "buffer %s %s %.4f %s %d %d" $name $master $cell_area $class $ends [dict exists $needed $name]]
}
close $out
