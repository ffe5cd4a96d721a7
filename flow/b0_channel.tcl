# Mends of revision B0's routed design where a narrow channel between macros ends closed

# The channel between the tag-bit cache's way 3 tag macro and bank 0's data macro is closed
# at the top by way 3's line macro. Each supply has one M5 strap in it, which the grid feeds
# from M8 only up to about 26 um, so the cells at the channel's closed end draw their current
# down a long single strap. Each M5 strap of a supply inside the box gets one more feed: a
# piece of M8 halfway between the last M8 strap that feeds it and the next, reaching the M9
# strap of the same supply that crosses the box, with the via stacks of the strap's own
# feeds below. Returns the bounding boxes of the new via stacks (x1 y1 x2 y2 in database
# units), which signal wires on M5 to M7 must clear.
proc feed_strap_ends {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  foreach name {x1 y1 x2 y2} {
    set $name [expr {round([set $name] * $unit)}]
  }
  set stacks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [lindex [$net getSWires] 0]

    # The supply's stripes by layer, and its vias by place
    set straps {}
    set rows {}
    set columns {}
    set vias {}
    set patches {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          lappend vias $box
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[$box getWireShapeType] ne "STRIPE"} {
          lappend patches $box
          continue
        }
        set xc [expr {([$box xMin] + [$box xMax]) / 2}]
        set yc [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$layer eq "M5" && $xc > $x1 && $xc < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          lappend straps $box
        } elseif {$layer eq "M8" && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
          lappend rows [list $yc [expr {[$box yMax] - [$box yMin]}]]
        } elseif {$layer eq "M9" && $xc > $x1 && $xc < $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
          lappend columns [list $xc [expr {[$box xMax] - [$box xMin]}]]
        }
      }
    }
    if {![llength $straps]} {
      continue
    }
    if {[llength $columns] != 1} {
      error "feed: [$net getName] has [llength $columns] M9 straps across the box, not one"
    }
    lassign [lindex $columns 0] x9 w9
    set rows [lsort -real -index 0 $rows]
    set pitch [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]

    foreach strap $straps {
      set x5 [expr {([$strap xMin] + [$strap xMax]) / 2}]

      # The strap's last feed from M8 below its end, and the vias and patches of that feed
      set feed ""
      foreach row $rows {
        lassign $row y8 w8
        if {$y8 > [$strap yMin] && $y8 < [$strap yMax]} {
          foreach via $vias {
            lassign [$via getViaXY] vx vy
            if {$vx == $x5 && $vy == $y8} {
              set feed $y8
              set width $w8
            }
          }
        }
      }
      if {$feed eq ""} {
        error "feed: the M5 strap of [$net getName] at x [expr {$x5 / double($unit)}] has no feed from M8"
      }
      set y [expr {$feed + $pitch / 2}]
      if {$y + $width / 2 > [$strap yMax] || $y < $y1 || $y > $y2} {
        puts [format "feed: %s strap at x %.3f um is fed to %.3f um of %.3f, no room for another" \
          [$net getName] [expr {$x5 / double($unit)}] [expr {$feed / double($unit)}] [expr {[$strap yMax] / double($unit)}]]
        continue
      }
      set dy [expr {$y - $feed}]

      # The M8 piece from the strap to the M9 strap, and the via stacks at both ends
      set half [expr {$width / 4}]
      set left [expr {min($x5 - $half, $x9 - $w9 / 2)}]
      set right [expr {max($x5 + $half, $x9 + $w9 / 2)}]
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $left [expr {$y - $width / 2}] \
        $right [expr {$y + $width / 2}] STRIPE
      set stack [list $x5 $y $x5 $y]
      foreach via $vias {
        lassign [$via getViaXY] vx vy
        if {$vx == $x5 && $vy == $feed} {
          odb::dbSBox_create $swire [$via getBlockVia] $vx $y STRIPE
          set stack [list [expr {min([lindex $stack 0], [$via xMin])}] [expr {min([lindex $stack 1], [$via yMin] + $dy)}] \
            [expr {max([lindex $stack 2], [$via xMax])}] [expr {max([lindex $stack 3], [$via yMax] + $dy)}]]
        } elseif {$vx == $x9 && $vy == $feed} {
          odb::dbSBox_create $swire [$via getBlockVia] $vx $y STRIPE
        }
      }
      foreach patch $patches {
        if {[$patch xMin] <= $x5 && [$patch xMax] >= $x5 && [$patch yMin] <= $feed && [$patch yMax] >= $feed} {
          odb::dbSBox_create $swire [$patch getTechLayer] [$patch xMin] [expr {[$patch yMin] + $dy}] \
            [$patch xMax] [expr {[$patch yMax] + $dy}] [$patch getWireShapeType]
        }
      }
      lappend stacks $stack
      puts [format "feed: %s strap at x %.3f um, fed to %.3f um of %.3f, gets M8 at %.3f um to M9 at x %.3f um" \
        [$net getName] [expr {$x5 / double($unit)}] [expr {$feed / double($unit)}] [expr {[$strap yMax] / double($unit)}] \
        [expr {$y / double($unit)}] [expr {$x9 / double($unit)}]]
    }
  }
  if {![llength $stacks]} {
    error "feed: no M5 strap in the box gained a feed"
  }
  return $stacks
}

