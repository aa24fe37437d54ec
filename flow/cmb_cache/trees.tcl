# ----------------------------------------------------------------------------
# trees.tcl
# Top clock trunks, taps, balance and macro branches
# ----------------------------------------------------------------------------

# Cells of the hand-built parts. The trunks from the ports to the column
# junctions are SLVT, because their 500 um at RVT alone took 380 ps of the
# 600 ps that core_clk may take to any register. Every register, slice and
# memory of a clock hangs below them. Branches, taps, macro buffers and
# delay chains are RVT, as in the slice's trees, so that they scale over the
# corners as those do.
set trunk_master  BUFx16f_ASAP7_75t_SL
set branch_master BUFx12_ASAP7_75t_R
set delay_master  BUFx4_ASAP7_75t_R
set shift_master  BUFx4_ASAP7_75t_SL
set macro_master  BUFx16f_ASAP7_75t_R

# A slow delay buffer for the macro chains. Driving the first stretch of a
# strip in place of a plain one, it delays the memories' clock by about
# 16 ps more at FF and 50 ps more at SS on placement wires. Its delay grows
# more from FF to SS than the slice's tree does, which narrows the spread of
# the lead over the corners.
set slow_master   HB1xp67_ASAP7_75t_R

# Delay of one shift buffer at SS, in ps, to size a shift chain from
set shift_delay 20.0

# Drives that a slice branch buffer is trimmed over, and that the last
# buffer of a macro chain is sized over
set trim_sizes  {24 16f 12f 12 10 8 6f 5 4f 4}
set front_sizes {24 16f 12f 12 10 8 6f 5 4f 4 3 2}

# Drives of a data pair's entry buffer, which drives the first stretch of
# its chain. They move the lead by a few ps, between the steps that the
# chain's last buffer gives.
set entry_sizes {16f 12 10 8 6f 5 4f 4}

# Repeater spacing on the trunks, in um
set trunk_step 150.0

# Lead of the data pairs' clocks over their slice's macro-edge registers on
# the routes, in ps: at least lead_low at FF and at most lead_high at SS.
# The flow reads the lead at FF up to 3 ps above flat timing of both levels,
# so lead_low keeps 4 ps over the 25 ps bound. No memory may lead the latest
# register of core_clk through the hierarchy at SS by more than skew_high,
# which keeps 5 ps of the 100 ps limit. The latest register follows a pair's
# latest one by up to 13 ps, which lead_high leaves.
set lead_low  29.0
set lead_high 82.0
set skew_high 95.0

# Parasitics that the balance reads, and whether new cells of the trees are
# kept from repair as the standing ones are
set estimate_source -placement
set clock_frozen    0

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

# Spine band between the slice rows, and the x of each slice column
proc read_columns {} {
  set block [ord::get_db_block]
  set ::band_low  0
  set ::band_high [[$block getDieArea] yMax]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cmb_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set ::band_low [expr {max($::band_low, [$box yMax])}]
    } else {
      set ::band_high [expr {min($::band_high, [$box yMin])}]
    }
    dict lappend columns [$box xMin] [$inst getName]
  }
  set ::band_y    [expr {($::band_low + $::band_high) / 2}]
  set ::column_x  [lsort -integer [dict keys $columns]]
  set ::column_slices [lmap x $::column_x {lsort [dict get $columns $x]}]
  set ::band_west [lindex $::column_x 0]
  set ::band_east [[[$block findInst [lindex $::column_slices end 0]] getBBox] xMax]
}

# x of a slice pin relative to the slice's lower left corner
proc slice_pin_offset {pin} {
  set box [[[[ord::get_db] findMaster cmb_slice] findMTerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Building blocks
# ----------------------------------------------------------------------------

# A buffer at x, y (dbu) fed by input; returns its output net
proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters from one point to another along the band, trunk_step apart at
# most; returns the net at the far end
proc clock_run {name from_x to_x y input} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / ($::trunk_step * $dbu))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set net [clock_buffer $::trunk_master ${name}_$step $x $y $net]
  }
  return $net
}

