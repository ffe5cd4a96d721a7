# Dorsten-CBU constraints for C0's layout flow

# B0's flow constraints, with each port budget counted from its own corner's mean, read
# over C0's block constraints in place of the block's own
set flow_b0_sdc [file join [file dirname [info script]] dorsten_cbu_b0_flow.sdc]
set flow_channel [open $flow_b0_sdc]
set flow_text [read $flow_channel]
close $flow_channel
if {[regsub {dorsten_cbu_a1\.sdc\]} $flow_text {dorsten_cbu_c0.sdc]} flow_text] != 1} {
  error "C0 flow constraints: $flow_b0_sdc no longer reads dorsten_cbu_a1.sdc"
}

# C0's own allowances, from the gap on its first signed-off layout: inputs read up to 6.4 ps
# better by the flow than by the sign-off, outputs at least 12.8 ps worse
if {[regsub {\nset early_inputs 2\n} $flow_text "\nset early_inputs 7\n" flow_text] != 1
    || [regsub {\nset output_hold_credit 13\n} $flow_text "\nset output_hold_credit 12\n" flow_text] != 1} {
  error "C0 flow constraints: $flow_b0_sdc no longer sets B0's allowances"
}
uplevel #0 $flow_text
