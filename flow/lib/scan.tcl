# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by database edits
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Database access
# ----------------------------------------------------------------------------

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc scan_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc scan_new_inst {master_name name x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The clock port that a register's clock pin hangs from, through clock
# gates, buffers and inverters
proc scan_clock_root {inst} {
  set net [scan_net_of $inst CLK]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [scan_driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set net "NULL"
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name and nets. SE goes to the scan enable, SI stays open until stitching.
proc scan_swap_flops {scan_enable} {
  set block   [ord::get_db_block]
  set enable  [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $plain -> drive flavour]} {
      continue
    }
    set name   [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [scan_net_of $inst $pin]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${drive}_$flavour] $name]
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Cuts the flops into groups of equal size by position along x
proc scan_partition {flops groups} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [llength $keyed]
  set parts {}
  for {set g 0} {$g < $groups} {incr g} {
    set first [expr {($g * $count) / $groups}]
    set last  [expr {(($g + 1) * $count) / $groups - 1}]
    lappend parts [lmap item [lrange $keyed $first $last] {lindex $item 2}]
  }
  return $parts
}

# A part whose only flops of a tree are first synchronizer stages would end
# that tree's run on one of them, so those flops join the nearest part that
# holds other flops of the tree
proc scan_settle_sync {parts trees} {
  set roots {}
  foreach part $parts {
    foreach inst $part {
      dict set roots $inst [scan_clock_root $inst]
    }
  }
  set count [llength $parts]
  for {set index 0} {$index < $count} {incr index} {
    foreach tree $trees {
      set stages {}
      set others 0
      foreach inst [lindex $parts $index] {
        if {[dict get $roots $inst] ne $tree} {
          continue
        }
        if {[scan_first_sync_stage $inst]} {
          lappend stages $inst
        } else {
          incr others
        }
      }
      if {$others > 0 || [llength $stages] == 0} {
        continue
      }
      set target -1
      for {set distance 1} {$distance < $count && $target < 0} {incr distance} {
        foreach candidate [list [expr {$index - $distance}] [expr {$index + $distance}]] {
          if {$candidate < 0 || $candidate >= $count || $target >= 0} {
            continue
          }
          foreach inst [lindex $parts $candidate] {
            if {[dict get $roots $inst] eq $tree && ![scan_first_sync_stage $inst]} {
              set target $candidate
              break
            }
          }
        }
      }
      if {$target < 0} {
        error "scan: no part holds other flops of $tree for [llength $stages] synchronizer stages"
      }
      set kept [lmap inst [lindex $parts $index] {expr {$inst in $stages ? [continue] : $inst}}]
      lset parts $index $kept
      lset parts $target [concat [lindex $parts $target] $stages]
      puts "scan: [llength $stages] synchronizer stages of $tree moved from part $index to part $target"
    }
  }
  return $parts
}

# Serpentine through horizontal bands, so that neighbours in the chain are
# neighbours on the die
proc scan_serpentine {flops band} {
  set height [expr {$band * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# The clock gate that drives a register's clock pin, or "" for an ungated
# one; read before the clock trees exist
proc scan_clock_gate {inst} {
  set net [scan_net_of $inst CLK]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [scan_driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc scan_first_sync_stage {inst} {
  return [regexp {sync_stage\\?\[0\\?\]} [$inst getName]]
}

# One tree after the other in the given order, each in serpentine order.
# With by_gate, the registers of a tree go ungated first and then by clock
# gate, each group in serpentine order, so that a hop between neighbours
# stays within one gate's subtree.
proc scan_order {flops trees band {by_gate 0}} {
  set order {}
  foreach tree $trees {
    set groups {}
    foreach inst $flops {
      if {[scan_clock_root $inst] eq $tree} {
        set gate [expr {$by_gate ? [scan_clock_gate $inst] : ""}]
        dict lappend groups $gate $inst
      }
    }
    set members {}
    foreach gate [lsort [dict keys $groups]] {
      lappend members {*}[scan_serpentine [dict get $groups $gate] $band]
    }

    # The last flop of a tree feeds a lock-up latch into the next tree or
    # ends the chain. On the first stage of a synchronizer that would let
    # another tree or the scan output follow an asynchronous capture, so
    # such a flop moves up front of its tree instead.
    set last [expr {[llength $members] - 1}]
    set moved 0
    while {$moved < $last && [scan_first_sync_stage [lindex $members $last]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      incr moved
    }
    lappend order {*}$members
  }
  if {[llength $order] != [llength $flops]} {
    error "scan: [expr {[llength $flops] - [llength $order]}] flops hang from no clock in {$trees}"
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A transparent-low latch on the launching flop's clock between two trees
proc scan_lockup {from_inst data_net name lockup} {
  if {[scan_first_sync_stage $from_inst]} {
    error "scan: $name would follow the synchronizer stage [$from_inst getName]"
  }
  lassign [$from_inst getLocation] x y
  set latch [scan_new_inst $lockup $name $x $y]
  [$latch findITerm D]   connect $data_net
  [$latch findITerm CLK] connect [scan_net_of $from_inst CLK]
  set out [scan_new_net ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

# Wires one chain: start_net feeds the first SI, each QN feeds the next SI,
# and the last QN reaches the end, a port (through a buffer) or a pin of a
# block whose own chain starts on end_tree.
proc scan_connect {chain order start_net end end_tree lockup buffer} {
  set feed     $start_net
  set previous ""
  set latches  0
  foreach inst $order {
    set tree [scan_clock_root $inst]
    if {$previous ne "" && $tree ne [scan_clock_root $previous]} {
      set feed [scan_lockup $previous $feed scan_lockup_${chain}_$latches $lockup]
      incr latches
    }
    [$inst findITerm SI] connect $feed
    set feed [scan_net_of $inst QN]
    if {$feed eq "NULL"} {
      set feed [scan_new_net scan_q_[string map {. _ / _ [ _ ] _ $ _} [$inst getName]]]
      [$inst findITerm QN] connect $feed
    }
    set previous $inst
  }
  if {$previous ne "" && $end_tree ne "" && [scan_clock_root $previous] ne $end_tree} {
    set feed [scan_lockup $previous $feed scan_lockup_${chain}_$latches $lockup]
    incr latches
  }

  if {$previous ne "" && [scan_first_sync_stage $previous]} {
    error "scan: chain $chain would end on the synchronizer stage [$previous getName]"
  }

  if {[string match *dbBTerm* $end]} {
    # Output port: moved off its tied net onto a buffer. The tie cell goes
    # if nothing else reads it.
    set tied [$end getNet]
    set out_net [scan_new_net scan_out_net_$chain]
    $end connect $out_net
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [scan_driver_of $tied]
      if {$tie ne "NULL"} {
        odb::dbInst_destroy [$tie getInst]
      }
      odb::dbNet_destroy $tied
    }
    lassign [$previous getLocation] x y
    set buf [scan_new_inst $buffer scan_out_buffer_$chain $x $y]
    [$buf findITerm A] connect $feed
    [$buf findITerm Y] connect $out_net
  } else {
    $end disconnect
    $end connect $feed
  }
  puts "scan: chain $chain has [llength $order] flops and $latches lock-up latches"
  return [list [llength $order] $latches]
}