# Moves a clock pin onto another net
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The buffer that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Trunk, junctions and taps
# ----------------------------------------------------------------------------

# A trunk from the clock port along the band: a run to the middle of the
# slice columns, two branches, and a junction at each column, so that every
# column junction sits at the same depth and wire length. A region junction
# for the top's own logic west or east of the slices hangs from the nearest
# column junction, so that every register of the clock comes through the
# same trunk: its SLVT cells speed up less from SS to FF than the RVT trees
# below, and registers behind less of it would come early at FF.
# Returns place -> junction net, the places being the columns 0 to 3 and
# the region.
proc clock_trunk {clock pin_offset region_x} {
  set block  [ord::get_db_block]
  set port   [$block findBTerm $clock]
  set box    [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      $::band_y

  set taps_x [lmap x $::column_x {expr {$x + $pin_offset}}]
  set left   [expr {([lindex $taps_x 0] + [lindex $taps_x 1]) / 2}]
  set right  [expr {([lindex $taps_x 2] + [lindex $taps_x 3]) / 2}]
  set middle [expr {($left + $right) / 2}]

  set root   [clock_buffer $::trunk_master clktrunk_${clock}_root $port_x $y [$port getNet]]
  set centre [clock_run clktrunk_${clock}_run $port_x $middle $y $root]
  set halves [list [clock_run clktrunk_${clock}_left $middle $left $y $centre] \
                   [clock_run clktrunk_${clock}_right $middle $right $y $centre]]
  set junctions {}
  foreach x $taps_x column {0 1 2 3} {
    set from [expr {$column / 2 ? $right : $left}]
    dict set junctions $column \
      [clock_run clktrunk_${clock}_column$column $from $x $y [lindex $halves [expr {$column / 2}]]]
  }
  set nearest [expr {abs($region_x - [lindex $taps_x 0]) < abs($region_x - [lindex $taps_x 3]) ? 0 : 3}]
  dict set junctions region [clock_buffer $::branch_master clktrunk_${clock}_region $region_x $y \
                               [dict get $junctions $nearest]]
  return $junctions
}

# At each junction, one tap for the top's registers and one beside each
# clock gate, each to be balanced on its own, and at a column junction one
# branch buffer for each slice's clock pin, in the band below the pin. The
# clock's registers and gates go to the taps of their column, or of the
# region when they lie beyond the columns on the port side. A gated register
# sits a gate and a tree deeper than the others and would set every tree's
# latency, so a column's gate taps hang one trunk stage earlier; one SLVT
# stage moves the balance at FF by 6 ps. Returns the tap nets.
proc clock_taps {clock junctions port_side slice_pin} {
  set block [ord::get_db_block]
  set root  [[$block findBTerm $clock] getNet]
  set names {}
  dict for {place junction} $junctions {
    set driver [net_driver $junction]
    lassign [$driver getLocation] x y
    set net [clock_buffer $::branch_master clktap_${clock}_${place}_registers $x $y $junction]
    dict set names $place registers $net
  }

  foreach column {0 1 2 3} {
    if {![dict exists $junctions $column]} {
      continue
    }
    foreach slice [lindex $::column_slices $column] {
      set iterm [[$block findInst $slice] findITerm $slice_pin]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set branch [clock_buffer $::branch_master clkbranch_${clock}_$slice $pin_x $::band_y \
                    [dict get $junctions $column]]
      move_pin $iterm $branch
    }
  }

  set moved 0
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match clktrunk_* [$inst getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {![dict exists $junctions 0] || ($port_side eq "west" && $x < $::band_west) ||
        ($port_side eq "east" && $x > $::band_east)} {
      set place region
    } else {
      set place 0
      set distance 1e12
      foreach column {0 1 2 3} {
        set centre [expr {[lindex $::column_x $column] + ($::band_east - $::band_west) / 8.0}]
        if {abs($x - $centre) < $distance} {
          set distance [expr {abs($x - $centre)}]
          set place $column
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
# Latency
# ----------------------------------------------------------------------------

# The tap or branch that a clock pin hangs from
proc clock_source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set inst [net_driver $net]
    if {$inst eq "NULL"} {
      return ""
    }
    if {[regexp {^clk(tap|branch)_} [$inst getName]]} {
      return [$inst getName]
    }
    set net "NULL"
    foreach input {A CLK} {
      set next [$inst findITerm $input]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        set net [$next getNet]
        break
      }
    }
  }
  return ""
}

# Mean latency at SS of the registers behind each tap of a clock, and
# of the slices' registers behind each branch (pin latency plus the slice's
# own mean). Returns source -> mean.
proc source_means {clock} {
  set block  [ord::get_db_block]
  set sums   {}
  set counts {}
  foreach pin [top_register_pins $clock] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    set source [clock_source_of $iterm]
    set time   [clock_arrival $pin SS]
    if {$source eq "" || $time eq ""} {
      continue
    }
    dict set sums $source [expr {[dict exists $sums $source] ? [dict get $sums $source] + $time : $time}]
    dict incr counts $source
  }
  foreach pin [slice_clock_pins $clock] {
    set source clkbranch_${clock}_[get_full_name [get_cells -of_objects $pin]]
    dict set sums $source [expr {[clock_arrival $pin SS] + [lindex [dict get $::slice_tree $clock SS] 1]}]
    dict set counts $source 1
  }
  set means {}
  dict for {source sum} $sums {
    dict set means $source [expr {$sum / [dict get $counts $source]}]
  }
  return $means
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Replaces the delay buffers in front of an instance's input A with count
# new ones, beside it or spread evenly between a start point and it, the
# first slow of them slow ones
proc set_chain {inst count {start {}} {master {}} {slow 0}} {
  if {$master eq ""} {
    set master $::delay_master
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkdelay_[$inst getName]_* [$driver getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  lassign [$inst getLocation] x y
  if {[llength $start] == 0} {
    set start [list $x $y]
  }
  lassign $start from_x from_y
  for {set step 0} {$step < $count} {incr step} {
    set share [expr {$from_x == $x && $from_y == $y ? 1.0 : double($step + 1) / ($count + 1)}]
    set net [clock_buffer [expr {$step < $slow ? $::slow_master : $master}] clkdelay_[$inst getName]_$step \
               [expr {$from_x + ($x - $from_x) * $share}] [expr {$from_y + ($y - $from_y) * $share}] $net]
    [net_driver $net] setDoNotTouch $::clock_frozen
  }
  move_pin [$inst findITerm A] $net
  $inst setDoNotTouch $kept
}

# Delay buffers now in front of an instance's input A
proc chain_length {inst} {
  set count 0
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkdelay_[$inst getName]_* [$driver getName]]} {
      return $count
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
}

# A macro chain of two buffers or more starts with a slow one
proc least_slow {count} {
  return [expr {$count >= 2 ? 1 : 0}]
}

# Slow delay buffers now in front of an instance's input A
proc chain_slow {inst} {
  set count 0
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkdelay_[$inst getName]_* [$driver getName]]} {
      return $count
    }
    if {[[$driver getMaster] getName] eq $::slow_master} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Delay of the chain in front of an instance, at SS
proc chain_delay {inst} {
  set first ""
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkdelay_[$inst getName]_* [$driver getName]]} {
      break
    }
    set first $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$first eq ""} {
    return 0.0
  }
  return [expr {[clock_arrival [get_pins [$inst getName]/A] SS] - [clock_arrival [get_pins [$first getName]/A] SS]}]
}

