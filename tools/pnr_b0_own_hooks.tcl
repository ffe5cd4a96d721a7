# Layout tool hooks of revision B0 beyond those that C0 shares

source [file join [file dirname [info script]] pnr_b0_hooks.tcl]
source $::env(FLOW_DIR)/b0_clock_pins.tcl
source $::env(FLOW_DIR)/b0_channel.tcl

# Register clock pins over the slew limit, where one is set, get buffers of their own, ahead of B0's repair
# on extracted wires
rename hook_repair_routed hook_repair_routed_shared
proc hook_repair_routed {setup_margin hold_margin rules} {
  # More feeds for the supply straps' closed ends in a box, where one is set, and registers
  # far from their leaves moved to them, where a limit is set; the wires that these touch
  # are routed again
  if {[llength $::env(B0_FEED_BOX)] || $::env(B0_CLOCK_PIN_MOVE) > 0} {
    global_route -start_incremental
    set nets {}
    if {[llength $::env(B0_FEED_BOX)]} {
      set nets [nets_across [feed_strap_ends {*}$::env(B0_FEED_BOX)] 200]
      puts "feed: [llength $nets] signal nets cross the new via stacks"
    }
    if {$::env(B0_CLOCK_PIN_MOVE) > 0} {
      lappend nets {*}[move_far_clock_sinks $::env(B0_CLOCK_PIN_MOVE)]
    }
    route_changes $nets $rules
  }
  if {$::env(B0_CLOCK_PIN_SLEW) > 0} {
    buffer_slow_clock_pins $::env(B0_CLOCK_PIN_SLEW) $::env(B0_CLOCK_PIN_CELL) $rules
  }
  hook_repair_routed_shared $setup_margin $hold_margin $rules
}

# The tree builder's further options, with a bound on the span of each leaf's registers
# where one is set (B0_CLOCK_SPAN, um, or 0 for none)
rename hook_options hook_options_shared
proc hook_options {command} {
  set options [hook_options_shared $command]
  if {$command eq "clock_tree_synthesis" && $::env(B0_CLOCK_SPAN) > 0} {
    lappend options -sink_clustering_max_diameter $::env(B0_CLOCK_SPAN)
  }
  return $options
}
