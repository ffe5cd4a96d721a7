# Scan flops

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Swap the flops, then give the new cells their supplies
swap_scan_flops scan_en
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage scan
