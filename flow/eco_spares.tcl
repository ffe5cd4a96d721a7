# Spare-cell changes on a routed database

set eco_block [ord::get_db_block]
set eco_unit [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_changed_nets {}
set eco_trimmed_nets {}
set eco_excluded {}
set eco_held_ties {}
set eco_avoided_nets {}
set eco_used_spares {}

# Layers of a net's wire, with the count of segments or vias on each
proc wire_layers {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict incr layers [[$shape getTechVia] getName]
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  return $layers
}

# Every wire segment and via of a net, as text
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set text {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set name [[$shape getTechVia] getName]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    lappend text "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  return [lsort $text]
}

# Wire segments of one layer that touch a pin
proc pin_wire_on {iterm layer} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set box [$iterm getBBox]
  foreach shape [wire_text $net] {
    lassign $shape name x0 y0 x1 y1
    if {$name eq $layer && $x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
      return 1
    }
  }
  return 0
}

# Refuse a net whose wire has a segment below the lowest layer that may change
proc refuse_low_wire {net why} {
  set layers [wire_layers $net]
  if {[dict exists $layers $::env(ECO_BELOW_LAYER)]} {
    error "eco: net [$net getName] ($why) has [dict get $layers $::env(ECO_BELOW_LAYER)] $::env(ECO_BELOW_LAYER) segments, which a metal-only change may not touch"
  }
}

# Logic function of a cell's output as a Tcl expression over its input pins
proc cell_function {master} {
  set name [$master getName]
  if {[info exists ::eco_functions($name)]} {
    return $::eco_functions($name)
  }
  set ::eco_functions($name) ""
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set pin [get_lib_pins -quiet [get_full_name $lib_cell]/[$mterm getName]]
      if {$pin eq ""} {
        continue
      }
      set function [get_property $pin function]
      if {$function eq ""} {
        continue
      }
      set expression [string map {! ~ * & + |} $function]
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$v(&)} expression
      set ::eco_functions($name) [list [$mterm getName] $expression]
      return $::eco_functions($name)
    }
  }
  return ""
}

# Truth table of a function over given pins, as a number
proc truth_table {expression pins} {
  set table 0
  set count [llength $pins]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    for {set k 0} {$k < $count} {incr k} {
      set v([lindex $pins $k]) [expr {($row >> $k) & 1}]
    }
    if {[expr $expression] & 1} {
      set table [expr {$table | (1 << $row)}]
    }
  }
  return $table
}

# Kinds of spare that the changes use, by function and input pins
set spare_kinds {
  xnor2 {{A B} {($v(A) & $v(B)) | (~$v(A) & ~$v(B))}}
  nand2 {{A B} {~($v(A) & $v(B))}}
  nor2 {{A B} {~($v(A) | $v(B))}}
  oa22 {{A1 A2 B1 B2} {($v(A1) | $v(A2)) & ($v(B1) | $v(B2))}}
  ao22 {{A1 A2 B1 B2} {($v(A1) & $v(A2)) | ($v(B1) & $v(B2))}}
  inv {{A} {~$v(A)}}
  buf {{A} {$v(A)}}
}

# Kind of a spare cell from its Liberty function, or flop for a scan flop with QN
proc spare_kind {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    foreach pin {D SI SE CLK QN} {
      if {[$master findMTerm $pin] eq "NULL"} {
        return ""
      }
    }
    return flop
  }
  set function [cell_function $master]
  if {$function eq ""} {
    return ""
  }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend inputs [$mterm getName]
    }
  }
  foreach {kind form} $::spare_kinds {
    lassign $form pins expression
    if {[lsort $pins] eq [lsort $inputs]
        && [truth_table [lindex $function 1] $pins] == [truth_table $expression $pins]} {
      return $kind
    }
  }
  return ""
}

