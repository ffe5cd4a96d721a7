# Layout tool hooks from the clock tree on

# From the clock tree on, setup is judged on global routes and at sign-off, and the
# unread input ahb_htrans[0] counts as an open end once the budgets follow the tree
proc hook_end_spares {} {
  check_run {placement power_grid clocked}
}

proc hook_end_cts {} {
  check_run {placement power_grid clocked}
}

proc hook_end_route {} {
  check_run {placement power_grid clocked routed}
}

proc hook_end_final {} {
  check_run {placement power_grid clocked routed route_violations}
}

proc hook_end_eco {} {
  check_run {placement power_grid clocked routed}
}

# Timing repair on the routed design: the layout tool's own command repairs on extracted
# wires, routes the changes and undoes rounds that lose
proc hook_repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Even out the standing clock trees once the macros hang on them, by skew alone, within
# the limit in ps that the flow gives
proc hook_even_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew -no_timing
}

# Further options of a command in this tool: the tree builder's own bounds on skew and
# on the slew at the registers
proc hook_options {command} {
  switch -- $command {
    clock_tree_synthesis { return [list -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW)] }
  }
  return {}
}

# Extraction: the tool reads the kit's rules first, and extracts for timing
proc hook_extract {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing -ext_model_file $rules
}

# The router's rule check of the standing wires
proc hook_check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Clock nets on the layers by which the tree builder priced them: the router otherwise
# takes short leaf nets onto M2 and M3 despite set_routing_layers -clock
proc hook_clock_layers {layers names} {
  set_net_routing -layers $layers [get_nets $names]
}
