# Macro roles and legality

# The check lane that reads a macro's outputs within a few gates, or nothing
proc macro_lane {inst} {
  set hits [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set reader [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen $reader] || [[$reader getMaster] isBlock]} {
          continue
        }
        dict set seen $reader 1
        if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$reader getName] -> lane]} {
          dict incr hits $lane
          continue
        }
        foreach out [$reader getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {![dict size $hits]} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $hits] 0]
}

# The index that tells apart instances of one kind, found in their names
proc name_indexes {insts} {
  set tokens {}
  foreach inst $insts {
    lappend tokens [regexp -all -inline {\d+} [$inst getName]]
  }
  set count [llength $insts]
  set width [tcl::mathfunc::min {*}[lmap t $tokens {llength $t}]]
  for {set position 0} {$position < $width} {incr position} {
    set values [lmap t $tokens {scan [lindex $t $position] %d}]
    if {[llength [lsort -unique $values]] == $count} {
      set ranked [lsort -integer $values]
      return [lmap v $values {lsearch -exact $ranked $v}]
    }
  }
  # fall back to name order
  set order [lsort [lmap inst $insts {$inst getName}]]
  return [lmap inst $insts {lsearch -exact $order [$inst getName]}]
}

# Roles of the twelve macros, found by master and connectivity
proc macro_roles {} {
  set block [ord::get_db_block]
  set by_master [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend by_master [[$inst getMaster] getName] $inst
    }
  }
  set roles [dict create]

  # Capability-cache macros feed the check lanes, and a macro's lane is its bank
  set lines {}
  foreach master {fakeram_256x128 fakeram_256x64} kind {data tag} {
    foreach inst [dict get $by_master $master] {
      set lane [macro_lane $inst]
      if {$lane ne ""} {
        set role bank${lane}_$kind
        if {[dict exists $roles $role]} {
          error "macros: [$inst getName] and [[dict get $roles $role] getName] both feed lane $lane"
        }
        dict set roles $role $inst
      } elseif {$kind eq "tag"} {
        lappend lines $inst
      } else {
        error "macros: [$inst getName] feeds no check lane"
      }
    }
  }

  # Tag-bit ways, paired by the index in their names
  set tags [dict get $by_master fakeram7_256x32]
  foreach inst $lines way [name_indexes $lines] {
    dict set roles way${way}_line $inst
  }
  foreach inst $tags way [name_indexes $tags] {
    dict set roles way${way}_tag $inst
  }
  if {[dict size $roles] != 12} {
    error "macros: found roles [lsort [dict keys $roles]]"
  }
  return $roles
}

# Legal macros: placed, fixed, inside the core, apart, upright pins and clear channels
proc check_macros {allowed min_channel} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro fault: $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$inst getOrient] ni $allowed} {
      puts "macro fault: $name is turned [$inst getOrient]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro fault: $name lies outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macro fault: $name overlaps [$other getName]"
        incr faults
      }
    }

    # Pins stand on the west edge in R0 and MX, on the east edge in MY and R180
    set facing_east [expr {[$inst getOrient] in {MY R180}}]
    if {$facing_east} {
      set edge [$box xMax]
      set limit [$core xMax]
    } else {
      set edge [$box xMin]
      set limit [$core xMin]
    }
    set clear [expr {abs($limit - $edge)}]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} {
        continue
      }
      if {$facing_east && [$obox xMin] >= $edge} {
        set clear [expr {min($clear, [$obox xMin] - $edge)}]
      } elseif {!$facing_east && [$obox xMax] <= $edge} {
        set clear [expr {min($clear, $edge - [$obox xMax])}]
      }
    }
    if {$clear < $min_channel * $unit} {
      puts [format "macro fault: %s has %.2f um in front of its pins" $name [expr {double($clear) / $unit}]]
      incr faults
    }
  }
  if {$faults} {
    error "macros: $faults faults"
  }
  puts "macros: [llength $macros] legal"
}