# A spare is free while its output drives nothing and its inputs but the clock sit on its tie net
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Free spares of every group, with the group's centre, kept for the whole stage
proc spare_groups {} {
  set groups {}
  foreach inst [$::eco_block getInsts] {
    if {![regexp {^spare_(.+)_[A-Za-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend groups $group [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set result {}
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    set free {}
    foreach member $members {
      lassign $member inst x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[spare_free $inst] && ![dict exists $::eco_excluded [$inst getName]]} {
        set kind [spare_kind $inst]
        if {$kind ne ""} {
          dict lappend free $kind $inst
        }
      }
    }
    dict set result $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $free]
  }
  return $result
}

# Take free spares of the given kinds, all from the nearest group that has them, where
# none of their pins has a wire segment on the layer below the change
proc take_spares {kinds x y} {
  if {![info exists ::eco_groups]} {
    set ::eco_groups [spare_groups]
  }
  set order {}
  dict for {group entry} $::eco_groups {
    lassign $entry gx gy
    lappend order [list [expr {hypot($gx - $x, $gy - $y)}] $group]
  }
  set needed {}
  foreach kind $kinds {
    dict incr needed $kind
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry distance group
    set free [lindex [dict get $::eco_groups $group] 2]
    set chosen {}
    set enough 1
    dict for {kind count} $needed {
      set clean {}
      foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
        set low 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [pin_wire_on $iterm $::env(ECO_BELOW_LAYER)]} {
            set low 1
          }
        }
        if {!$low} {
          lappend clean $inst
        }
      }
      if {[llength $clean] < $count} {
        set enough 0
        break
      }
      dict set chosen $kind [lrange $clean 0 [expr {$count - 1}]]
    }
    if {!$enough} {
      continue
    }

    # Hand them out in the order asked, and keep them from later requests
    set result {}
    dict for {kind insts} $chosen {
      set rest [dict get $free $kind]
      foreach inst $insts {
        set rest [lsearch -all -inline -not -exact $rest $inst]
      }
      dict set free $kind $rest
    }
    dict set ::eco_groups $group [lreplace [dict get $::eco_groups $group] 2 2 $free]
    foreach kind $kinds {
      lappend result [lindex [dict get $chosen $kind] 0]
      dict set chosen $kind [lrange [dict get $chosen $kind] 1 end]
    }
    puts [format "eco: spares %s from group %s, %.1f um from %.1f %.1f" [join $kinds ,] $group \
      [expr {$distance / double($::eco_unit)}] [expr {$x / double($::eco_unit)}] [expr {$y / double($::eco_unit)}]]
    return $result
  }
  error "eco: no spare group has free [join $kinds ,] with clean pins"
}

# Random values of every register output and input port, 256 draws at a time, for
# telling nets apart by their logic function
set eco_draw_bits 256
set eco_draw_mask [expr {(1 << $eco_draw_bits) - 1}]
expr {srand(1)}
interp recursionlimit {} 20000

proc draw {} {
  set value 0
  for {set k 0} {$k < $::eco_draw_bits / 16} {incr k} {
    set value [expr {($value << 16) | int(rand() * 65536)}]
  }
  return $value
}

# Value of a register's true output, or of an input port
proc source_value {key} {
  if {![info exists ::eco_sources($key)]} {
    set ::eco_sources($key) [draw]
  }
  return $::eco_sources($key)
}

# Values of a net over the draws, with scan off
proc net_value {net} {
  set name [$net getName]
  if {[info exists ::eco_values($name)]} {
    return $::eco_values($name)
  }
  set value ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set value [expr {$name eq "scan_en" ? 0 : [source_value port:$name]}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isSequential] || [$master isBlock]} {
      set value [source_value reg:[$inst getName]]
      if {[string match *N $pin]} {
        set value [expr {~$value & $::eco_draw_mask}]
      }
    } else {
      set function [cell_function $master]
      if {$function eq "" || [lindex $function 0] ne $pin} {
        set value [source_value pin:[$inst getName]/$pin]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set input_net [$input getNet]
            set v([[$input getMTerm] getName]) [expr {$input_net eq "NULL" ? 0 : [net_value $input_net]}]
          }
        }
        set value [expr "([lindex $function 1]) & $::eco_draw_mask"]
      }
    }
  }
  if {$value eq ""} {
    set value 0
  }
  set ::eco_values($name) $value
  return $value
}

