# C0's clock trees on routed wires

# Lengthen each clock whose mean arrival at SS still lies more than the tolerance (ps)
# before its target once the flavours are restored. C0's hclk tree has a level fewer than
# B0's, and no choice of flavours makes up for it: one buffer of the root's own size after
# the root buffer does. Its nets are routed and extracted at once, so that the repair
# after it times real wires.
proc lengthen_short_trees {cell tolerance rules} {
  set short {}
  foreach {clock target} $::env(B0_MEAN_TARGETS) {
    set mean [mean_arrival [register_clock_pins $clock]]
    puts [format "clock: %s mean arrival %.1f ps on wires, target %.1f ps" $clock $mean $target]
    if {$target - $mean > $tolerance} {
      lappend short $clock
    }
  }
  if {![llength $short]} {
    puts "clock: every tree within $tolerance ps of its target"
    return
  }

  # Add a buffer after each short tree's root buffer
  global_route -start_incremental
  foreach clock $short {
    set root_net [[ord::get_db_block] findNet $clock]
    set root_buffer ""
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set root_buffer [$iterm getInst]
      }
    }
    if {$root_buffer eq ""} {
      error "clock: $clock has no root buffer"
    }
    set branch_net [[$root_buffer findITerm Y] getNet]
    set added [insert_buffer -buffer_cell $cell -net [get_nets [$branch_net getName]] \
      -buffer_name c0_${clock}_lengthen -net_name c0_${clock}_lengthen]
    set added_inst [[ord::get_db_block] findInst [get_full_name $added]]
    [[$added_inst findITerm Y] getNet] setSigType CLOCK
    puts "clock: $clock lengthened by [get_full_name $added] ($cell) after [$root_buffer getName]"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route
  extract_wires $rules
}
