# Layout tool hooks of revision B0

source [file join [file dirname [info script]] pnr_report_hooks.tcl]
source $::env(FLOW_DIR)/b0_routed.tcl

# Extraction as in the other revisions, with the constraints read again on its wires
rename hook_extract hook_extract_alone
proc hook_extract {rules} {
  hook_extract_alone $rules
  read_constraints_on_wires
}

# Repair on the extracted wires once the clocks are evened out on them
rename hook_repair_routed hook_repair_routed_alone
proc hook_repair_routed {setup_margin hold_margin rules} {
  even_clocks_on_wires 1
  hook_repair_routed_alone $setup_margin $hold_margin $rules
}
