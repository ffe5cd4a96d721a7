# Clock band of revision B0

# Clock cells of a tree, each with the register clock pins that it drives directly and the
# clock cells below it, in order from the root
proc clock_tree_cells {clock} {
  set root [[ord::get_db_block] findNet $clock]
  set order {}
  set frontier [list [list $root ""]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net parent
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|HB|ICG)} $master]} {
          set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
          if {[$out getNet] eq "NULL"} {
            continue
          }
          dict set ::band_children($parent) $inst 1
          set ::band_children($inst) {}
          set ::band_sinks($inst) {}
          lappend order $inst
          lappend next [list [$out getNet] $inst]
        } elseif {$parent ne "" && ![[$inst getMaster] isBlock]} {
          lappend ::band_sinks($parent) [get_pins [$iterm getName]]
        }
      }
    }
    set frontier $next
  }
  return $order
}

# Register clock pins below a clock cell
proc subtree_sinks {inst} {
  set pins $::band_sinks($inst)
  foreach child [dict keys $::band_children($inst)] {
    lappend pins {*}[subtree_sinks $child]
  }
  return $pins
}

# Sum of the time by which pins lie outside their band, in ps at the slow corner
proc band_excess {pins} {
  set excess 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    lassign $::band_limits([get_full_name $pin]) low high
    set excess [expr {$excess + max(0.0, $arrival - $high) + max(0.0, $low - $arrival)}]
  }
  return $excess
}

# Largest slew at the pins that a clock cell drives, in ps at the slow corner
proc load_slew {inst} {
  set master [[$inst getMaster] getName]
  set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins [$iterm getName]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $slew
}

# Clock pins of the registers that drive an output port through buffers and inverters alone
proc output_launch_pins {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set source [net_driver $net]
    while {$source ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
      set source [net_driver [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL" || ![regexp {^(SDF|DFF)} [[[$source getInst] getMaster] getName]]} {
      continue
    }
    dict set names [get_full_name [get_pins [[[$source getInst] findITerm CLK] getName]]] 1
  }
  return $names
}

# Bring every register of a clock into a band of arrival at the slow corner by giving its
# clock cells other flavours, which keep their footprints and wires. Each pin's band counts
# from the mean arrival: the ingress hold registers keep to the early end of it (early to
# early_high), the registers that launch outputs to its late part (launch_low to late), so
# that their outputs keep hold, and the rest may lie anywhere in it (early to late). Cells
# are tried from the root down, and a flavour is kept where it lessens the time by which
# the pins below lie outside and keeps the slew at the pins that the cell drives within
# B0_BAND_SLEW, or no worse than it was. Given a centre, the band counts from it instead of
# the mean, so that it holds the mean near that target as well.
proc even_clock_band {clock early late early_pattern early_high launch_low {centre ""} {rounds 3}} {
  set launching [output_launch_pins]
  array unset ::band_children
  array unset ::band_sinks
  set ::band_children() {}
  set order [clock_tree_cells $clock]
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach pin [register_clock_pins $clock] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend pins $pin
      }
    }
    set mean [mean_arrival $pins]
    set base [expr {$centre eq "" ? $mean : $centre}]
    array unset ::band_limits
    foreach pin $pins {
      set name [get_full_name $pin]
      set high [expr {[string match $early_pattern $name] ? $early_high : $late}]
      set low [expr {[dict exists $launching $name] ? $launch_low : $early}]
      set ::band_limits($name) [list [expr {$base + $low}] [expr {$base + $high}]]
    }
    set before [band_excess $pins]
    set changed 0
    foreach inst $order {
      set sinks [subtree_sinks $inst]
      if {![llength $sinks] || [llength $sinks] > [llength $pins] / 4} {
        continue
      }
      set excess [band_excess $sinks]
      if {$excess == 0.0} {
        continue
      }
      set slew_limit [expr {max($::env(B0_BAND_SLEW), [load_slew $inst])}]
      foreach direction {faster slower} {
        set original [swap_flavour $inst $direction]
        if {$original eq ""} {
          continue
        }
        if {[band_excess $sinks] < $excess - 0.5 && [load_slew $inst] <= $slew_limit} {
          incr changed
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $original]
      }
    }
    set after [band_excess $pins]
    puts [format "clock: %s band round %d, mean %.1f ps, %d cells in other flavours, excess %.0f to %.0f ps" \
      $clock $round $mean $changed $before $after]
    if {!$changed} {
      break
    }
  }
}
