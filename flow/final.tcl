# Fill, supplies and the final views

source $::env(FLOW_DIR)/setup.tcl

# Fill the gaps in the rows, then join every supply pin
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Router rule check and antennas on the final wires
check_routes $::env(RESULTS_DIR)/final_drc.rpt
check_antennas -report_file $::env(RESULTS_DIR)/final_antennas.rpt

# Timing on extracted wires at both corners
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack > $::env(RESULTS_DIR)/final_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack >> $::env(RESULTS_DIR)/final_paths.txt

write_stage final
write_verilog -remove_cells "$::env(PHYSICAL_CELLS) $::env(FILL_CELLS)" $::env(RESULTS_DIR)/final.v
