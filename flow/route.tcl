# Global and detailed routing

source $::env(FLOW_DIR)/setup.tcl
estimate_parasitics -placement

# Clock nets on the upper layers, as the tree was built for them
keep_clock_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global route on M2 to M7, with room kept on each layer for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(RESULTS_DIR)/route_congestion.rpt -verbose

# Repair setup and hold on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack > $::env(RESULTS_DIR)/route_global_paths.txt

# Stop before the long detailed route when setup is far from met
set worst [sta::worst_slack_cmd max]
if {$worst < -$::env(ROUTE_MAX_MISS)} {
  error [format "route: setup misses by %.1f ps on global routes, more than %s ps" $worst $::env(ROUTE_MAX_MISS)]
}

# Antennas, then the detailed route
repair_antennas -jumper_only
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1

# Route again from the wires that stand, while violations are left
proc route_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}
for {set round 1} {$round <= 2 && [route_violations $::env(RESULTS_DIR)/route_drc.rpt] > 0} {incr round} {
  puts "route: [route_violations $::env(RESULTS_DIR)/route_drc.rpt] violations left, routing again"
  detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1
}
set left [route_violations $::env(RESULTS_DIR)/route_drc.rpt]
puts "route: $left violations left"
if {$left > 0} {
  write_db $::env(RESULTS_DIR)/route_unclosed.odb
  error "route: $left violations are left, see route_drc.rpt and route_unclosed.odb"
}

write_stage route