# Set registers to a pattern in half of the draws, so that a decode of them, which random
# draws would almost never hit, is told apart from nets that only resemble it
proc bias_registers {pattern} {
  set half [draw]
  foreach {name bit} $pattern {
    set fixed [expr {$bit ? $half : 0}]
    set ::eco_sources(reg:$name) [expr {($half & $fixed) | (~$half & [draw] & $::eco_draw_mask)}]
  }
  array unset ::eco_values
}

# Set registers to a pattern in some draws and to the pattern with one bit changed in
# others, each bit in turn, the rest random. Half-pattern draws alone let a net that
# decodes only some of the bits pass for the full decode.
proc bias_decode {pattern} {
  set count [expr {[llength $pattern] / 2}]
  set classes [expr {$count + 4}]
  set index 0
  foreach {name bit} $pattern {
    set value [draw]
    for {set k 0} {$k < $::eco_draw_bits} {incr k} {
      set class [expr {$k % $classes}]
      if {$class < $count + 2} {
        set wanted [expr {$class == $index ? !$bit : $bit}]
        set value [expr {($value & ~(1 << $k)) | ($wanted << $k)}]
      }
    }
    set ::eco_sources(reg:$name) [expr {$value & $::eco_draw_mask}]
    incr index
  }
  array unset ::eco_values
}

# True output value of a register by instance name
proc register_value {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return [source_value reg:$name]
}

# Nets in the fan-out of some registers or ports, a few cells deep, that carry a given
# value or its complement, each as net and polarity (1 true, 0 complement)
proc nets_with_value {value starts depth} {
  set front {}
  foreach start $starts {
    set inst [$::eco_block findInst $start]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [$iterm getNet]
        }
      }
    } else {
      set bterm [$::eco_block findBTerm $start]
      if {$bterm eq "NULL"} {
        error "eco: no register or port $start"
      }
      lappend front [$bterm getNet]
    }
  }
  set complement [expr {~$value & $::eco_draw_mask}]
  set seen {}
  set found {}
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set net_value [net_value $net]
      if {$net_value == $value} {
        lappend found [list $net 1]
      } elseif {$net_value == $complement} {
        lappend found [list $net 0]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Centre of a net's pins, in database units
proc net_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
}

# Distance from a point to the nearest pin of a net, the length of a branch to it
proc branch_length {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [expr {$best eq "" ? 1e12 : $best}]
}

# The net with the shortest branch from a point that carries a value in the polarity
# asked, and that length. A net with wire on the layer below the change is taken only
# where no other carries the value: it gains a branch, and the check after routing holds
# its wire on that layer.
proc tap_net {what value starts polarity x y {depth 6}} {
  set clean ""
  set low ""
  foreach entry [nets_with_value $value $starts $depth] {
    lassign $entry net sense
    if {$sense != $polarity || [dict exists $::eco_avoided_nets [$net getName]]} {
      continue
    }
    set distance [branch_length $net $x $y]
    if {[dict exists [wire_layers $net] $::env(ECO_BELOW_LAYER)]} {
      if {$low eq "" || $distance < [lindex $low 1]} {
        set low [list $net $distance]
      }
    } elseif {$clean eq "" || $distance < [lindex $clean 1]} {
      set clean [list $net $distance]
    }
  }
  set best [expr {$clean ne "" ? $clean : $low}]
  if {$best ne ""} {
    puts [format "eco: %s%s on net %s, branch %.1f um%s" [expr {$polarity ? "" : "~"}] $what [[lindex $best 0] getName] \
      [expr {[lindex $best 1] / double($::eco_unit)}] [expr {$clean eq "" ? ", which has $::env(ECO_BELOW_LAYER) wire" : ""}]]
  }
  return $best
}

