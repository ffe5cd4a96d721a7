# Layout tool hooks of revision B0 beyond those that C0 shares

source [file join [file dirname [info script]] pnr_b0_hooks.tcl]
source $::env(FLOW_DIR)/b0_clock_pins.tcl

# Register clock pins over the slew limit, where one is set, get buffers of their own, ahead of B0's repair
# on extracted wires
rename hook_repair_routed hook_repair_routed_shared
proc hook_repair_routed {setup_margin hold_margin rules} {
  if {$::env(B0_CLOCK_PIN_SLEW) > 0} {
    buffer_slow_clock_pins $::env(B0_CLOCK_PIN_SLEW) $::env(B0_CLOCK_PIN_CELL) $rules
  }
  hook_repair_routed_shared $setup_margin $hold_margin $rules
}
