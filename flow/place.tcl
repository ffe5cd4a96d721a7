# Repair and detailed placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macros.tcl
estimate_parasitics -placement

# The pin channels' density limits served global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Put a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Buffer long and heavy nets, the scan enable among them
repair_design -slew_margin 10 -cap_margin 10

# Mend setup on estimated wires, as hold waits for the clock tree
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
global_connect

# Checks that end the stage
check_placement -verbose
check_macros {R0 MY MX R180} $::env(MIN_PIN_CHANNEL)
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack > $::env(RESULTS_DIR)/place_paths.txt

write_stage place
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS_DIR)/place.v
