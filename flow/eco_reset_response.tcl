# AHB-Lite slave outputs held in reset

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_spares.tcl

# Record the wires as they stand
set before [wire_signatures]

# Port buffer of an output and its place
proc port_buffer {port} {
  set net [[$::eco_block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: nothing drives $port"
}

proc plan_reset_response {} {
  set ready_buffer [port_buffer ahb_hreadyout]
  set error_buffer [port_buffer ahb_hresp]
  lassign [inst_centre $ready_buffer] x y

  # Find the response registers and the slave's synchronized reset
  set ready [register u_ahb.ahb_hreadyout]
  set error [register u_ahb.ahb_hresp]
  set not_ready [tap_or_invert "response ready" [register_value $ready] [list $ready] 0 $x $y]
  set not_error [tap_or_invert "response error" [register_value $error] [list $error] 0 $x $y]
  set held [register u_ahb_reset.held]
  set reset_release [expr {([source_value port:test_mode] & [source_value port:hresetn])
    | (~[source_value port:test_mode] & [register_value $held])}]
  set reset_release [expr {$reset_release & $::eco_draw_mask}]
  set not_reset [tap_or_invert "AHB slave out of reset" $reset_release [list $held test_mode hresetn] 1 $x $y]
  set reset [tap_or_invert "AHB slave out of reset" $reset_release [list $held test_mode hresetn] 0 $x $y]

  # ready | reset and error & ~reset, into the port buffers
  lassign [take_spares {nand2 nor2} $x $y] ready_gate error_gate
  connect $ready_gate A $not_ready
  connect $ready_gate B $not_reset
  connect $ready_buffer A [drive $ready_gate eco_ahb_hreadyout_in_reset]
  connect $error_gate A $not_error
  connect $error_gate B $reset
  connect $error_buffer A [drive $error_gate eco_ahb_hresp_in_reset]
}

# Edit, route, check and report
make_change plan_reset_response $before 12
report_spares

# Extract the wires for the closing checks
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules

write_stage eco_reset_response
