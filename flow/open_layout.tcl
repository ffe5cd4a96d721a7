# Routed layout for timing

# Read the kit, one corner's Liberty and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $session_libs {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set_thread_count $::env(NUM_CORES)
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
source [file dirname [info script]]/steps.tcl

# Read the mode's constraints, with port budgets from the tree
set ::env(SDC_MODE) $session_mode
set ::clock_tree_built 1
read_sdc $session_sdc
set_propagated_clock [all_clocks]

# Extract the wires, with the strap resistance that the platform leaves out
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
