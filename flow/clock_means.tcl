# Mean clock arrivals of a routed layout

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/b0_clocks.tcl
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the mean arrival of each clock at the slow corner, as the layout flow times it
set out [open $::env(CLOCK_MEANS_FILE) w]
puts $out "# Mean clock arrival (ps) at the registers at SS, late, on extracted wires, as the layout"
puts $out "# flow times it; written by 'make a0-flow-clock-means' from A0's final layout"
foreach clock {clk_core hclk} {
  set mean [mean_arrival [register_clock_pins $clock]]
  puts $out [format "%s %.1f" $clock $mean]
  puts [format "clock: %s mean arrival %.1f ps" $clock $mean]
}
close $out
