# Placement report

source $::env(FLOW_DIR)/setup.tcl

# Congestion from a global route of the placed design
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack > $::env(RESULTS_DIR)/report_paths.txt
report_design_area

stage_end report
