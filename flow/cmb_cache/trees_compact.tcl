# ----------------------------------------------------------------------------
# trees_compact.tcl
# Clock trunks of the compact arrangement
# ----------------------------------------------------------------------------

# The compact arrangement has a band beyond each slice row and the memory
# row between them. The procedures below take the place of those of the
# same name in trees.tcl.

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

# Bands, slice columns and the band that each slice faces
proc read_columns {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set rows_low  [$die yMax]
  set rows_high 0
  set ::band_west [$die xMax]
  set ::band_east 0
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cmb_slice"} {
      continue
    }
    set box [$inst getBBox]
    set rows_low  [expr {min($rows_low, [$box yMin])}]
    set rows_high [expr {max($rows_high, [$box yMax])}]
    set ::band_west [expr {min($::band_west, [$box xMin])}]
    set ::band_east [expr {max($::band_east, [$box xMax])}]
    set band [expr {[$inst getOrient] eq "R180" ? "north" : "south"}]
    set ::slice_band([$inst getName]) $band
    dict lappend rows $band [list [$box xMin] [$inst getName]]
  }
  set ::band_ys [dict create south [expr {$rows_low / 2}] north [expr {($rows_high + [$die yMax]) / 2}]]
  set ::rows_middle [expr {($rows_low + $rows_high) / 2}]
  set ::band_y $::rows_middle

  # Columns west to east, each with its north and south slice
  set ::column_x {}
  set ::column_slices {}
  set south [lsort -integer -index 0 [dict get $rows south]]
  set north [lsort -integer -index 0 [dict get $rows north]]
  foreach lower $south upper $north {
    lappend ::column_x [lindex $lower 0]
    lappend ::column_slices [lsort [list [lindex $lower 1] [lindex $upper 1]]]
  }
}

# ----------------------------------------------------------------------------
# Building blocks
# ----------------------------------------------------------------------------

# Repeaters from one point to another, first across and then up or down,
# trunk_step apart at most, where a leg is 20 um long or more; returns the
# net at the far end
proc clock_path {name from_x from_y to_x to_y input} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set net  $input
  set step 0
  foreach {leg_x0 leg_y0 leg_x1 leg_y1} [list $from_x $from_y $to_x $from_y $to_x $from_y $to_x $to_y] {
    set length [expr {abs($leg_x1 - $leg_x0) + abs($leg_y1 - $leg_y0)}]
    if {$length < 20 * $dbu} {
      continue
    }
    set count [expr {max(1, int(ceil($length / ($::trunk_step * $dbu))))}]
    for {set index 1} {$index <= $count} {incr index} {
      incr step
      set x [expr {$leg_x0 + ($leg_x1 - $leg_x0) * $index / $count}]
      set y [expr {$leg_y0 + ($leg_y1 - $leg_y0) * $index / $count}]
      set net [clock_buffer $::trunk_master ${name}_$step $x $y $net]
    }
  }
  return $net
}

