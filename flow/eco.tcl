# Timing repair on the routed design

source $::env(FLOW_DIR)/setup.tcl

# Extracted wires at both corners
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_wires $rules
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold on the extracted wires, route the changes, and undo rounds that lose
repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $rules

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack > $::env(RESULTS_DIR)/eco_paths.txt

write_stage eco
