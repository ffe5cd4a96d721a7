# Clock branches of revision B0

# Move each clock gate to the centre of its registers. The placer leaves a gate beside the
# logic of its enable, up to 150 um from the registers that it clocks.
proc centre_clock_gates {} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
    if {!$sinks} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {round($sum_x / $sinks - ([$box xMax] - [$box xMin]) / 2.0)}]
    set y [expr {round($sum_y / $sinks - ([$box yMax] - [$box yMin]) / 2.0)}]
    if {hypot($x - [$box xMin], $y - [$box yMin]) > 5.0 * $unit} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# Instance terminal that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock pins of the registers and macros of a clock, clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean clock arrival at a list of pins, at the slow corner
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Register clock pins behind a clock gate, through the buffers of its branch
proc branch_sinks {gate} {
  set pins {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } elseif {![regexp {^ICG} $master]} {
          lappend pins [get_pins [$iterm getName]]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Clock gates whose names match a pattern
proc gates_of_registers {pattern} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {![llength $gates]} {
    error "clock: no clock gate matches $pattern"
  }
  return $gates
}

# Offset of a branch's mean arrival from the clock's mean arrival, in ps at the slow corner
proc branch_offset {gate clock} {
  estimate_parasitics -placement
  set all [register_clock_pins $clock]
  return [expr {[mean_arrival [branch_sinks $gate]] - [mean_arrival $all]}]
}

# Nets of a clock's tree above its clock gates, each with its depth below the root
proc tree_nets {clock} {
  set root [[ord::get_db_block] findNet $clock]
  set depths [dict create $root 0]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKINV)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && ![dict exists $depths $out]} {
            dict set depths $out [expr {[dict get $depths $net] + 1}]
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return $depths
}

# Move a gated branch against the mean arrival. The gate is hung one level of the tree
# higher at a time, while its registers arrive after the target. A branch that then lies
# more than the band before the target is slowed in small steps by giving the gate a
# higher threshold voltage, and a branch that was not moved gets a pad buffer in front
# of its gate instead. The gate keeps its old place in the tree when no move brings it
# nearer the target or within the reach before it, and leaf buffers that drive nothing
# afterwards are removed.
proc move_branch {gate clock target band reach pad_cells} {
  set clock_pin [$gate findITerm CLK]
  set original_net [$clock_pin getNet]
  set original_master [$gate getMaster]
  set start [branch_offset $gate $clock]
  set offset $start
  set levels 0
  while {$offset > $target + $band} {
    set net [$clock_pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    set trial [branch_offset $gate $clock]
    # a level that overshoots by more than the reach, and further than the last one fell
    # short, stays undone; within the reach, the band slows the branch back afterwards
    if {$trial < $target - $reach && abs($trial - $target) > abs($offset - $target)} {
      $clock_pin disconnect
      $clock_pin connect $net
      break
    }
    incr levels
    set offset $trial
  }

  # a flavour slows the gate's output alone, so only a branch that was moved up takes it:
  # the gate's own enable check stays at its clock pin, which only a pad moves
  set flavours {SL L R}
  while {$levels > 0 && $offset < $target - $band} {
    set master [[$gate getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
      break
    }
    set index [lsearch $flavours $flavour]
    if {$index == [llength $flavours] - 1} {
      break
    }
    $gate swapMaster [[ord::get_db] findMaster $stem[lindex $flavours [expr {$index + 1}]]]
    set trial [branch_offset $gate $clock]
    if {abs($trial - $target) >= abs($offset - $target)} {
      $gate swapMaster [[ord::get_db] findMaster $master]
      break
    }
    set offset $trial
  }

  # a branch still early gets the pad buffer, in front of the gate, that lands nearest
  # the target
  set pad ""
  if {$offset < $target - $band} {
    set block [ord::get_db_block]
    set tree_net [$clock_pin getNet]
    set box [$gate getBBox]
    foreach cell $pad_cells {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] [$gate getName]_pad]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block [$gate getName]_pad_clock]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $tree_net
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      set trial [branch_offset $gate $clock]
      $clock_pin disconnect
      $clock_pin connect $tree_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {abs($trial - $target) < abs($offset - $target)} {
        set pad $cell
        set offset $trial
      }
    }
    if {$pad ne ""} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pad] [$gate getName]_pad]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block [$gate getName]_pad_clock]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $tree_net
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
    }
  }

  if {$pad eq "" && abs($offset - $target) >= abs($start - $target)
      && ($offset < $target - $reach || $offset > $target + $band)} {
    $clock_pin disconnect
    $clock_pin connect $original_net
    $gate swapMaster $original_master
    set levels 0
  }
  set net $original_net
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $parent
  }
  set offset [branch_offset $gate $clock]
  puts [format "clock: %s from %+.1f to %+.1f ps against the mean, %d levels up, gate %s, pad %s" \
    [$gate getName] $start $offset $levels [[$gate getMaster] getName] [expr {$pad eq "" ? "none" : $pad}]]
}

# Give a cell the next faster or slower flavour, if it has one, and return its old master
proc swap_flavour {inst direction} {
  set flavours {R L SL}
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  $inst swapMaster [[ord::get_db] findMaster $stem[lindex $flavours $index]]
  return $master
}

# Bring a clock's mean arrival to a target (ps at SS) by giving the buffers of the upper
# levels of its tree, level by level from the root, a faster flavour where the mean is
# late or a slower one where it is early. Every register lies below these levels, so
# each level moves all of them by about the same time. A level is kept where it brings
# the mean nearer the target, and the next level is tried either way. Placement estimates
# are made again after each level unless the wires already have values.
proc match_mean_arrival {clock target {estimate 1}} {
  set pins [register_clock_pins $clock]
  set mean [mean_arrival $pins]
  puts [format "clock: %s mean arrival %.1f ps, target %.1f ps" $clock $mean $target]
  set depths [tree_nets $clock]
  for {set level 0} {abs($mean - $target) > 2.0 && $level < 6} {incr level} {
    set direction [expr {$mean > $target ? "faster" : "slower"}]
    set swapped {}
    dict for {net depth} $depths {
      if {$depth != $level} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [swap_flavour $inst $direction]
      if {$master ne ""} {
        lappend swapped [list $inst $master]
      }
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
    set trial [mean_arrival $pins]
    if {abs($trial - $target) > abs($mean - $target)} {
      foreach pair $swapped {
        lassign $pair inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      if {$estimate} {
        estimate_parasitics -placement
      }
      continue
    }
    set mean $trial
    puts [format "clock: level %d, %d buffers %s, mean arrival %.1f ps" $level [llength $swapped] $direction $mean]
  }
}

# Mean, earliest and latest clock arrival at the slow corner, and the branches furthest out
proc report_branch_arrivals {clock} {
  set pins [register_clock_pins $clock]
  set mean [mean_arrival $pins]
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  puts [format "clock: %s %d pins, mean %.1f ps, earliest %+.1f at %s, latest %+.1f at %s, skew %.1f ps" \
    $clock [llength $pins] $mean [expr {$early - $mean}] $early_pin [expr {$late - $mean}] $late_pin [expr {$late - $early}]]
}