# Clock pin x of each slice facing a band, west to east
proc band_pins {band pin} {
  set block [ord::get_db_block]
  set pins {}
  foreach slices $::column_slices {
    foreach slice $slices {
      if {$::slice_band($slice) eq $band} {
        lassign [[[$block findInst $slice] findITerm $pin] getAvgXY] found x y
        lappend pins $x
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Trunk, junctions and taps
# ----------------------------------------------------------------------------

# Centres of the memory row's strips, west to east
proc strip_centres {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres {}
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set west [lindex $boxes [expr {$index - 1}] 1]
    set east [lindex $boxes $index 0]
    if {$east - $west > 10 * $dbu} {
      lappend centres [expr {($west + $east) / 2}]
    }
  }
  return $centres
}

# The strip centre nearest to x where x lies within the slice columns
proc snap_to_strip {x} {
  if {$x <= $::band_west || $x >= $::band_east} {
    return $x
  }
  set nearest [lindex $::strips 0]
  foreach centre $::strips {
    if {abs($centre - $x) < abs($nearest - $x)} {
      set nearest $centre
    }
  }
  return $nearest
}

# Repeaters along the memory row's middle, trunk_step apart at most, each in
# the strip nearest its place; returns the net at the far end
proc row_run {name from_x to_x input} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {int(ceil(abs($to_x - $from_x) / ($::trunk_step * $dbu)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [snap_to_strip [expr {$from_x + ($to_x - $from_x) * $step / $steps}]]
    set net [clock_buffer $::trunk_master ${name}_$step $x $::rows_middle $net]
  }
  return $net
}

# The trunk runs from the port along the memory row's middle, with its
# buffers in the strips: a run to the middle of the columns, two halves and
# two buffers at each column. Each of them drives, over one slice of the
# column on M7, the branch, register tap and memory feed of that slice in
# its band, so that every junction sits at the same depth. A buffer of its
# own in the band took 55 ps more to the slices' clock pins. The region
# junction hangs from the half nearest the port, so that every register of
# the clock comes through the trunk. Junction places are south0..3,
# north0..3 and the region.

proc clock_trunk {clock pin_offset region_x} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set port   [$block findBTerm $clock]
  set box    [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west   [expr {$port_x < ([$die xMin] + [$die xMax]) / 2}]
  set ::strips [strip_centres]

  set pin     [expr {$clock eq "core_clk" ? "core_clk" : "fab_clk"}]
  set south_x [band_pins south $pin]
  set north_x [band_pins north $pin]
  set pins_x  [lmap low $south_x high $north_x {expr {($low + $high) / 2}}]
  set left    [snap_to_strip [expr {([lindex $pins_x 0] + [lindex $pins_x 1]) / 2}]]
  set right   [snap_to_strip [expr {([lindex $pins_x 2] + [lindex $pins_x 3]) / 2}]]
  set middle  [snap_to_strip [expr {([lindex $pins_x 1] + [lindex $pins_x 2]) / 2}]]

  set root   [clock_buffer $::trunk_master clktrunk_${clock}_root $port_x $port_y [$port getNet]]
  set entry  [clock_path clktrunk_${clock}_entry $port_x $port_y $port_x $::rows_middle $root]
  set centre [row_run clktrunk_${clock}_run $port_x $middle $entry]
  set halves [list [row_run clktrunk_${clock}_left $middle $left $centre] \
                   [row_run clktrunk_${clock}_right $middle $right $centre]]

  set junctions {}
  set columns   {}
  foreach x $pins_x column {0 1 2 3} {
    set head [snap_to_strip $x]
    foreach band {south north} pins [list $south_x $north_x] {
      set net [clock_buffer $::trunk_master clktrunk_${clock}_column$column$band $head $::rows_middle \
                 [lindex $halves [expr {$column / 2}]]]
      dict set columns $column $net
      dict set junctions $band$column $net
      set ::junction_points($clock,$band$column) [list [lindex $pins $column] [dict get $::band_ys $band]]
    }
  }

  # The region's sinks, beyond the slice columns on the port's side
  set sum   0.0
  set count 0
  foreach iterm [[$port getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {($west && $x < $::band_west) || (!$west && $x > $::band_east)} {
      set sum [expr {$sum + $y}]
      incr count
    }
  }
  set region_y [expr {$count > 0 ? $sum / $count : $::rows_middle}]
  set region_x [expr {$west ? $::band_west - 15 * $dbu : ($::band_east + [$die xMax]) / 2}]
  set half     [lindex $halves [expr {$west ? 0 : 1}]]
  set half_x   [lindex [[net_driver $half] getLocation] 0]
  dict set junctions region [clock_path clktrunk_${clock}_region $half_x $::rows_middle $region_x $region_y $half]

  # Wires of twice the width and spacing on M6 and M7, since the trunk's
  # path to the far slices is about 150 um longer than in release 1.1: on
  # placement wires they took 60 ps off the slices' clock pins at SS
  if {[[ord::get_db_block] findNonDefaultRule trunk_wide] eq "NULL"} {
    create_ndr -name trunk_wide -width {M6:M7 *2} -spacing {M6:M7 *2}
  }
  foreach net [$block getNets] {
    if {[string match clktrunk_${clock}_* [$net getName]]} {
      assign_ndr -ndr trunk_wide -net [$net getName]
    }
  }
  return $junctions
}

# At each junction, one tap for the top's registers and one beside each
# clock gate, and at a column junction one branch buffer for the clock pin
# of the slice that faces its band. Registers and gates go to the taps of
# the nearest band and column, or of the region beyond the columns on the
# port side. Gate taps of a column hang one trunk stage earlier, as in
# trees.tcl. Returns the tap nets.
proc clock_taps {clock junctions port_side slice_pin} {
  set block [ord::get_db_block]
  set root  [[$block findBTerm $clock] getNet]
  set names {}
  dict for {place junction} $junctions {
    if {[info exists ::junction_points($clock,$place)]} {
      lassign $::junction_points($clock,$place) x y
    } else {
      lassign [[net_driver $junction] getLocation] x y
    }
    set net [clock_buffer $::branch_master clktap_${clock}_${place}_registers $x $y $junction]
    dict set names $place registers $net
  }

  if {$slice_pin ne ""} {
    foreach slices $::column_slices column {0 1 2 3} {
      foreach slice $slices {
        set band  $::slice_band($slice)
        set iterm [[$block findInst $slice] findITerm $slice_pin]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set branch [clock_buffer $::branch_master clkbranch_${clock}_$slice $pin_x [dict get $::band_ys $band] \
                      [dict get $junctions $band$column]]
        move_pin $iterm $branch
      }
    }
  }

  set moved 0
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match clktrunk_* [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {![dict exists $junctions south0] || ($port_side eq "west" && $x < $::band_west) ||
        ($port_side eq "east" && $x > $::band_east)} {
      set place region
    } else {
      set band [expr {$y < $::rows_middle ? "south" : "north"}]
      set place ${band}0
      set distance 1e12
      foreach column {0 1 2 3} {
        set centre [expr {[lindex $::column_x $column] + ($::band_east - $::band_west) / 8.0}]
        if {abs($x - $centre) < $distance} {
          set distance [expr {abs($x - $centre)}]
          set place $band$column
        }
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [dict size [dict get $names $place]]
      set feed [dict get $junctions $place]
      if {$place ne "region"} {
        set feed [[[net_driver $feed] findITerm A] getNet]
      }
      set tap  [clock_buffer $::branch_master clktap_${clock}_${place}_gate$gate \
                  [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $feed]
      dict set names $place gate$gate $tap
    } else {
      set tap [dict get $names $place registers]
    }
    move_pin $iterm $tap
    incr moved
  }
  puts "clock: $clock spread $moved sinks over its taps"

  # Taps left without a sink go again
  set taps {}
  dict for {place kinds} $names {
    dict for {kind net} $kinds {
      if {[llength [$net getITerms]] > 1} {
        lappend taps $net
      } else {
        set inst [net_driver $net]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------

# Hangs each data pair's buffer on the junction of its slice's band and
# column: a feed buffer at the band's edge, the slice crossed on M7 to an
# entry buffer at the slice's memory edge, and the delay buffers between
# there and the pair's buffer in the strip. A west memory's delay buffers
# stand on the way from the region junction.
proc hang_macro_buffers {clock buffers junctions} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  dict for {owner buffer} $buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    if {[string match u_slice* $owner]} {
      set band $::slice_band($owner)
      foreach slices $::column_slices column {0 1 2 3} {
        if {$owner in $slices} {
          set junction [dict get $junctions $band$column]
        }
      }
      set box [[$block findInst $owner] getBBox]
      if {$band eq "north"} {
        set near [expr {[$box yMax] + 1 * $dbu}]
        set far  [expr {[$box yMin] - 3 * $dbu}]
      } else {
        set near [expr {[$box yMin] - 2 * $dbu}]
        set far  [expr {[$box yMax] + 3 * $dbu}]
      }
      set feed  [clock_buffer $::branch_master clkmacro_${owner}_feed $buffer_x $near $junction]
      set entry [clock_buffer $::branch_master clkmacro_${owner}_entry $buffer_x $far $feed]
      set ::chain_start($owner) [list $buffer_x $far]
      set_net_routing -layers M6-M7 [get_nets [$feed getName]]
    } else {
      set junction [dict get $junctions region]
      lassign [[net_driver $junction] getLocation] x y
      set entry [clock_buffer $::branch_master clkmacro_${owner}_feed $x $y $junction]
      set ::chain_start($owner) [list $x $y]
    }
    [$buffer findITerm A] connect $entry
  }
}

# ----------------------------------------------------------------------------
# Macro leads
# ----------------------------------------------------------------------------

# The lead of a data pair must lie within its bounds at every corner. In the
# compact arrangement a pair's clock crosses its slice twice and the
# slow delay buffers of its chain grow most at SS, so its lead at SS came
# out below the one at FF (14 ps against 19 ps on the first routed run). A
# group's lead is therefore taken as the least and the most over SS and FF,
# whichever corner the tuning asks for.
rename owner_lead owner_lead_at

proc owner_lead {owner corner} {
  lassign [owner_lead_at $owner SS] ss_min ss_max
  lassign [owner_lead_at $owner FF] ff_min ff_max
  return [list [expr {min($ss_min, $ff_min)}] [expr {max($ss_max, $ff_max)}]]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The placer leaves clock nets out, so a clock gate stands where its enable
# pulls it. On TC3 the completion buffer's sixteen gates stood at the top of
# the west column's strip, 120 um from the middle of their 293 registers in
# the host region, and their trees were the latest items of the balance
# (up to 562.5 ps before any chain at SS), which set every other chain.
# Each gate moves to the middle of its registers before the taps are laid,
# and so joins the tap of the place where its registers are; the enable
# wire gets the distance instead, which repair mends where it must.
proc place_gates_at_sinks {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock: gate %s moved %.1f um to the middle of its %d registers" [$inst getName] \
            [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] [llength $xs]]
    incr moved
  }
  detailed_placement
  puts "clock: $moved gates moved to their registers"
}

# ----------------------------------------------------------------------------
# Chains and branches on the routes
# ----------------------------------------------------------------------------

# A data pair's chain may be all plain delay buffers. On TC4 the routes left
# the west columns' pairs at 21 to 22 ps of lead at FF, and the routed
# retune had no step between taking out the chain's slow buffer, which moved
# the lead at SS past its bound, and another front drive, which moved it by
# 3 ps at most. A plain buffer in place of the slow one is that step.
proc least_slow {count} {
  return 0
}

# On the routes every buffer of a pair's chain may also take another drive,
# one size for the whole chain (retune_routed_leads in trees.tcl). On TC5 the
# routed retune left the north-east pair at 24.5 ps of lead at FF, because
# one plain buffer less moved its lead at SS past the bound and the front
# drive alone moved it by a few ps. On TC6, with sizes up to BUFx8 at the
# chain's own length, two pairs stayed at 25.9 and 26.2 ps at FF with 23 ps
# to spare under the bound at SS.
set chain_sizes {2 3 4f 5 6f 8 10 12 16f}

# The routes moved the slices' clock pins later than the placement wires
# that the balance was read on, and unevenly: on TC4 by 12 to 45 ps, the
# two east north slices most, and their latest registers set the insertion
# delay (596.4 ps against 573.5 ps at the clock stage). Each slice branch is
# therefore sized again from its extracted arrival, toward the extracted mean
# of the top's own registers of the clock: the branch buffer takes another
# drive and its chain a buffer more or less, each priced by the change that
# placement wires give it. A change is taken for 1 ps or more. Returns the
# nets that lose their wires: the chain's, the branch's and the one that
# feeds the chain.
proc retrim_routed_branches {clock report} {
  set block [ord::get_db_block]
  set inner [lindex [dict get $::slice_tree $clock SS] 1]
  set times {}
  foreach pin [top_register_pins $clock] {
    set time [clock_arrival $pin SS]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set target [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
  set routed {}
  foreach pin [slice_clock_pins $clock] {
    dict set routed [get_full_name [get_cells -of_objects $pin]] [expr {[clock_arrival $pin SS] + $inner}]
  }
  estimate_parasitics -placement
  set touched {}
  foreach pin [slice_clock_pins $clock] {
    set slice  [get_full_name [get_cells -of_objects $pin]]
    set branch [$block findInst clkbranch_${clock}_$slice]
    set feed   [[$branch findITerm A] getNet]
    while {[net_driver $feed] ne "NULL" && [string match clkdelay_* [[net_driver $feed] getName]]} {
      set feed [[[net_driver $feed] findITerm A] getNet]
    }
    set count  [chain_length $branch]
    set master [[$branch getMaster] getName]
    set base   [expr {[clock_arrival $pin SS] + $inner}]
    set mean   [dict get $routed $slice]
    set best   [list $count $master $mean]
    $branch setDoNotTouch 0
    foreach try [list [expr {$count - 1}] $count [expr {$count + 1}]] {
      if {$try < 0} {
        continue
      }
      set_chain $branch $try
      foreach size $::trim_sizes {
        $branch swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
        estimate_parasitics -placement
        set guess [expr {$mean + [clock_arrival $pin SS] + $inner - $base}]
        if {abs($guess - $target) < abs([lindex $best 2] - $target) - 1.0} {
          set best [list $try BUFx${size}_ASAP7_75t_R $guess]
        }
      }
    }
    lassign $best count master guess
    set_chain $branch $count
    $branch swapMaster [[ord::get_db] findMaster $master]
    $branch setDoNotTouch 1
    puts $report [format "%-9s %-34s %10.1f %10.1f %10.1f %6d %s" $clock [$branch getName] $mean $guess $target \
                    $count [string range $master 0 [string first _ $master]-1]]
    lappend touched $feed [[$branch findITerm Y] getNet]
    set net [[$branch findITerm A] getNet]
    while {$net ne $feed} {
      lappend touched $net
      set net [[[net_driver $net] findITerm A] getNet]
    }
  }
  estimate_parasitics -placement
  return $touched
}
