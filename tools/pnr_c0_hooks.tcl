# Layout tool hooks of revision C0

source [file join [file dirname [info script]] pnr_b0_hooks.tcl]
source $::env(FLOW_DIR)/c0_clocks.tcl

# B0's repair on extracted wires, once a tree still short after the flavours is lengthened
rename hook_repair_routed hook_repair_routed_b0
proc hook_repair_routed {setup_margin hold_margin rules} {
  even_clocks_on_wires 1
  lengthen_short_trees $::env(C0_LENGTHEN_CELL) $::env(C0_LENGTHEN_TOLERANCE) $rules
  hook_repair_routed_b0 $setup_margin $hold_margin $rules
}
