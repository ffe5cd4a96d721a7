# Layout tool hooks of the revision A1 changes

source [file join [file dirname [info script]] pnr_late_hooks.tcl]

# A timing session writes no layout, and the unread input ahb_htrans[0] counts as an
# open end once the budgets follow the tree
proc hook_end_timing {} {
  check_run {clocked}
}

# Each change ends on a routed layout without router violations
proc hook_end_eco_change1 {} {
  check_run {placement power_grid clocked routed route_violations}
}

proc hook_end_eco_change2 {} {
  check_run {placement power_grid clocked routed route_violations}
}

# A routing attempt that can be taken back, wires and all. The router's error for a pin
# without access then leads to another choice of spares.
proc hook_trial_begin {} {
  check_run -handled DRT-0073
  begin_trial
}

proc hook_trial_end {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}

# Spare instances without pin access (DRT-0073, DRT-0074) and the places of the
# violations that a route left, from the route's messages in micrometres
proc hook_route_faults {messages} {
  set shut {}
  set places {}
  set file [open $messages]
  foreach line [split [read $file] \n] {
    if {[regexp {No access point for (spare_[^/ ]+)/} $line -> inst]} {
      dict set shut $inst 1
    }
    if {[regexp {^\s+\d+ at \( ([-0-9.]+) ([-0-9.]+) \) - \( ([-0-9.]+) ([-0-9.]+) \)} $line -> x0 y0 x1 y1]} {
      lappend places [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return [list shut [dict keys $shut] places $places]
}
