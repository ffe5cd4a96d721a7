# Scan order of revision B0

# Flops of each chain from its head, as ordered by the leaf reorder
proc scan_chains {} {
  set next [dict create]
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [scan_source $inst] source buffers
    if {$source eq ""} {
      continue
    }
    if {[llength $buffers]} {
      error "scan: [$inst getName] is fed through buffers, so the chains were not ordered by leaf"
    }
    if {[regexp {^SDFH} [[$source getMaster] getName]]} {
      dict set next [$source getName] $inst
    } elseif {[regexp {^scan_in_gate_} [$source getName]]} {
      lappend heads $inst
    }
  }
  set chains {}
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    lappend chains $chain
  }
  return $chains
}

# Put the runs of flops that share a clock leaf in each chain in order of falling clock
# arrival, in steps of the bucket (ps at SS), and by their place in the chain within a
# step. A hop then goes from a leaf that is clocked later to one clocked no later than
# about a bucket after it, so that few hops between leaves need a hold buffer. A chain
# keeps its flops, its first flop and its last.
proc order_chains_by_arrival {bucket} {
  set hops 0
  set late_hops_before 0
  set late_hops_after 0
  foreach chain [scan_chains] {
    set count [llength $chain]
    if {$count < 3} {
      continue
    }
    set runs {}
    set run {}
    set leaf ""
    foreach flop [lrange $chain 1 end-1] {
      set flop_leaf [[[$flop findITerm CLK] getNet] getName]
      if {$flop_leaf ne $leaf && [llength $run]} {
        lappend runs $run
        set run {}
      }
      lappend run $flop
      set leaf $flop_leaf
    }
    lappend runs $run
    set keyed {}
    set index 0
    foreach run $runs {
      set arrival [get_property [get_pins [[[lindex $run 0] findITerm CLK] getName]] arrival_max_rise]
      lappend keyed [list [expr {-floor($arrival / $bucket)}] $index $run]
      incr index
    }
    set order [list [lindex $chain 0]]
    foreach item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $item 2]
    }
    lappend order [lindex $chain end]
    if {[llength $order] != $count} {
      error "scan: ordering the chain from [[lindex $chain 0] getName] by arrival lost flops"
    }

    # hops whose capture leaf is clocked more than a bucket after the launch leaf
    foreach sequence [list $chain $order] {
      set late 0
      for {set k 1} {$k < $count} {incr k} {
        set launch [get_property [get_pins [[[lindex $sequence [expr {$k - 1}]] findITerm CLK] getName]] arrival_max_rise]
        set capture [get_property [get_pins [[[lindex $sequence $k] findITerm CLK] getName]] arrival_max_rise]
        if {$capture > $launch + $bucket} {
          incr late
        }
      }
      if {$sequence eq $chain} {
        incr late_hops_before $late
      } else {
        incr late_hops_after $late
      }
    }
    incr hops [expr {$count - 1}]

    for {set k 1} {$k < $count} {incr k} {
      set si [[lindex $order $k] findITerm SI]
      $si disconnect
      $si connect [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
    }
  }
  puts "scan: chains ordered by clock arrival in steps of $bucket ps; of $hops hops, $late_hops_before captured more than a step late before, $late_hops_after after"
}
