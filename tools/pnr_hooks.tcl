# Layout tool hooks

# Checks by which each stage ends under --no-guess, while setup and hold wait for the clock tree
proc hook_end_floorplan {} {
  check_run {power_grid}
}

proc hook_end_scan {} {
  check_run {power_grid}
}

# Cells off their rows leave the rails open until detailed placement
proc hook_end_global {} {
  check_run {clocked}
}

proc hook_end_stitch {} {
  check_run {clocked timed}
}

proc hook_end_place {} {
  check_run {placement power_grid clocked timed}
}

proc hook_end_report {} {
  check_run {placement power_grid clocked timed}
}

# Further options of a command in this tool: the placer's seed, pinned by the flow
proc hook_options {command} {
  switch -- $command {
    global_placement { return [list -random_seed $::env(PLACE_SEED)] }
  }
  return {}
}
