# Scan insertion

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Swap every plain flop for its scan twin of the same size and threshold
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan: no scan flop for $master"
    }

    # Keep the name and the nets and add the scan enable. The scan input waits for stitching.
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# Remove buffers and ties whose outputs drive nothing, as stitching leaves them
proc remove_dangling {} {
  set block [ord::get_db_block]
  set removed 1
  set total 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|TIELO|TIEHI)} [[$inst getMaster] getName]]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            set used 1
          }
        }
      }
      if {!$used} {
        set nets {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
            continue
          }
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
          }
        }
        set removed 1
        incr total
      }
    }
  }
  return $total
}

# Order flops in a snake of horizontal bands, west to east and back
proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A synchronizer's first stage: a flop whose data comes straight from another clock's flop
proc first_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [clock_source $clock] ni [list "" $domain]} {
      return 1
    }
  }
  return 0
}

# An AND gate of a signal and the scan enable beside a flop, and its output net
proc gate_net {block master name signal enable beside} {
  set cell [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_out"]
  [$cell findITerm A] connect $signal
  [$cell findITerm B] connect $enable
  [$cell findITerm Y] connect $out
  lassign [$beside getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $out
}

# Stitch the scan flops into chains by place, each chain on one clock
proc stitch_chains {chain_clocks scan_in scan_out scan_enable gate_cell} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]

  # Flops by clock
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: [$inst getName] has no clock from a port"
    }
    dict lappend by_clock $clock $inst
  }

  # Share each clock's flops among its chains in strips from west to east
  set chains [dict create]
  dict for {clock flops} $by_clock {
    set ids [lsearch -all -exact $chain_clocks $clock]
    if {![llength $ids]} {
      error "scan: no chain for clock $clock"
    }
    set keyed [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set count [llength $sorted]
    set parts [llength $ids]
    for {set k 0} {$k < $parts} {incr k} {
      set first [expr {$k * $count / $parts}]
      set last [expr {($k + 1) * $count / $parts - 1}]
      dict set chains [lindex $ids $k] [snake_order [lrange $sorted $first $last] [expr {round(2.7 * $unit)}]]
    }
  }

  # Connect each chain from its scan input to its scan output, both gated by the scan enable
  # so that functional mode sees a constant at either end, as the RTL ties the outputs low
  set enable [[$block findBTerm $scan_enable] getNet]
  set gate [[ord::get_db] findMaster $gate_cell]
  dict for {id flops} $chains {
    set clock [lindex $chain_clocks $id]
    # end no chain on a synchronizer's first stage
    set last [llength $flops]
    while {[first_stage [lindex $flops end] $clock]} {
      set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
      if {[incr last -1] <= 0} {
        error "scan: chain $id holds only first stages"
      }
    }
    set input [$block findBTerm [lindex $scan_in $id]]
    set previous [gate_net $block $gate "scan_in_gate_$id" [$input getNet] $enable [lindex $flops 0]]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set out [$flop findITerm QN]
      if {[$out getNet] eq "NULL"} {
        $out connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$out getNet]
    }
    set output [$block findBTerm [lindex $scan_out $id]]
    $output disconnect
    set gated [gate_net $block $gate "scan_out_gate_$id" $previous $enable [lindex $flops end]]
    $output connect $gated
    puts "scan: chain $id on $clock, [llength $flops] flops"
  }
  puts "scan: [remove_dangling] dangling cells removed"
}

# What feeds a flop's scan input, through buffers and inverters: {source cells}, where the source is
# the flop before it in its chain, a chain's input gate, or a tie for a spare flop
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $inst $buffers]
  }
  return [list "" $buffers]
}

# Order each chain anew once the clock tree stands, so that flops on one leaf of the tree
# follow each other: a hop between two such flops has no clock skew and needs no hold
# buffer. A chain keeps its flops, its first flop and its last, so the chains keep their
# lengths and clocks, and none comes to end on a synchronizer's first stage. The leaves
# follow each other in the order that stitching by place gave their flops.
proc reorder_chains_by_leaf {} {
  set block [ord::get_db_block]
  set next [dict create]
  set heads {}
  set old_buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [scan_source $inst] source buffers
    if {$source eq ""} {
      continue
    }
    if {[regexp {^SDFH} [[$source getMaster] getName]]} {
      dict set next [$source getName] $inst
    } elseif {[regexp {^scan_in_gate_} [$source getName]]} {
      lappend heads $inst
    } else {
      continue
    }
    lappend old_buffers {*}$buffers
  }

  set before 0
  set after 0
  set total 0
  foreach head $heads {
    # the chain as stitched
    set chain [list $head]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
      if {[llength $chain] > 100000} {
        error "scan: the chain from [$head getName] does not end"
      }
    }
    set count [llength $chain]
    if {$count < 3} {
      continue
    }
    # its inner flops by leaf, the leaves by the mean place of their flops in the chain
    set leaf_of [dict create]
    set members [dict create]
    set sum [dict create]
    set index 0
    foreach flop $chain {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict set leaf_of [$flop getName] $leaf
      if {$index > 0 && $index < $count - 1} {
        dict lappend members $leaf $flop
        dict incr sum $leaf $index
      }
      incr index
    }
    set first_leaf [dict get $leaf_of [[lindex $chain 0] getName]]
    set last_leaf [dict get $leaf_of [[lindex $chain end] getName]]
    set keyed {}
    dict for {leaf flops} $members {
      set rank [expr {double([dict get $sum $leaf]) / [llength $flops]}]
      if {$leaf eq $first_leaf} {
        set rank -1
      } elseif {$leaf eq $last_leaf} {
        set rank $count
      }
      lappend keyed [list $rank $leaf]
    }
    set order [list [lindex $chain 0]]
    foreach item [lsort -real -index 0 $keyed] {
      lappend order {*}[dict get $members [lindex $item 1]]
    }
    lappend order [lindex $chain end]
    if {[llength $order] != $count} {
      error "scan: reordering the chain from [$head getName] lost flops"
    }
    # hops within one leaf, before and after
    for {set k 1} {$k < $count} {incr k} {
      if {[dict get $leaf_of [[lindex $chain $k] getName]] eq [dict get $leaf_of [[lindex $chain [expr {$k - 1}]] getName]]} {
        incr before
      }
      if {[dict get $leaf_of [[lindex $order $k] getName]] eq [dict get $leaf_of [[lindex $order [expr {$k - 1}]] getName]]} {
        incr after
      }
    }
    incr total [expr {$count - 1}]
    # each inner flop's scan input from the output of the flop before it
    for {set k 1} {$k < $count} {incr k} {
      set flop [lindex $order $k]
      set previous [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
    }
  }

  # buffers and inverters of the old hops that now drive nothing
  set removed 0
  set pending $old_buffers
  while {[llength $pending]} {
    set again {}
    foreach inst [lsort -unique $pending] {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        continue
      }
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && ![llength [$out getITerms]]} {
        odb::dbNet_destroy $out
      }
      incr removed
      if {$in ne "NULL"} {
        foreach iterm [$in getITerms] {
          if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend again [$iterm getInst]
          }
        }
      }
    }
    set pending $again
  }
  puts "scan: [llength $heads] chains ordered by clock leaf; hops within a leaf $before of $total before, $after after; $removed buffers of old hops removed"
  return $after
}