# A net with a value in the polarity asked. A net that carries it within reach of the
# point is tapped. Otherwise a spare buffer, or an inverter for the complement, beside the
# driver of the nearest carrying net takes the value with a short branch and drives the
# long way, so that no existing path gets the load of a long branch.
proc tap_or_invert {what value starts polarity x y} {
  set reach [expr {$::env(ECO_TAP_REACH) * $::eco_unit}]
  set direct [tap_net $what $value $starts $polarity $x $y]
  if {$direct ne "" && [lindex $direct 1] <= $reach} {
    return [lindex $direct 0]
  }
  set other [tap_net $what $value $starts [expr {!$polarity}] $x $y]
  if {$direct ne "" && ($other eq "" || [lindex $direct 1] <= [lindex $other 1] + $reach)} {
    set source [lindex $direct 0]
    set kind buf
  } elseif {$other ne ""} {
    set source [lindex $other 0]
    set kind inv
  } else {
    error "eco: no net carries $what near its registers"
  }
  set sx $x
  set sy $y
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [inst_centre [$iterm getInst]] sx sy
    }
  }
  set driver [lindex [take_spares $kind $sx $sy] 0]
  connect $driver A $source
  regsub -all {[^A-Za-z0-9]+} $what _ name
  set net [drive $driver eco_${name}_[expr {$polarity ? "true" : "inverse"}]]
  puts "eco: [$driver getName] drives $what from [$source getName]"
  return $net
}

# Edits are planned first and made together: pins come off the tie nets before the
# routing session opens, and the rest are made inside it
set eco_plan {}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  lappend ::eco_plan [list $iterm $net]
  if {[string match spare_* [$inst getName]] && [lsearch -exact $::eco_used_spares $inst] < 0} {
    lappend ::eco_used_spares $inst
  }
}

# Output of a spare on a new net of a given name
proc drive {inst name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::eco_block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $inst [[$iterm getMTerm] getName] $net
      return $net
    }
  }
  error "eco: [$inst getName] has no output"
}

# Wire of a net as a list of items: a via with its place, or a segment with its box
proc wire_items {net} {
  set items {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend items [list via $via [$shape getViaXY] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
        [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] "[$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"]
    } else {
      set layer [$shape getTechLayer]
      lappend items [list segment $layer {} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
        [list [$layer getName]] "[$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"]
    }
  }
  return $items
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Write a net's wire anew from items, each a path of its own
proc write_wire {net items} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    lassign $item kind object place box
    lassign $box x0 y0 x1 y1
    if {$kind eq "via"} {
      $encoder newPath [$object getBottomLayer] ROUTED
      $encoder addPoint {*}$place
      $encoder addTechVia $object
      continue
    }
    $encoder newPath $object ROUTED
    if {min($x1 - $x0, $y1 - $y0) != [$object getWidth] || $x1 - $x0 == $y1 - $y0} {
      # A patch goes in as a rectangle: a wire of zero length would be read as a fault
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      $encoder addPoint $cx $cy
      $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
    } elseif {$x1 - $x0 >= $y1 - $y0} {
      set half [expr {($y1 - $y0) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      $encoder addPoint [expr {$x0 + $half}] $y
      $encoder addPoint [expr {$x1 - $half}] $y
    } else {
      set half [expr {($x1 - $x0) / 2}]
      set x [expr {($x0 + $x1) / 2}]
      $encoder addPoint $x [expr {$y0 + $half}]
      $encoder addPoint $x [expr {$y1 - $half}]
    }
  }
  $encoder end
}

