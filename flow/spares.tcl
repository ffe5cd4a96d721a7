# Spare-cell groups

source $::env(FLOW_DIR)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set x_min [expr {[$core xMin] / double($unit)}]
set x_max [expr {[$core xMax] / double($unit)}]
set y_min [expr {[$core yMin] / double($unit)}]
set y_max [expr {[$core yMax] / double($unit)}]

# Cell area of the logic, without taps and macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  }
}

# Centre of the cells whose names match a pattern
proc centre_of {pattern} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      incr count
    }
  }
  if {!$count} {
    error "spares: no cells match $pattern"
  }
  puts [format "spares: %d cells match %s" $count $pattern]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Group sites: two rows at a quarter and three quarters of the core height
set sites {}
set per_row [expr {int(ceil(($x_max - $x_min) / $::env(SPARE_PITCH)))}]
set step [expr {($x_max - $x_min) / $per_row}]
foreach row {0 1} fraction {0.25 0.75} {
  set y [expr {$y_min + $fraction * ($y_max - $y_min)}]
  for {set k 0} {$k < $per_row} {incr k} {
    lappend sites row${row}_$k [list [expr {$x_min + ($k + 0.5) * $step}] $y]
  }
}

# Beside each lane's commit stage and beside the error log
foreach lane {0 1} {
  lappend sites lane$lane [centre_of "^g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\.s4_"]
}
lappend sites errlog [centre_of {(^|\.)u_errlog\.}]

# Move a site out of the macros and their halos, to the nearest clear side
proc blocked {x y macros} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x > [$box xMin] / double($unit) - 3.0 && $x < [$box xMax] / double($unit) + 3.0
        && $y > [$box yMin] / double($unit) - 3.0 && $y < [$box yMax] / double($unit) + 3.0} {
      return 1
    }
  }
  return 0
}

proc clear_of_macros {x y macros} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set candidates [list [list 0.0 $x $y]]
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($unit) - 3.1}]
    set right [expr {[$box xMax] / double($unit) + 3.1}]
    set bottom [expr {[$box yMin] / double($unit) - 3.1}]
    set top [expr {[$box yMax] / double($unit) + 3.1}]
    foreach point [list [list $left $y] [list $right $y] [list $x $bottom] [list $x $top]] {
      lassign $point cx cy
      lappend candidates [list [expr {hypot($cx - $x, $cy - $y)}] $cx $cy]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cx cy
    if {![blocked $cx $cy $macros]} {
      return [list $cx $cy]
    }
  }
  error "spares: no clear site near $x $y"
}

# Cells of each group, the list repeated until the group holds its share
set group_count [expr {[llength $sites] / 2}]
set group_area [expr {$::env(SPARE_SHARE) * $cell_area / $group_count}]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set clock_net [$block findNet clk_core]
set spare_area 0.0
set flop_count 0
foreach {group site} $sites {
  lassign [clear_of_macros {*}$site $macros] x y
  set location [list [expr {round($x * $unit)}] [expr {round($y * $unit)}]]

  # Tie cell that holds every input low
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net

  set area 0.0
  set k 0
  while {$area < $group_area} {
    set master_name [lindex $::env(SPARE_CELLS) [expr {$k % [llength $::env(SPARE_CELLS)]}]]
    set master [$db findMaster $master_name]
    set kind [lindex [split $master_name _] 0]
    set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$k]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]

    # Flops stay free for the tree builder and for repair
    if {[string match SDF* $master_name]} {
      incr flop_count
    } else {
      set_dont_touch [get_cells [$inst getName]]
    }
    incr k
  }
  set_dont_touch [get_cells [$tie getName]]
  set spare_area [expr {$spare_area + $area}]
  puts [format "spares: group %s at %.1f %.1f um, %d cells, %.2f um2" $group $x $y $k $area]
}
puts [format "spares: %d groups, %.1f um2 of %.1f um2 of cells (%.2f%%), %d flops" $group_count \
  $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}] $flop_count]

# Legal places and supplies
detailed_placement
global_connect
check_placement -verbose

write_stage spares