# What each balanced instance measures at SS, now and without its chain:
# each tap by its registers' mean, each slice branch by the mean of its
# slice's registers. Returns instance -> {mean natural}.
proc balance_items {clock} {
  set block [ord::get_db_block]
  set items {}
  dict for {source mean} [source_means $clock] {
    dict set items $source [list $mean [expr {$mean - [chain_delay [$block findInst $source]]}]]
  }
  return $items
}

# In shift mode one clock drives every tree, so all trees are balanced to
# one target: the latest that any tap or slice reaches without its chain
proc common_target {clocks} {
  set common 0.0
  foreach clock $clocks {
    dict for {name item} [balance_items $clock] {
      set common [expr {max($common, [lindex $item 1])}]
    }
  }
  return $common
}

# A clock whose latest item is early as a whole first gets a chain in front
# of the first buffer after its root. That chain is SLVT like the trunks, so
# that a clock without a trunk of its own scales over the corners as one with
# it does. Then each tap and slice branch gets a chain of delay buffers in
# front, sized until what it measures at SS meets the target. A chain is
# sized from the delay of one buffer, measured again after every round, and
# changes its length only when that brings its mean closer to the target by
# more than the tolerance. On T23 the region's register tap went from 16 ps
# early to 16 ps late for 2 ps, and as the latest core_clk sinks those
# registers took the skew through the hierarchy that the memories' lead
# needed.
proc balance_clock {clock common report {tolerance 6.0}} {
  set block [ord::get_db_block]
  set first [$block findInst clktrunk_${clock}_run_1]
  if {$first eq "NULL"} {
    set first [$block findInst clktrunk_${clock}_region]
  }
  set latest 0.0
  dict for {name item} [balance_items $clock] {
    set latest [expr {max($latest, [lindex $item 1])}]
  }
  set count [expr {int(floor(($common - $latest) / $::shift_delay))}]
  puts $report [format "%-9s %-34s %6s %10.1f %10.1f %8d" $clock [$first getName] - $latest $common $count]
  if {$count > 0 || [chain_length $first] > 0} {
    set_chain $first [expr {max(0, $count + [chain_length $first])}] {} $::shift_master
    estimate_parasitics $::estimate_source
  }

  set delays  {}
  set changed {}
  for {set round 0} {$round < 6} {incr round} {
    set items [balance_items $clock]
    dict for {name old} $changed {
      lassign $old old_mean old_count
      set moved [expr {abs([lindex [dict get $items $name] 0] - $old_mean)}]
      set steps [expr {abs([chain_length [$block findInst $name]] - $old_count)}]
      if {$moved > 1.0 && $steps > 0} {
        dict set delays $name [expr {max(5.0, $moved / $steps)}]
      }
    }
    set changed {}
    dict for {name item} $items {
      set mean  [lindex $item 0]
      set inst  [$block findInst $name]
      set count [chain_length $inst]
      set delay [expr {[dict exists $delays $name] ? [dict get $delays $name] : 30.0}]
      set want  [expr {max(0, $count + int(floor(($common - $mean) / $delay + 0.5)))}]
      set gain  [expr {abs($common - $mean) - abs($common - $mean - ($want - $count) * $delay)}]
      puts $report [format "%-9s %-34s %6d %10.1f %10.1f %8d" $clock $name $round $mean $common $count]
      if {abs($common - $mean) > $tolerance && $want != $count && $gain > $tolerance} {
        set_chain $inst $want
        dict set changed $name [list $mean $count]
      }
    }
    if {[dict size $changed] == 0} {
      break
    }
    estimate_parasitics $::estimate_source
  }
}

