# Late change 1: a sweep write in the commit cycle makes the lookup a miss

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_spares.tcl

# Record the wires as they stand
set before [wire_signatures]

# Take the lookup's index from request bits 140:133: it is handle bits 12:5, and the
# handle sits above the 128-bit capability in the registered request
set index_low 133

# Values of a register vector, bit 0 first
proc register_bits {name width} {
  set values {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend values [register_value [register "$name\[$bit\]"]]
  }
  return $values
}

# Number held by a register vector in one draw
proc draw_number {values draw} {
  set number 0
  set bit 0
  foreach value $values {
    set number [expr {$number | ((($value >> $draw) & 1) << $bit)}]
    incr bit
  }
  return $number
}

# Revoke decision of the sweep over the draws: the decoded entry is live and overlaps the range
proc revoke_value {} {
  set base [register_bits u_sweep.base_q 64]
  set top [register_bits u_sweep.top_q 65]
  set range_base [register_bits u_sweep.range_base 48]
  set range_top [register_bits u_sweep.range_top 49]
  set value 0
  for {set draw 0} {$draw < $::eco_draw_bits} {incr draw} {
    if {[draw_number $base $draw] < [draw_number $range_top $draw]
        && [draw_number $range_base $draw] < [draw_number $top $draw]} {
      set value [expr {$value | (1 << $draw)}]
    }
  }
  return [expr {$value & [register_value [register u_sweep.decoded_live]]}]
}

# Make two register vectors equal in half of the draws, so that a compare of them,
# which random draws would almost never find true, can be told apart
proc bias_equal {pairs} {
  set half [draw]
  foreach {first second} $pairs {
    set value [source_value reg:$first]
    set ::eco_sources(reg:$second) [expr {($half & $value) | (~$half & [draw] & $::eco_draw_mask)}]
  }
  array unset ::eco_values
}

# Values of an eight-bit compare over the draws
proc equal_value {pairs} {
  set value $::eco_draw_mask
  foreach {first second} $pairs {
    set value [expr {$value & ~([register_value $first] ^ [register_value $second]) & $::eco_draw_mask}]
  }
  return $value
}

