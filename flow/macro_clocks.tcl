# Macro clock pins

# Clock pins of the macros on a net, taken off it
proc detach_macro_clocks {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  return $pins
}

# Leaf nets of a clock that reach registers through buffers alone, no clock gate
proc ungated_leaves {root_net} {
  set leaves {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          incr registers
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

# Nets one level above the leaves: they feed the leaf buffers, so a buffer hung on one
# of them is as late as the leaves
proc leaf_parents {leaves} {
  set parents [dict create]
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          dict set parents [$input getNet] 1
        }
      }
    }
  }
  return [dict keys $parents]
}

# Each macro clock pin gets a buffer of its own at the pin, fed from the nearest net above
# the ungated leaves, so that the macro is clocked with the registers that it talks to
proc attach_macro_clocks {pins root_net buffer_cell} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set parents [leaf_parents [ungated_leaves $root_net]]
  if {![llength $parents]} {
    error "clock: no ungated leaf nets for the macros"
  }

  set k 0
  foreach pin $pins {
    lassign $pin macro pin_name
    set iterm [$macro findITerm $pin_name]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    # Net with the nearest pin
    set best ""
    set best_distance 1e12
    foreach net $parents {
      foreach other [$net getITerms] {
        set dbox [[$other getInst] getBBox]
        set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - $px) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $py)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }

    # Buffer beside the pin, on the side that the pins face
    set buffer [odb::dbInst_create $block $master clock_macro_buffer_$k]
    set mbox [$macro getBBox]
    if {$px < ([$mbox xMin] + [$mbox xMax]) / 2} {
      set x [expr {[$mbox xMin] - round(3.0 * $unit)}]
    } else {
      set x [expr {[$mbox xMax] + round(2.0 * $unit)}]
    }
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_macro_$k]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "clock: %s/%s behind %s on %s, %.1f um from its nearest pin" [$macro getName] $pin_name \
      [$buffer getName] [$best getName] [expr {$best_distance / double($unit)}]]
    incr k
  }
}
