# Global placement

source $::env(FLOW_DIR)/setup.tcl

# Place for timing and routes, with the clock tree still to come
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  {*}[tool_options global_placement]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage global
