# Clock trees of revision B0

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/b0_clocks.tcl
source $::env(FLOW_DIR)/b0_ports.tcl
source $::env(FLOW_DIR)/b0_band.tcl
source $::env(FLOW_DIR)/b0_scan.tcl

# Move each clock gate to the centre of its registers, and each output's port buffer to
# its pin
puts "clock: [centre_clock_gates] clock gates moved to the centre of their registers"
place_output_buffers_at_pins
detailed_placement

# Estimate clock wires on M5, whose resistance the upper tree sees
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Trees of both clocks in LVT buffers. The macros stay on clk_core, so the tree builder
# balances their clock pins with the registers from the insertion delay in their Liberty.
clock_tree_synthesis -buf_list $::env(CLOCK_TREE_CELLS) -root_buf $::env(CLOCK_ROOT_CELL) \
  -apply_ndr root_only {*}[tool_options clock_tree_synthesis]
detailed_placement

# Constraints again, with port budgets from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_branch_arrivals clk_core

# Even out the tree by skew alone, before any branch is moved on purpose
even_clock_trees $::env(CLOCK_MAX_SKEW)
detailed_placement
estimate_parasitics -placement
report_branch_arrivals clk_core

# Bring the ingress hold branches ahead of the mean arrival, so that the device inputs
# that they capture need few hold buffers, and hold the fill master's address branch back
# to where A0 had it. The band below keeps them where they are.
foreach {pattern target} $::env(B0_BRANCH_TARGETS) {
  foreach gate [gates_of_registers $pattern] {
    move_branch $gate clk_core $target $::env(B0_BRANCH_BAND) $::env(B0_BRANCH_REACH) $::env(B0_PAD_CELLS)
  }
}
detailed_placement
estimate_parasitics -placement

# Keep the mean arrivals of A0, which the SoC's timing of the port budgets counts from,
# and bring clk_core into its band
foreach {clock target} $::env(B0_MEAN_TARGETS) {
  match_mean_arrival $clock $target
}
even_clock_band clk_core {*}$::env(B0_CLOCK_BAND) [dict get $::env(B0_MEAN_TARGETS) clk_core]
report_branch_arrivals clk_core

# Scan chains in the order of the tree's leaves, and those leaves by falling arrival
# where asked
reorder_chains_by_leaf
if {$::env(B0_SCAN_BUCKET) > 0} {
  order_chains_by_arrival $::env(B0_SCAN_BUCKET)
}

# Read the constraints again, so that the port budgets count from the finished tree
read_constraints_on_wires

# Delay cells in the port buffers of inputs whose registers miss hold. Output ports keep
# their buffers, and hold repair puts any delay that they need ahead of them.
delay_input_buffers $::env(B0_INPUT_DELAY_CELLS) $::env(HOLD_MARGIN) $::env(SETUP_MARGIN)

# Faster port buffers on the inputs of long paths, and on every output
speed_input_buffers $::env(B0_INPUT_SETUP_AIM)
speed_output_buffers L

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
report_branch_arrivals clk_core
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack > $::env(RESULTS_DIR)/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $::env(RESULTS_DIR)/cts_paths.txt

write_stage cts