# Signal nets with a wire or via on M5 to M7 within the margin (database units) of any box
proc nets_across {boxes margin} {
  set block [ord::get_db_block]
  set layers {M5 M6 M7}
  set found {}
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    set near 0
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {[$bbox xMin] < $bx2 + $margin && [$bbox xMax] > $bx1 - $margin &&
          [$bbox yMin] < $by2 + $margin && [$bbox yMax] > $by1 - $margin} {
        set near 1
      }
    }
    if {!$near} {
      continue
    }
    $walk begin $wire
    set hit 0
    while {!$hit && [$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set on [expr {[[$via getBottomLayer] getName] in $layers || [[$via getTopLayer] getName] in $layers}]
      } else {
        set on [expr {[[$shape getTechLayer] getName] in $layers}]
      }
      if {!$on} {
        continue
      }
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {[$shape xMin] < $bx2 + $margin && [$shape xMax] > $bx1 - $margin &&
            [$shape yMin] < $by2 + $margin && [$shape yMax] > $by1 - $margin} {
          set hit 1
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# A register whose clock pin's slew at the slow corner exceeds its driver's by more than the
# limit (ps) lies far from the rest of its leaf: it moves to the free place nearest to the
# middle of the leaf's other clock pins. Returns the moved registers' nets.
proc move_far_clock_sinks {limit} {
  set block [ord::get_db_block]
  set moves {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set added [expr {$slew - [get_property $driver slew_max]}]
    if {$added > $limit} {
      lappend moves [sta::sta_to_db_pin $pin]
      puts [format "far clock pins: %s slew %.1f ps, %.1f ps over its driver's" [get_full_name $pin] $slew $added]
    }
  }
  if {![llength $moves]} {
    puts "far clock pins: none over $limit ps"
    return {}
  }
  set nets {}
  set moved {}
  foreach iterm $moves {
    set inst [$iterm getInst]
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
      if {$other ne $iterm && ![$other isOutputSignal]} {
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    lappend moved $inst
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }

  # Only the moved registers are placed again: every other cell is held where it stands
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set unit [$block getDbUnitsPerMicron]
  foreach inst $moved {
    lassign [$inst getLocation] x y
    puts [format "far clock pins: %s now at (%.2f, %.2f) um" [$inst getName] [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
  }
  return $nets
}

# Route the given nets again, in the global router's incremental mode that the changes began
# in, and extract
proc route_changes {nets rules} {
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route
  extract_wires $rules
}