# Take pins off a tie net with only the wire that led to them: the vias on the pins and
# the stubs that then end nowhere. The router would otherwise route the whole tie net
# again, and its wire on the layer below the change with it.
proc detach_from_tie {net iterms} {
  set below $::env(ECO_BELOW_LAYER)
  set items [wire_items $net]
  set count [llength $items]
  set detached {}
  foreach iterm $iterms {
    lappend detached [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] [[$iterm getBBox] xMax] [[$iterm getBBox] yMax]]
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $iterms $iterm] < 0} {
      set box [$iterm getBBox]
      lappend terminals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Items that touch one another on a shared layer
  for {set i 0} {$i < $count} {incr i} {
    set links($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] kind object place box layers
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] other_kind other_object other_place other_box other_layers
      set shared 0
      foreach layer $layers {
        if {$layer in $other_layers} {
          set shared 1
        }
      }
      if {$shared && [boxes_touch $box $other_box]} {
        lappend links($i) $j
        lappend links($j) $i
      }
    }
  }

  # Remove what lands on the detached pins, then every item left with one link and no pin
  set removed {}
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] kind object place box layers
    if {$below ni $layers} {
      continue
    }
    foreach pin $detached {
      if {[boxes_touch $box $pin]} {
        if {$kind ne "via"} {
          error "eco: [$net getName] has $below wire on a pin that is to come off it"
        }
        dict set removed $i 1
        lappend queue {*}$links($i)
      }
    }
  }
  while {[llength $queue]} {
    set i [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $removed $i]} {
      continue
    }
    lassign [lindex $items $i] kind object place box layers
    set pinned 0
    if {$below in $layers} {
      foreach pin $terminals {
        if {[boxes_touch $box $pin]} {
          set pinned 1
        }
      }
    }
    set alive 0
    foreach j $links($i) {
      if {![dict exists $removed $j]} {
        incr alive
      }
    }
    if {!$pinned && $alive <= 1} {
      if {$below in $layers && $kind ne "via"} {
        error "eco: taking pins off [$net getName] would remove $below wire"
      }
      dict set removed $i 1
      lappend queue {*}$links($i)
    }
  }

  # Shorten a kept segment that ran on to a removed item, so that it ends at its last
  # contact and leaves no dead end
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] kind object place box layers text
    if {$kind ne "segment" || [dict exists $removed $i]} {
      continue
    }
    set lost 0
    set contacts {}
    set half_width [expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) / 2}]
    foreach j $links($i) {
      if {[dict exists $removed $j]} {
        set lost 1
      } elseif {[lindex $items $j 0] eq "via"} {
        # a via counts at its centre, where the wire would end on it
        lassign [lindex $items $j 2] vx vy
        lappend contacts [list [expr {$vx - $half_width}] [expr {$vy - $half_width}] \
          [expr {$vx + $half_width}] [expr {$vy + $half_width}]]
      } else {
        lappend contacts [lindex $items $j 3]
      }
    }
    if {!$lost || ![llength $contacts] || $below in $layers} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set low ""
    set high ""
    foreach contact $contacts {
      lassign $contact cx0 cy0 cx1 cy1
      set from [expr {$horizontal ? max($cx0, $x0) : max($cy0, $y0)}]
      set to [expr {$horizontal ? min($cx1, $x1) : min($cy1, $y1)}]
      if {$low eq "" || $from < $low} {
        set low $from
      }
      if {$high eq "" || $to > $high} {
        set high $to
      }
    }
    set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    if {$high - $low < $width} {
      continue
    }
    if {$horizontal} {
      set box [list $low $y0 $high $y1]
    } else {
      set box [list $x0 $low $x1 $high]
    }

    # What lies within one other segment of the layer is dropped
    set covered 0
    foreach j $links($i) {
      lassign [lindex $items $j] other_kind other_object other_place other_box other_layers
      lassign $other_box ox0 oy0 ox1 oy1
      if {$other_kind eq "segment" && ![dict exists $removed $j] && $other_layers eq $layers
          && $ox0 <= [lindex $box 0] && $oy0 <= [lindex $box 1] && $ox1 >= [lindex $box 2] && $oy1 >= [lindex $box 3]} {
        set covered 1
      }
    }
    if {$covered} {
      dict set removed $i 1
      continue
    }
    lset items $i 3 $box
    lset items $i 5 "[lindex $layers 0] [join $box { }]"
  }

  # Write the rest back, and check that exactly the removed items went
  set kept {}
  set expected {}
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $removed $i]} {
      lappend kept [lindex $items $i]
      lappend expected [lindex $items $i 5]
    }
  }
  write_wire $net $kept
  if {[wire_text $net] ne [lsort $expected]} {
    error "eco: the wire of [$net getName] could not be written back as it was"
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept_touch
  }
  dict set ::eco_trimmed_nets [$net getName] [wire_text $net]
  puts [format "eco: %d pins off %s, %d of its %d wire items removed" [llength $iterms] [$net getName] [dict size $removed] $count]
}

