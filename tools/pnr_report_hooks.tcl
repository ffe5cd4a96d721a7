# Layout tool hooks of the report sessions

source [file join [file dirname [info script]] pnr_late_hooks.tcl]

# A report reads the final layout, where the unread input ahb_htrans[0] is an open end
proc hook_end_final_report {} {
  check_run {placement power_grid clocked routed}
}

# A report of failing paths ends on the checks that do not judge timing
proc hook_end_failing_paths {wires} {
  if {$wires eq "routed"} {
    check_run {placement power_grid clocked routed}
  } else {
    check_run {placement power_grid clocked}
  }
}