# A delay buffer moves a branch by about 26 ps at SS, so a slice can stay up
# to half of that off the target. Each slice branch buffer of a clock is then
# sized for the mean nearest the target, which puts the slices' clock pins
# within a few ps of one another. Their spread adds to the lead of the
# memories in the skew through the hierarchy.
proc trim_slice_branches {clock common report} {
  set block [ord::get_db_block]
  set inner [lindex [dict get $::slice_tree $clock SS] 1]
  foreach pin [slice_clock_pins $clock] {
    set slice  [get_full_name [get_cells -of_objects $pin]]
    set branch [$block findInst clkbranch_${clock}_$slice]
    set best_master [[$branch getMaster] getName]
    set best_mean   [expr {[clock_arrival $pin SS] + $inner}]
    foreach size $::trim_sizes {
      if {abs($best_mean - $common) <= 1.0} {
        break
      }
      set master BUFx${size}_ASAP7_75t_R
      if {$master eq [[$branch getMaster] getName]} {
        continue
      }
      $branch swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics $::estimate_source
      set mean [expr {[clock_arrival $pin SS] + $inner}]
      if {abs($mean - $common) < abs($best_mean - $common)} {
        set best_mean   $mean
        set best_master $master
      }
    }
    $branch swapMaster [[ord::get_db] findMaster $best_master]
    puts $report [format "%-9s %-34s %6s %10.1f %10.1f %8s" $clock [$branch getName] trim $best_mean $common \
                    [string range $best_master 0 [string first _ $best_master]-1]]
  }
  estimate_parasitics $::estimate_source
}

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------