# Split the long reach of a planned net with spare buffers on the way, so that no input
# beyond the repeat reach of its driver sees a slow slew. Loads within reach stay on
# the driver, the far ones move to the last buffer.
proc repeat_far_loads {} {
  set reach [expr {$::env(ECO_REPEAT_REACH) * $::eco_unit}]
  set drivers {}
  set loads {}
  set index 0
  foreach step $::eco_plan {
    lassign $step iterm net
    if {[$iterm isOutputSignal]} {
      dict set drivers [$net getName] [list [$iterm getInst] $net]
    } else {
      dict lappend loads [$net getName] $index
    }
    incr index
  }
  dict for {name entry} $drivers {
    lassign $entry driver net
    if {![dict exists $loads $name]} {
      continue
    }
    lassign [inst_centre $driver] dx dy
    set far {}
    set sum_x 0
    set sum_y 0
    set longest 0
    foreach index [dict get $loads $name] {
      lassign [inst_centre [[lindex $::eco_plan $index 0] getInst]] lx ly
      set distance [expr {hypot($lx - $dx, $ly - $dy)}]
      if {$distance > $reach} {
        lappend far $index
        set sum_x [expr {$sum_x + $lx}]
        set sum_y [expr {$sum_y + $ly}]
        set longest [expr {max($longest, $distance)}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set tx [expr {$sum_x / [llength $far]}]
    set ty [expr {$sum_y / [llength $far]}]
    set stages [expr {int(ceil($longest / double($reach)))}]
    set source $net
    for {set k 1} {$k < $stages} {incr k} {
      set bx [expr {round($dx + ($tx - $dx) * $k / double($stages))}]
      set by [expr {round($dy + ($ty - $dy) * $k / double($stages))}]
      set buffer [lindex [take_spares buf $bx $by] 0]
      connect $buffer A $source
      set source [drive $buffer ${name}_repeated$k]
    }
    foreach index $far {
      lset ::eco_plan $index 1 $source
    }
    puts [format "eco: %s reaches %d pins %.1f um away through %d spare buffers" $name [llength $far] \
      [expr {$longest / double($::eco_unit)}] [expr {$stages - 1}]]
  }
}

# Make the planned edits: pins off the tie nets, then a routing session for the rest
proc apply_plan {} {
  set ties {}
  foreach step $::eco_plan {
    lassign $step iterm net
    set old [$iterm getNet]
    if {$old ne "NULL" && [string match spare_*_low [$old getName]]} {
      dict lappend ties [$old getName] $iterm
    }
  }
  dict for {name iterms} $ties {
    detach_from_tie [$::eco_block findNet $name] $iterms
  }

  global_route -start_incremental -allow_congestion
  foreach step $::eco_plan {
    lassign $step iterm net
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old eq $net} {
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
      lappend ::eco_changed_nets $old
      $iterm disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend ::eco_changed_nets $net
  }
}

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers by their name without the suffix that synthesis gives the cell
proc register {name} {
  if {![info exists ::eco_registers]} {
    foreach inst [$::eco_block getInsts] {
      if {[[$inst getMaster] isSequential]} {
        regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} base
        set ::eco_registers($base) [$inst getName]
      }
    }
  }
  if {![info exists ::eco_registers($name)]} {
    error "eco: no register $name"
  }
  return $::eco_registers($name)
}

# Input pins of logic that a register's value reaches through buffers and inverters,
# scan inputs aside, each as pin, net and the net's polarity
proc register_loads {name} {
  set found [nets_with_value [register_value $name] [list $name] 4]
  set carriers {}
  foreach entry $found {
    dict set carriers [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set loads {}
  foreach entry $found {
    lassign $entry net sense
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      set carries 0
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $carriers [[$output getNet] getName]]} {
          set carries 1
        }
      }
      if {!$carries} {
        lappend loads [list $iterm $net $sense]
      }
    }
  }
  return $loads
}

