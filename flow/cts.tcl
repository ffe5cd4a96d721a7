# Clock trees and timing repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_clocks.tcl
source $::env(FLOW_DIR)/scan.tcl

# Move each clock gate to the centre of its registers. The placer leaves a gate beside the
# logic of its enable, up to 150 um from the registers that it clocks, and the branch behind
# it then starts late and far away.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {!$sinks} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {round($sum_x / $sinks - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($sum_y / $sinks - ([$box yMax] - [$box yMin]) / 2.0)}]
  if {hypot($x - [$box xMin], $y - [$box yMin]) > 5.0 * $unit} {
    $inst setLocation $x $y
    incr moved
  }
}
detailed_placement
puts "clock: $moved clock gates moved to the centre of their registers"

# Estimate clock wires on M5, whose resistance the upper tree sees, not the platform's mean
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the macros off the clock, as the tree builder would give them a tree of their own
set macro_clocks [detach_macro_clocks clk_core]
puts "clock: [llength $macro_clocks] macro clock pins taken off clk_core"

# Trees of both clocks, balanced through the clock gates, in LVT buffers
clock_tree_synthesis -buf_list $::env(CLOCK_TREE_CELLS) -root_buf $::env(CLOCK_ROOT_CELL) \
  -apply_ndr root_only {*}[tool_options clock_tree_synthesis]

# Macros join the register tree
attach_macro_clocks $macro_clocks [[ord::get_db_block] findNet clk_core] $::env(CLOCK_MACRO_CELL)
detailed_placement

# Scan chains in the order of the tree's leaves, so that most hops need no hold buffer
reorder_chains_by_leaf

# Constraints again, now with port budgets from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

# Even out the trees with the macros on them, by skew alone
even_clock_trees $::env(CLOCK_MAX_SKEW)
detailed_placement
estimate_parasitics -placement
report_clock_latency

# Slew and load, then setup at the slow corner and hold at the fast one
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect

# Checks that end the stage
check_placement -verbose
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks

# Report
estimate_parasitics -placement
report_clock_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack > $::env(RESULTS_DIR)/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $::env(RESULTS_DIR)/cts_paths.txt

write_stage cts
