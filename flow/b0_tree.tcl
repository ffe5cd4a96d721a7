# Clock trees of revision B0, on a placement kept out of the closed end of the channel
# between the tag-bit cache's way 3 tag macro and bank 0's data macro

# That channel is closed at the top by way 3's line macro, and its one M5 strap of each
# rail is fed from M8 only up to about 26 um, so that the cells at its closed end drew the
# layout's static drop over the limit (a cluster of clock buffers and gates there read
# 3.05% on VDD and 3.39% on VSS). A hard placement blockage over the closed end, between
# the rows' fixed end cells, moves the cells there out before the tree is built, and keeps
# the tree's cells, the later repairs and the fill out of it.
proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  foreach name {x1 y1 x2 y2} {
    set $name [expr {round([set $name] * $unit)}]
  }

  # Narrow the box to lie between the fixed cells at the rows' ends
  set moved 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} {
      continue
    }
    if {[$inst isFixed]} {
      if {[$box xMin] + [$box xMax] < $x1 + $x2} {
        set x1 [expr {max($x1, [$box xMax])}]
      } else {
        set x2 [expr {min($x2, [$box xMin])}]
      }
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      incr moved
    }
  }
  if {$x2 <= $x1 || $y2 <= $y1} {
    error "keep-out: no room left between the fixed cells"
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  detailed_placement

  # Nothing may stay inside
  set left 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 && ![$inst isFixed]} {
      incr left
    }
  }
  if {$left} {
    error "keep-out: $left cells still inside"
  }
  puts [format "keep-out: %.3f %.3f %.3f %.3f um, %d cells moved out" \
    [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}] [expr {$x2 / double($unit)}] \
    [expr {$y2 / double($unit)}] $moved]
}

# B0's tree stage, with the keep-out, where B0_KEEPOUT gives one (x1 y1 x2 y2 in um),
# laid as soon as the stage has read the placement
rename source ::b0_read_script
proc source {args} {
  uplevel 1 [list ::b0_read_script {*}$args]
  if {[file tail [lindex $args end]] eq "setup.tcl" && ![info exists ::b0_keep_out_laid]} {
    set ::b0_keep_out_laid 1
    if {[llength $::env(B0_KEEPOUT)] == 4} {
      keep_out {*}$::env(B0_KEEPOUT)
    } elseif {[llength $::env(B0_KEEPOUT)]} {
      error "keep-out: B0_KEEPOUT needs x1 y1 x2 y2, not '$::env(B0_KEEPOUT)'"
    } else {
      puts "keep-out: none"
    }
  }
}
source $::env(FLOW_DIR)/b0_cts.tcl