# Signature of every net's wire, and of every cell's master and place, to tell afterwards
# what changed
proc wire_signatures {} {
  set signatures {}
  foreach inst [$::eco_block getInsts] {
    dict set signatures cell:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set signatures [$net getName] [wire_text $net]
    }
  }
  return $signatures
}

# Route the changed nets on the layers allowed, then hold the rest of the layout to its start
proc route_changes {before} {
  set names {}
  foreach net $::eco_changed_nets {
    if {![catch {$net getName} name] && [$::eco_block findNet $name] ne "NULL"} {
      dict set names $name 1
    }
  }
  puts "eco: routing [dict size $names] changed nets on $::env(ECO_MIN_LAYER) to $::env(ECO_MAX_LAYER)"
  set_net_routing -layers $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) [get_nets [dict keys $names]]

  # Hold every other net where it is while the changed ones are routed. A tie net that
  # lost pins may give way on the upper layers, and the check below holds its wire on
  # the layer below, unless an earlier attempt moved that.
  set held {}
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $names [$net getName]]
        && !([dict exists $::eco_trimmed_nets [$net getName]] && ![dict exists $::eco_held_ties [$net getName]])
        && ![$net isDoNotTouch]} {
      lappend held [list $net [$net getWireType]]
      $net setDoNotTouch 1
      $net setWireType FIXED
    }
  }
  global_route -end_incremental
  set messages $::env(RESULTS_DIR)/eco_route_messages.log
  log_begin $messages
  set failed [catch {detailed_route {*}[tool_options eco_detailed_route]} result]

  # A further call goes on from the wires of the first where it left violations
  for {set round 0} {!$failed && $round < 2 && [detailed_route_num_drvs] > 0} {incr round} {
    puts "eco: [detailed_route_num_drvs] router violations left, routing on"
    set failed [catch {detailed_route {*}[tool_options eco_detailed_route]} result]
  }
  log_end
  foreach entry $held {
    lassign $entry net type
    $net setDoNotTouch 0
    $net setWireType $type
  }
  set faults [route_faults $messages]
  if {$failed} {
    if {![llength [dict get $faults shut]]} {
      error $result
    }
    return [list shut [dict get $faults shut]]
  }

  # Spares next to violations that the router could not close are set aside
  if {[detailed_route_num_drvs] > 0} {
    set near {}
    foreach place [dict get $faults places] {
      lassign $place x0 y0 x1 y1
      foreach inst $::eco_used_spares {
        set box [$inst getBBox]
        set margin [expr {3 * $::eco_unit}]
        if {[boxes_touch [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] \
              [list [expr {round($x0 * $::eco_unit)}] [expr {round($y0 * $::eco_unit)}] \
                [expr {round($x1 * $::eco_unit)}] [expr {round($y1 * $::eco_unit)}]]]} {
          dict set near [$inst getName] 1
        }
      }
    }
    if {![dict size $near]} {
      error "eco: [detailed_route_num_drvs] router violations left away from the spares"
    }
    return [list shut [dict keys $near]]
  }

  # Every other net keeps its wire, and no net gains or loses wire on the layer below
  set after [wire_signatures]
  set cells {}
  dict for {name text} $after {
    if {[string match cell:* $name] && (![dict exists $before $name] || [dict get $before $name] ne $text)} {
      lappend cells [string range $name 5 end]
    }
  }
  if {[llength $cells] || [llength [dict keys $after cell:*]] != [llength [dict keys $before cell:*]]} {
    error "eco: the route changed, added or removed cells, first [lrange $cells 0 4]"
  }
  set moved {}
  set low {}
  dict for {name text} $after {
    if {[string match cell:* $name]} {
      continue
    }
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    if {$text eq $old} {
      continue
    }
    if {![dict exists $names $name] && ![dict exists $::eco_trimmed_nets $name]} {
      lappend moved $name
    }
    set old_low [lsearch -all -inline -glob $old "$::env(ECO_BELOW_LAYER) *"]
    set new_low [lsearch -all -inline -glob $text "$::env(ECO_BELOW_LAYER) *"]
    if {$old_low ne $new_low} {
      lappend low $name
    }
  }
  foreach name [lrange $moved 0 9] {
    set old [dict get $before $name]
    set text [dict get $after $name]
    set lost [llength [lmap a $old {expr {[lsearch -exact $text $a] < 0 ? $a : [continue]}}]]
    set gained [lmap a $text {expr {[lsearch -exact $old $a] < 0 ? $a : [continue]}}]
    puts "eco: moved $name: [llength $old] items, $lost lost, gained [lrange $gained 0 3]"
  }
  if {[llength $moved]} {
    error "eco: the router changed the wires of [llength $moved] nets that the change does not touch, first [lrange $moved 0 4]"
  }
  set ties {}
  set taps {}
  foreach name $low {
    if {[dict exists $::eco_held_ties $name]} {
      error "eco: net $name changed on $::env(ECO_BELOW_LAYER)"
    } elseif {[dict exists $::eco_trimmed_nets $name]} {
      lappend ties $name
    } else {
      lappend taps $name
    }
  }
  if {[llength $ties]} {
    return [list ties $ties]
  }
  if {[llength $taps]} {
    return [list taps $taps]
  }

  # Wire of each changed net
  foreach name [lsort [dict keys $names]] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::eco_unit)}]
    puts [format "eco: net %s, %d pins, %.1f um, %s" $name [llength [$net getITerms]] $length [wire_layers $net]]
  }
  return {}
}

