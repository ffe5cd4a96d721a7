# Final views of revision A1

source $::env(FLOW_DIR)/setup.tcl

# Check router rules and antennas
check_routes $::env(RESULTS_DIR)/final_drc.rpt
check_antennas -report_file $::env(RESULTS_DIR)/final_antennas.rpt

# Extract the wires for the closing checks
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area

write_stage final
write_verilog -remove_cells "$::env(PHYSICAL_CELLS) $::env(FILL_CELLS)" $::env(RESULTS_DIR)/final.v
