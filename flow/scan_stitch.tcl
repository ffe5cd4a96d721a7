# Scan chains

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Stitch by place, one clock a chain
set scan_in {}
set scan_out {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  lappend scan_in "scan_in\[$k\]"
  lappend scan_out "scan_out\[$k\]"
}
stitch_chains $::env(SCAN_CHAIN_CLOCKS) $scan_in $scan_out scan_en AND2x2_ASAP7_75t_R
global_connect

# Every endpoint must now be timed
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

write_stage stitch
