# Clock trees of revision C0

# B0's tree stage, with the scan hops' buffers taken out ahead of the chains' reordering.
# The reordering drops every buffer of the old hops itself, but it can destroy one cell
# twice when one hop's buffers drive another's, and C0's netlist has such hops. Once the
# hops run straight from flop to flop, it has nothing left to remove.
proc drop_scan_hop_buffers {} {
  set block [ord::get_db_block]
  set dropped {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [scan_source $inst] source buffers
    if {$source eq "" || ![llength $buffers] || ![regexp {^SDFH} [[$source getMaster] getName]]} {
      continue
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$source findITerm QN] getNet]
    lappend dropped {*}$buffers
  }

  # remove the cells that now drive nothing, each once
  set removed 0
  set pending [lsort -unique $dropped]
  while {[llength $pending]} {
    set again {}
    foreach inst $pending {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        lappend again $inst
        continue
      }
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
    if {[llength $again] == [llength $pending]} {
      break
    }
    set pending $again
  }
  puts "scan: $removed buffers of scan hops removed ahead of the reordering, [llength $pending] still driving"
}

# Read B0's stage, taking out the hops' buffers each time the chains are reordered
rename source ::c0_read_script
proc source {args} {
  uplevel 1 [list ::c0_read_script {*}$args]
  if {[llength [info procs ::reorder_chains_by_leaf]] && ![llength [info procs ::b0_reorder_chains_by_leaf]]} {
    rename ::reorder_chains_by_leaf ::b0_reorder_chains_by_leaf
    proc ::reorder_chains_by_leaf {} {
      drop_scan_hop_buffers
      return [::b0_reorder_chains_by_leaf]
    }
  }
}
source $::env(FLOW_DIR)/b0_cts.tcl