# The memories come off the register tree before the trees are built, or the
# tree builder would put them on a macro tree of their own and clock them
# far ahead of their registers. Each slice's data pair gets one buffer in
# its strip, beside the pair's clock pins; each west memory gets one beside
# its pin. Returns owner -> buffer, the owner being the slice of a data pair
# or the memory itself.
proc macro_buffers {clock} {
  set block [ord::get_db_block]
  set pins  {}
  foreach iterm [[$block findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set owner [$inst getName]
    if {[regexp {^u_sdata([0-9])_[01]\.} $owner -> slice]} {
      set owner u_slice$slice
    }
    dict lappend pins $owner $iterm
  }
  set buffers {}
  dict for {owner iterms} $pins {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x   [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y   [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set net [odb::dbNet_create $block clkmacro_${owner}_net]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_master] clkmacro_$owner]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
      move_pin $iterm $net
    }
    dict set buffers $owner $inst
  }
  puts "clock: [dict size $buffers] macro clock buffers on $clock"
  return $buffers
}

# Macro buffers as built, by owner, with the start of their delay chains
proc existing_macro_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkmacro_(u_slice[0-9]|.*\.u_ram)$} [$inst getName] -> owner]} {
      dict set buffers $owner $inst
      set start [$block findInst clkmacro_${owner}_entry]
      if {$start eq "NULL"} {
        set start [$block findInst clkmacro_${owner}_feed]
      }
      set ::chain_start($owner) [$start getLocation]
    }
  }
  return $buffers
}

