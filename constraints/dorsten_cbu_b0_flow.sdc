# Dorsten-CBU constraints for B0's layout flow

# The flow's sessions load the slow and fast corners together, and the block's constraints
# then count the port budgets of both from one register, the one nearest the mean arrival
# at both at once. Each side of a port delay binds at one corner: hold (early) at the fast
# one, setup (late) at the slow one. Add to each side the gap between that register and the
# mean at its corner, so that both count from their own corner's mean as the sign-off does.
# With one corner loaded, both sides take that corner's gap.

# Offset of a clock's mean arrival from that of a reference pin, early or late side
proc port_reference_offset {clock pin side} {
  set sum 0.0
  set count 0
  foreach sink [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $sink]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $sink arrival_${side}_rise]}]
    incr count
  }
  if {!$count} {
    error "port reference: no register of $clock found"
  }
  return [expr {$sum / $count - [get_property [get_pins $pin] arrival_${side}_rise]}]
}

# Port delay with its reference's offset added to the side that it names. Delays without a
# reference or a side pass unchanged, as the flow's free test controls have.
proc port_delay_per_side {command sign args} {
  set reference_at [lsearch -exact $args -reference_pin]
  if {$reference_at < 0} {
    return [$command {*}$args]
  }
  set pin [get_full_name [lindex $args [expr {$reference_at + 1}]]]
  set clock [get_name [get_clocks [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]]
  set sides {}
  foreach side {min max} {
    if {"-$side" in $args} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    return [$command {*}$args]
  }
  set plain [lsearch -all -inline -not -regexp $args {^-(min|max)$}]
  set value_at [expr {[llength $plain] - 2}]
  set value [lindex $plain $value_at]
  foreach side $sides {
    set key $pin,$side
    if {![info exists ::port_reference_offsets($key)]} {
      set ::port_reference_offsets($key) [port_reference_offset $clock $pin $side]
      puts [format "port reference: %s, %s side %+.1f ps to the mean" $pin $side \
        $::port_reference_offsets($key)]
    }
    set shifted [expr {$value + $sign * $::port_reference_offsets($key)}]
    if {$side eq "min" && $::mode eq "flow"} {
      if {$sign > 0} {
        set shifted [expr {$shifted - $::input_min - $::early_inputs}]
      } else {
        set shifted [expr {$shifted + $::output_hold_credit}]
      }
    }
    # keep the early side at or before the late one where both were equal, as at the
    # flow's scan ports
    set ports_key $command,$clock,[lindex $plain end]
    if {$side eq "max"} {
      set ::port_delay_late($ports_key) $shifted
    } elseif {[info exists ::port_delay_late($ports_key)] && $shifted > $::port_delay_late($ports_key)} {
      set shifted $::port_delay_late($ports_key)
    }
    set command_args [lreplace $plain $value_at $value_at $shifted]
    $command {*}$command_args -$side
  }
}

# Allowances of the flow's own mode (ps), from the gap between the flow's and the sign-off's
# hold slacks on the same layout's 20 worst port paths of each kind at FF, on extracted
# wires and on placement estimates. Inputs arrive earlier than the sign-off's 0 by the most
# that the extracted wires read them better, in place of the block's 10 ps. Outputs get
# back no more than the least by which the flow read any of them worse, on either kind of
# wire, as it takes the late clock at the reference register for their hold check.
set early_inputs 2
set output_hold_credit 13

# Read the block's constraints through the per-side port delays
array unset ::port_reference_offsets
array unset ::port_delay_late
rename set_input_delay ::block_set_input_delay
rename set_output_delay ::block_set_output_delay
proc set_input_delay {args} {
  port_delay_per_side ::block_set_input_delay 1 {*}$args
}
proc set_output_delay {args} {
  port_delay_per_side ::block_set_output_delay -1 {*}$args
}
try {
  source [file join [file dirname [info script]] dorsten_cbu_a1.sdc]
} finally {
  rename set_input_delay {}
  rename set_output_delay {}
  rename ::block_set_input_delay set_input_delay
  rename ::block_set_output_delay set_output_delay
}