# Centre of some instances by name
proc centre_of {names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [inst_centre [$::eco_block findInst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# Compare two index vectors into an index-equal signal, with gates near the registers
proc index_equal {what pairs lane} {
  lassign [centre_of $pairs] x y
  set gates [take_spares {xnor2 xnor2 xnor2 xnor2 xnor2 xnor2 xnor2 xnor2 nand2 nand2 nand2 nand2 nor2 nor2 ao22} $x $y]

  # Compare each bit in one polarity
  set equal {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lassign [lrange $pairs [expr {2 * $bit}] [expr {2 * $bit + 1}]] first second
    set gate [lindex $gates $bit]
    lassign [inst_centre $gate] gx gy
    set pair {}
    foreach polarity {1 0} {
      set first_net [lindex [tap_net "$what $bit of lane $lane" [register_value $first] [list $first] $polarity $gx $gy] 0]
      set second_net [lindex [tap_net "lookup index $bit of lane $lane" [register_value $second] [list $second] $polarity $gx $gy] 0]
      if {$first_net ne "" && $second_net ne ""} {
        set pair [list $first_net $second_net]
        break
      }
    }
    if {![llength $pair]} {
      error "eco: bit $bit of the $what compare of lane $lane has no nets of one polarity"
    }
    connect $gate A [lindex $pair 0]
    connect $gate B [lindex $pair 1]
    regsub -all {[^A-Za-z0-9]+} $what _ name
    lappend equal [drive $gate eco_lane${lane}_${name}_equal$bit]
  }

  # Reduce the eight matches
  set pairs_differ {}
  foreach k {0 1 2 3} {
    set gate [lindex $gates [expr {8 + $k}]]
    connect $gate A [lindex $equal [expr {2 * $k}]]
    connect $gate B [lindex $equal [expr {2 * $k + 1}]]
    lappend pairs_differ [drive $gate eco_lane${lane}_${name}_pair_differs$k]
  }
  set halves {}
  foreach k {0 1} {
    set gate [lindex $gates [expr {12 + $k}]]
    connect $gate A [lindex $pairs_differ [expr {2 * $k}]]
    connect $gate B [lindex $pairs_differ [expr {2 * $k + 1}]]
    lappend halves [drive $gate eco_lane${lane}_${name}_half_equal$k]
  }
  # The AND-OR gate is an AND here: its second pair stays on the tie net
  set gate [lindex $gates 14]
  connect $gate A1 [lindex $halves 0]
  connect $gate A2 [lindex $halves 1]
  return [list [drive $gate eco_lane${lane}_${name}_equal] $gate]
}

# A spare buffer beside a driver takes its output to a far point
proc drive_far {net gate x y} {
  lassign [inst_centre $gate] gx gy
  set distance [expr {hypot($gx - $x, $gy - $y)}]
  if {$distance <= $::env(ECO_TAP_REACH) * $::eco_unit} {
    return $net
  }

  # Beyond the repeat reach an inverter beside the driver and one halfway carry it,
  # because a buffer and a repeating buffer cost lane 1's compare about 20 ps
  if {$distance > $::env(ECO_REPEAT_REACH) * $::eco_unit} {
    set first [lindex [take_spares inv $gx $gy] 0]
    connect $first A $net
    set inverse [drive $first [$net getName]_inverse]
    set second [lindex [take_spares inv [expr {($gx + $x) / 2}] [expr {($gy + $y) / 2}]] 0]
    connect $second A $inverse
    return [drive $second [$net getName]_buffered]
  }
  set buffer [lindex [take_spares buf $gx $gy] 0]
  connect $buffer A $net
  return [drive $buffer [$net getName]_buffered]
}

# A net of A0 with a value, carried to a far point as drive_far does
proc carry_far {what value starts x y} {
  set direct [tap_net $what $value $starts 1 $x $y]
  if {$direct eq "" || [lindex $direct 1] <= $::env(ECO_TAP_REACH) * $::eco_unit} {
    return [tap_or_invert $what $value $starts 1 $x $y]
  }
  set source [lindex $direct 0]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      return [drive_far $source [$iterm getInst] $x $y]
    }
  }
  return [tap_or_invert $what $value $starts 1 $x $y]
}

proc plan_change1 {} {
  global eco_block eco_unit index_low
  array unset ::eco_sources
  array unset ::eco_values

  # Clear the high bits of the decoded bounds in half of the draws. With every bit random,
  # base_q would almost never lie below the 49-bit range top, the decision would be 0
  # in every draw, and any net that is seldom 1 would pass for it.
  foreach {vector low high} {u_sweep.base_q 49 63 u_sweep.top_q 48 64} {
    set pattern {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend pattern [register "$vector\[$bit\]"] 0
    }
    bias_registers $pattern
  }

  # Let the bounds overlap and the entry be live in half of the draws, so that the decision
  # is often 1 and a net of one of its terms is told apart from it
  bias_registers [list [register "u_sweep.range_top\[48\]"] 1 [register "u_sweep.range_base\[47\]"] 0 \
    [register u_sweep.decoded_live] 1]

  # Set the checked indices to all ones in some draws and clear one bit at a time in
  # others. A net of an incrementer differs from an index bit only when the bits below
  # are all ones, which random draws seldom give.
  foreach lane {0 1} {
    set pattern {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend pattern [register "u_sweep.check_idx\[$lane\]\[$bit\]"] 1
    }
    bias_decode $pattern
  }

  # Find the sweep's decision and the core reset and start
  set revoke [revoke_value]
  puts [format "eco: the sweep revokes in %d of %d draws" [llength [lsearch -all [split [format %b $revoke] {}] 1]] $::eco_draw_bits]
  set held [register u_core_reset.held]
  set reset_release [expr {([source_value port:test_mode] & [source_value port:rst_core_n])
    | (~[source_value port:test_mode] & [register_value $held])}]
  set start [register u_regs.sweep_start]
  set phase [list [register "u_sweep.phase\[0\]"] [register "u_sweep.phase\[1\]"]]
  set busy [expr {[register_value [lindex $phase 0]] | [register_value [lindex $phase 1]]}]
  set running [expr {$reset_release & ~([register_value $start] & ~$busy) & $::eco_draw_mask}]
  set decoded_bank [register u_sweep.decoded_bank]

  # Take the decision's complement where A0's strong buffer carries it past lane 0's
  # register, and for lane 1 beside that buffer, so that the decision gate keeps its A0 load
  set hazard_inst [$eco_block findInst [register "g_lane\[0\].u_lane.s4_hazard"]]
  lassign [inst_centre $hazard_inst] hazard_x hazard_y
  set live [register u_sweep.decoded_live]
  set not_revoke ""
  foreach entry [nets_with_value $revoke [list $live] 8] {
    lassign $entry net sense
    set distance [branch_length $net $hazard_x $hazard_y]
    if {!$sense && ($not_revoke eq "" || $distance < [lindex $not_revoke 1])} {
      set not_revoke [list $net $distance]
    }
  }
  if {$not_revoke eq ""} {
    error "eco: no net carries the decision against revoke"
  }
  lassign $not_revoke not_revoke distance
  puts [format "eco: ~revoke on net %s, branch %.1f um from lane 0" [$not_revoke getName] [expr {$distance / double($eco_unit)}]]
  foreach iterm [$not_revoke getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [inst_centre [$iterm getInst]] driver_x driver_y
    }
  }

  foreach lane {0 1} {
    set prefix "g_lane\[$lane\].u_lane"
    puts "eco: lane $lane"

    # Find the hazard register and its input
    set hazard_inst [$eco_block findInst [register "$prefix.s4_hazard"]]
    set hazard_in [[$hazard_inst findITerm D] getNet]
    refuse_low_wire $hazard_in "hazard input of lane $lane"
    lassign [inst_centre $hazard_inst] hazard_x hazard_y

    # Find the compared registers
    set next_pairs {}
    set check_pairs {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set lookup_reg [register "$prefix.s3_req\[[expr {$index_low + $bit}]\]"]
      lappend next_pairs [register "u_sweep.next_idx\[$lane\]\[$bit\]"] $lookup_reg
      lappend check_pairs [register "u_sweep.check_idx\[$lane\]\[$bit\]"] $lookup_reg
    }

    # Reuse the commit-cycle compare of the next sweep index where A0 has it
    bias_equal $next_pairs
    set equal [equal_value $next_pairs]
    set starts [lsort -unique $next_pairs]
    if {[llength [nets_with_value $equal $starts 6]]} {
      set next_equal [carry_far "next sweep index equal in lane $lane" $equal $starts $hazard_x $hazard_y]
    } else {
      set next_equal [drive_far {*}[index_equal "next sweep index" $next_pairs $lane] $hazard_x $hazard_y]
    }
    set check_equal [drive_far {*}[index_equal "checked index" $check_pairs $lane] $hazard_x $hazard_y]

    # Slot taken by a sweep that is not starting or in reset, and a write pending that
    # this cycle does not execute. An AND-OR gate with its second pair left on the tie net
    # serves as an AND.
    set pick [register "u_ingress.u_arbiter.pick_sweep\[$lane\]"]
    set slot [register "u_ingress.s1_sweep_slot\[$lane\]"]
    set pending [register "u_sweep.write_pending\[$lane\]"]
    set bank [expr {$lane ? [register_value $decoded_bank] : ~[register_value $decoded_bank] & $::eco_draw_mask}]
    if {$lane == 0} {
      # Lane 0's register lies about 100 um from the decision, which settles last, so the
      # choice is made beside it by an OA22x2 that the decision alone passes

      set gates [take_spares {ao22 nor2 ao22 ao22 ao22 ao22 oa22 inv} $hazard_x $hazard_y]
      lassign $gates slot_gate wait_gate waits_equal_gate select_gate keep_side_gate revoke_side_gate hazard_gate invert
      connect $slot_gate A1 [tap_or_invert "next sweep slot of bank $lane" [register_value $pick] [list $pick] 1 $hazard_x $hazard_y]
      connect $slot_gate A2 [tap_or_invert "sweep running for lane $lane" $running [list $held test_mode rst_core_n $start {*}$phase] 1 $hazard_x $hazard_y]
      set sweep_slot [drive $slot_gate eco_lane${lane}_sweep_slot_next]
      connect $wait_gate A [tap_or_invert "sweep write pending of bank $lane" [register_value $pending] [list $pending] 0 $hazard_x $hazard_y]
      connect $wait_gate B [tap_or_invert "sweep slot of bank $lane" [register_value $slot] [list $slot] 1 $hazard_x $hazard_y]
      set write_waits [drive $wait_gate eco_lane${lane}_write_waits]

      # Compare of the write that waits, and the compare that a revoke in this bank makes
      connect $waits_equal_gate A1 $write_waits
      connect $waits_equal_gate A2 $next_equal
      set waits_equal [drive $waits_equal_gate eco_lane${lane}_write_waits_equal]
      connect $select_gate A1 [tap_or_invert "decision in bank $lane" $bank [list $decoded_bank] 1 $hazard_x $hazard_y]
      connect $select_gate A2 $check_equal
      connect $select_gate B1 [tap_or_invert "decision in bank $lane" $bank [list $decoded_bank] 0 $hazard_x $hazard_y]
      connect $select_gate B2 $waits_equal
      set selected [drive $select_gate eco_lane${lane}_revoke_equal]

      # Join the earlier writes and the slot
      connect $keep_side_gate A1 $hazard_in
      connect $keep_side_gate A2 $hazard_in
      connect $keep_side_gate B1 $sweep_slot
      connect $keep_side_gate B2 $waits_equal
      set keep_side [drive $keep_side_gate eco_lane${lane}_hazard_without_revoke]
      connect $revoke_side_gate A1 $hazard_in
      connect $revoke_side_gate A2 $hazard_in
      connect $revoke_side_gate B1 $sweep_slot
      connect $revoke_side_gate B2 $selected
      set revoke_side [drive $revoke_side_gate eco_lane${lane}_hazard_on_revoke]

      # Choose by the decision: (revoke | kept) & (~revoke | revoked)
      connect $invert A $not_revoke
      connect $hazard_gate A1 [drive $invert eco_lane${lane}_revoke]
      connect $hazard_gate A2 $keep_side
      connect $hazard_gate B1 $not_revoke
      connect $hazard_gate B2 $revoke_side
      connect $hazard_inst D [drive $hazard_gate eco_lane${lane}_hazard_next]
      continue
    }

    set gates [take_spares {ao22 nor2 ao22 ao22 nand2 ao22 ao22 ao22} $hazard_x $hazard_y]
    lassign $gates slot_gate wait_gate
    connect $slot_gate A1 [tap_or_invert "next sweep slot of bank $lane" [register_value $pick] [list $pick] 1 $hazard_x $hazard_y]
    connect $slot_gate A2 [tap_or_invert "sweep running for lane $lane" $running [list $held test_mode rst_core_n $start {*}$phase] 1 $hazard_x $hazard_y]
    set sweep_slot [drive $slot_gate eco_lane${lane}_sweep_slot_next]
    connect $wait_gate A [tap_or_invert "sweep write pending of bank $lane" [register_value $pending] [list $pending] 0 $hazard_x $hazard_y]
    connect $wait_gate B [tap_or_invert "sweep slot of bank $lane" [register_value $slot] [list $slot] 1 $hazard_x $hazard_y]
    set write_waits [drive $wait_gate eco_lane${lane}_write_waits]

    # Lane 1's compares cross the 100 um instead, so there they enter last
    lassign [lrange $gates 2 end] slot_wait_gate revoke_gate keep_gate check_side_gate keep_side_gate hazard_gate
    connect $slot_wait_gate A1 $sweep_slot
    connect $slot_wait_gate A2 $write_waits
    set slot_wait [drive $slot_wait_gate eco_lane${lane}_sweep_slot_write_waits]

    # Decision to revoke in this bank, in both polarities
    set invert [lindex [take_spares inv $driver_x $driver_y] 0]
    connect $invert A $not_revoke
    set revoke_net [drive $invert eco_lane${lane}_revoke]
    set bank_net [tap_or_invert "decision in bank $lane" $bank [list $decoded_bank] 1 $hazard_x $hazard_y]
    connect $revoke_gate A1 $revoke_net
    connect $revoke_gate A2 $bank_net
    set revoke_here [drive $revoke_gate eco_lane${lane}_revoke_in_bank]
    connect $keep_gate A $revoke_net
    connect $keep_gate B $bank_net
    set keep_here [drive $keep_gate eco_lane${lane}_no_revoke_in_bank]

    # Join the earlier writes with the checked index, or with the waiting write
    connect $check_side_gate A1 $hazard_in
    connect $check_side_gate A2 $hazard_in
    connect $check_side_gate B1 $sweep_slot
    connect $check_side_gate B2 $check_equal
    set check_side [drive $check_side_gate eco_lane${lane}_hazard_on_revoke]
    connect $keep_side_gate A1 $hazard_in
    connect $keep_side_gate A2 $hazard_in
    connect $keep_side_gate B1 $slot_wait
    connect $keep_side_gate B2 $next_equal
    set keep_side [drive $keep_side_gate eco_lane${lane}_hazard_without_revoke]

    # Choose by the decision at the register
    connect $hazard_gate A1 $revoke_here
    connect $hazard_gate A2 $check_side
    connect $hazard_gate B1 $keep_here
    connect $hazard_gate B2 $keep_side
    connect $hazard_inst D [drive $hazard_gate eco_lane${lane}_hazard_next]
  }
}

# Edit, route, check and report
make_change plan_change1 $before 12
report_spares

# Extract the wires for the closing checks
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules

write_stage eco_change1