# Spares whose pins the router found no way into, and places of the violations it left,
# from the messages of a route, where the layout tool tells them
proc route_faults {messages} {
  if {[llength [info procs ::hook_route_faults]]} {
    return [::hook_route_faults $messages]
  }
  return {shut {} places {}}
}

# Take a routing attempt back where the layout tool can
proc trial_begin {} {
  if {![llength [info procs ::hook_trial_begin]]} {
    error "eco: this layout tool cannot take an attempt back"
  }
  ::hook_trial_begin
}

proc trial_end {keep} {
  ::hook_trial_end $keep
}

# Plan, edit and route a change with every other net held. A spare whose pins the held
# wires shut in is set aside, a tie net whose wire below moved is held as well, a tapped
# net whose wire below moved is tapped no more, and the change is planned again.
proc make_change {plan before attempts} {
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set ::eco_plan {}
    set ::eco_changed_nets {}
    set ::eco_trimmed_nets {}
    set ::eco_used_spares {}
    unset -nocomplain ::eco_groups
    trial_begin
    $plan
    repeat_far_loads
    apply_plan
    set result [route_changes $before]
    if {![llength $result]} {
      trial_end 1
      return
    }
    trial_end 0
    lassign $result why names
    foreach name $names {
      switch $why {
        shut { dict set ::eco_excluded $name 1 }
        ties { dict set ::eco_held_ties $name 1 }
        taps { dict set ::eco_avoided_nets $name 1 }
      }
    }
    switch $why {
      shut { puts "eco: attempt $attempt could not route the pins of [join $names {, }] past the held wires; planning again without them" }
      ties { puts "eco: attempt $attempt changed the $::env(ECO_BELOW_LAYER) wire of [join $names {, }]; holding them next time" }
      taps { puts "eco: attempt $attempt changed the $::env(ECO_BELOW_LAYER) wire of [join $names {, }]; taking their values elsewhere next time" }
    }
  }
  error "eco: no routable choice of spares in $attempts attempts"
}

# Spares in use, with their connections
proc report_spares {} {
  foreach inst $::eco_used_spares {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    lassign [inst_centre $inst] x y
    puts [format "eco: spare %s %s at %.2f %.2f: %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($::eco_unit)}] [expr {$y / double($::eco_unit)}] [join $pins " "]]
  }
}
