# Steps that a layout tool may do in a form of its own
#
# The hook file that the make include names may define hook_options, which gives a
# command's further options in that tool, and hook_extract, hook_check_routes,
# hook_even_clock_trees, hook_repair_routed and hook_clock_layers, which stand in for a whole step.
# Without them the steps run as OpenROAD has them.

# Further options of a command in the layout tool at hand
proc tool_options {command} {
  if {[llength [info procs ::hook_options]]} {
    return [::hook_options $command]
  }
  return {}
}

# Parasitics of the routed wires from the kit's extraction rules
proc extract_wires {rules} {
  if {[llength [info procs ::hook_extract]]} {
    ::hook_extract $rules
  } else {
    extract_parasitics -ext_model_file $rules
  }
}

# The router's rule check of the routed wires, into a report
proc check_routes {report} {
  if {[llength [info procs ::hook_check_routes]]} {
    ::hook_check_routes $report
  } else {
    puts "check_routes: this tool has no rule check of standing wires; $report is not written"
  }
}

# Even out the clock trees that stand, within a skew limit, where the tool can
proc even_clock_trees {max_skew} {
  if {[llength [info procs ::hook_even_clock_trees]]} {
    ::hook_even_clock_trees $max_skew
  } else {
    puts "even_clock_trees: this tool has no command to even out a standing tree; the tree stays as built"
  }
}

# Setup and hold repair on the routed design, with the changed nets routed again
proc repair_routed {setup_margin hold_margin rules} {
  if {[llength [info procs ::hook_repair_routed]]} {
    ::hook_repair_routed $setup_margin $hold_margin $rules
  } else {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route
    extract_wires $rules
  }
}

# Hold every clock net to a range of layers, pin access aside, beyond set_routing_layers
proc keep_clock_layers {layers} {
  if {[llength [info procs ::hook_clock_layers]]} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        lappend names [$net getName]
      }
    }
    ::hook_clock_layers $layers $names
    puts "keep_clock_layers: [llength $names] clock nets held to $layers"
  } else {
    puts "keep_clock_layers: the clock nets keep to set_routing_layers -clock alone"
  }
}