# Hangs each macro buffer on the junction of its column, or of the region.
# A data pair's branch leaves the band from a feed buffer at the band's
# edge, crosses the slice on M7 to an entry buffer at the slice's far edge,
# and has its delay buffers between there and the pair's buffer. A west
# memory's delay buffers stand on the way from the region junction. No wire
# between two of them is long, because wire delay does not scale over the
# corners as the slice's tree does, and would close the window of the lead.
proc hang_macro_buffers {clock buffers junctions} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  dict for {owner buffer} $buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    if {[string match u_slice* $owner]} {
      foreach index {0 1 2 3} {
        if {$owner in [lindex $::column_slices $index]} {
          set junction [dict get $junctions $index]
        }
      }
      set slice [$block findInst $owner]
      set box   [$slice getBBox]
      if {[$slice getOrient] eq "MX"} {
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

# Lead of a macro group's clock over its registers: {min max} at SS or FF
proc owner_lead {owner corner} {
  set leads {}
  foreach memory [memories] {
    if {$memory eq $owner || ([regexp {^u_slice([0-9])$} $owner -> slice] &&
                              [regexp "^u_sdata${slice}_\[01\]\\." $memory])} {
      lappend leads {*}[macro_lead $memory $corner]
    }
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Margin of a macro group's lead to both bounds, measured afresh
proc lead_margin {owner lead_low lead_high} {
  estimate_parasitics $::estimate_source
  lassign [owner_lead $owner SS] ss_min ss_max
  lassign [owner_lead $owner FF] ff_min ff_max
  return [list [expr {min($lead_high - $ss_max, $ff_min - $lead_low)}] $ss_min $ss_max $ff_min $ff_max]
}

# Sizes each macro buffer's delay chain so that its clock leads the
# registers that face it by at most lead_high at SS and at least lead_low at
# FF. The count of delay buffers follows the measured lead from one count to
# the next. A delay buffer costs twice as much at SS as at FF, and the
# window needs a finer step than one. A chain of two buffers or more starts
# with a slow one, a second may be made slow too, and the last buffer,
# which drives the memories' buffer, and the entry buffer are sized, for the
# most margin to both bounds.
proc tune_macro_leads {buffers report lead_low lead_high} {
  set block [ord::get_db_block]
  dict for {owner buffer} $buffers {
    set start $::chain_start($owner)
    set tried {}
    set count 0
    set slope 30.0
    set previous {}
    for {set round 0} {$round < 10 && ![dict exists $tried $count]} {incr round} {
      set_chain $buffer $count $start {} [least_slow $count]
      set result [lead_margin $owner $lead_low $lead_high]
      dict set tried $count $result
      puts $report [format "%-16s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $owner chain $count {*}[lrange $result 1 end]]
      lassign $result margin ss_min ss_max
      if {$margin >= 0} {
        break
      }
      if {[llength $previous] > 0 && [lindex $previous 0] != $count} {
        set moved [expr {abs([lindex $previous 1] - $ss_max)}]
        if {$moved > 1.0} {
          set slope [expr {$moved / abs([lindex $previous 0] - $count)}]
        }
      }
      set previous [list $count $ss_max]
      set step [expr {int(round(($ss_max - ($lead_high - 10.0)) / $slope))}]
      if {$step == 0} {
        set step [expr {$ss_max > $lead_high ? 1 : -1}]
      }
      set count [expr {max(0, $count + $step)}]
    }
    set best [lindex [lsort -real -decreasing -index 1 [lmap {count result} $tried {list $count [lindex $result 0]}]] 0 0]
    set best_margin [lindex [dict get $tried $best] 0]
    set best_choice [list [least_slow $best] ""]
    for {set slow [least_slow $best]} {$slow <= max(0, min(2, $best - 1))} {incr slow} {
      set_chain $buffer $best $start {} $slow
      set driver [net_driver [[$buffer findITerm A] getNet]]
      $driver setDoNotTouch 0
      foreach size $::front_sizes {
        set master BUFx${size}_ASAP7_75t_R
        $driver swapMaster [[ord::get_db] findMaster $master]
        set result [lead_margin $owner $lead_low $lead_high]
        puts $report [format "%-16s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $owner "$master/$slow" $best \
                        {*}[lrange $result 1 end]]
        if {[lindex $result 0] > $best_margin} {
          set best_margin [lindex $result 0]
          set best_choice [list $slow $master]
        }
      }
    }
    lassign $best_choice slow best_master
    set_chain $buffer $best $start {} $slow
    set driver [net_driver [[$buffer findITerm A] getNet]]
    if {$best_master ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $best_master]
    }
    $driver setDoNotTouch $::clock_frozen
    set result [lead_margin $owner $lead_low $lead_high]
    puts $report [format "%-16s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $owner \
                    "kept [[$driver getMaster] getName]/$slow" $best {*}[lrange $result 1 end]]

    set entry [$block findInst clkmacro_${owner}_entry]
    if {$entry eq "NULL"} {
      continue
    }
    set best_margin [lindex $result 0]
    set best_master [[$entry getMaster] getName]
    foreach size $::entry_sizes {
      set master BUFx${size}_ASAP7_75t_R
      $entry swapMaster [[ord::get_db] findMaster $master]
      set result [lead_margin $owner $lead_low $lead_high]
      puts $report [format "%-16s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $owner "entry $master" $best \
                      {*}[lrange $result 1 end]]
      if {[lindex $result 0] > $best_margin} {
        set best_margin [lindex $result 0]
        set best_master $master
      }
    }
    $entry swapMaster [[ord::get_db] findMaster $best_master]
    puts $report [format "%-16s %-22s %6d %8s %8s %8s %8s" $owner "kept entry $best_master" $best - - - -]
  }
}

# Retunes the macro chains of a routed design. The lead on the extracted
# routes stands for each group's chain as it is; each other chain is priced
# by the change that placement wires give it against the chain as it is.
# The others keep the length and take one slow buffer more or less and
# another drive at the end, or take one buffer more or less. The margin of a
# chain is the least of those to both bounds of the lead and to skew_high,
# the most that a memory may lead the latest register of core_clk through
# the hierarchy at SS. A chain of another length is taken only for 3 ps more,
# because the placement wires price its moved wires less well. The nets of
# every changed chain lose their wires for the router to lay again. Returns
# those nets.
proc retune_routed_leads {buffers report lead_low lead_high skew_high} {
  set latest [lindex [clock_spread_at core_clk SS] 2]
  set routed {}
  dict for {owner buffer} $buffers {
    lassign [owner_lead $owner SS] ss_min ss_max
    lassign [owner_lead $owner FF] ff_min ff_max
    dict set routed $owner [list $ss_max $ff_min [owner_skew $owner $latest]]
  }
  estimate_parasitics -placement
  set touched {}
  dict for {owner buffer} $buffers {
    lassign [dict get $routed $owner] ss_routed ff_routed skew_routed
    lassign [owner_lead $owner SS] ss_min ss_base
    lassign [owner_lead $owner FF] ff_base ff_max
    set count  [chain_length $buffer]
    set slow   [chain_slow $buffer]
    set driver [net_driver [[$buffer findITerm A] getNet]]
    set master [[$driver getMaster] getName]
    # A derivative may give an owner a lower bound of its own
    set low [expr {[info exists ::owner_lead_low($owner)] ? $::owner_lead_low($owner) : $lead_low}]
    set margin [expr {min($lead_high - $ss_routed, $ff_routed - $low, $skew_high - $skew_routed)}]
    set best   [list $count $slow $master $margin $::delay_master]
    puts $report [format "%-16s %-22s %6s %8.1f %8.1f %8.1f" $owner "routed $master" $count/$slow $ss_routed \
                    $ff_routed $margin]

    set candidates {}
    foreach try [list [expr {$slow - 1}] $slow [expr {$slow + 1}]] {
      if {$try >= [least_slow $count] && $try <= max(0, min(2, $count - 1))} {
        foreach size $::front_sizes {
          lappend candidates [list $count $try $size 1.0]
        }
      }
    }
    foreach try [list [expr {$count - 1}] [expr {$count + 1}]] {
      if {$try >= 0} {
        foreach size {16f 8 4 2} {
          lappend candidates [list $try [expr {max([least_slow $try], min($slow, $try - 1))}] $size 3.0]
        }
      }
    }
    # Where a derivative gives chain_sizes, the chain's other buffers may
    # take another drive as well, each size for the whole chain, at the
    # chain's length or one buffer more or less
    if {[info exists ::chain_sizes]} {
      set front_size [string range $master 4 [string first _ $master]-1]
      foreach try [list $count [expr {$count - 1}] [expr {$count + 1}]] {
        if {$try < 2} {
          continue
        }
        set try_slow [expr {max([least_slow $try], min($slow, $try - 1))}]
        foreach chain_size $::chain_sizes {
          lappend candidates [list $try $try_slow $front_size [expr {$try == $count ? 1.0 : 3.0}] \
                                BUFx${chain_size}_ASAP7_75t_R]
        }
      }
    }
    foreach candidate $candidates {
      lassign $candidate try_count try_slow size gain chain_master
      if {$chain_master eq ""} {
        set chain_master $::delay_master
      }
      set_chain $buffer $try_count $::chain_start($owner) $chain_master $try_slow
      set front [net_driver [[$buffer findITerm A] getNet]]
      $front setDoNotTouch 0
      $front swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
      estimate_parasitics -placement
      lassign [owner_lead $owner SS] ss_min ss_est
      lassign [owner_lead $owner FF] ff_est ff_max
      set ss   [expr {$ss_routed + $ss_est - $ss_base}]
      set ff   [expr {$ff_routed + $ff_est - $ff_base}]
      set skew [expr {$skew_routed + $ss_est - $ss_base}]
      set margin [expr {min($lead_high - $ss, $ff - $low, $skew_high - $skew)}]
      if {$margin > [lindex $best 3] + $gain} {
        set best [list $try_count $try_slow BUFx${size}_ASAP7_75t_R $margin $chain_master]
      }
    }
    lassign $best count slow size margin chain_master
    set_chain $buffer $count $::chain_start($owner) $chain_master $slow
    set front [net_driver [[$buffer findITerm A] getNet]]
    $front setDoNotTouch 0
    $front swapMaster [[ord::get_db] findMaster $size]
    $front setDoNotTouch 1
    puts $report [format "%-16s %-22s %6s %8s %8s %8.1f" $owner "kept $size" $count/$slow - - $margin]
    if {$chain_master ne $::delay_master} {
      puts $report [format "%-16s %-22s %6s %8s %8s %8.1f" $owner "chain $chain_master" $count/$slow - - $margin]
    }

    set entry [[ord::get_db_block] findInst clkmacro_${owner}_entry]
    if {$entry ne "NULL"} {
      $entry setDoNotTouch 0
      set best_master [[$entry getMaster] getName]
      foreach size $::entry_sizes {
        $entry swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
        estimate_parasitics -placement
        lassign [owner_lead $owner SS] ss_min ss_est
        lassign [owner_lead $owner FF] ff_est ff_max
        set ss   [expr {$ss_routed + $ss_est - $ss_base}]
        set ff   [expr {$ff_routed + $ff_est - $ff_base}]
        set skew [expr {$skew_routed + $ss_est - $ss_base}]
        set entry_margin [expr {min($lead_high - $ss, $ff - $low, $skew_high - $skew)}]
        if {$entry_margin > $margin + 1.0} {
          set margin $entry_margin
          set best_master BUFx${size}_ASAP7_75t_R
        }
      }
      $entry swapMaster [[ord::get_db] findMaster $best_master]
      $entry setDoNotTouch 1
      puts $report [format "%-16s %-22s %6s %8s %8s %8.1f" $owner "entry $best_master" $count/$slow - - $margin]
      lappend touched [[$entry findITerm A] getNet] [[$entry findITerm Y] getNet]
    }

    # Every net from the chain's start to the memories
    set net [[$buffer findITerm Y] getNet]
    lappend touched $net
    set net [[$buffer findITerm A] getNet]
    while {1} {
      lappend touched $net
      set inst [net_driver $net]
      if {$inst eq "NULL" || ![string match clkdelay_* [$inst getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $touched
}

# ----------------------------------------------------------------------------
# Compact arrangement
# ----------------------------------------------------------------------------

# Release 1.2's compact arrangement has a band on each outer side, and its
# own procedures for the floorplan figures, trunks, taps and macro branches
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) eq "compact"} {
  source [file join [file dirname [info script]] trees_compact.tcl]
}
