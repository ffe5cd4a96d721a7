# Late change 1: a sweep write in the commit cycle makes the lookup a miss

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_spares.tcl

# Record the wires as they stand
set before [wire_signatures]

# Take the lookup's index from request bits 140:133: it is handle bits 12:5, and the
# handle sits above the 128-bit capability in the registered request
set index_low 133

proc plan_change1 {} {
  global eco_block eco_unit index_low
  foreach lane {0 1} {
    set prefix "g_lane\[$lane\].u_lane"
    puts "eco: lane $lane"

    # Find the compared registers
    set slot [register "u_ingress.s1_sweep_slot\[$lane\]"]
    set pending [register "u_sweep.write_pending\[$lane\]"]
    set index_pairs {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend index_pairs [register "u_sweep.next_idx\[$lane\]\[$bit\]"] \
        [register "$prefix.s4_req\[[expr {$index_low + $bit}]\]"]
    }

    # Find the logic that reads the hazard bit
    set hazard [register "$prefix.s4_hazard"]
    set loads [register_loads $hazard]
    if {![llength $loads]} {
      error "eco: nothing reads $hazard"
    }
    set hazard_nets {}
    foreach load $loads {
      lassign $load iterm net sense
      if {$sense} {
        error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads $hazard uninverted, which this change does not map"
      }
      refuse_low_wire $net "hazard of lane $lane"
      dict lappend hazard_nets [$net getName] $iterm
      puts "eco: lane $lane hit reads ~hazard at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }

    # Take compare gates near the registers
    set sum_x 0
    set sum_y 0
    foreach name $index_pairs {
      lassign [inst_centre [$eco_block findInst $name]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set gates [take_spares {xnor2 xnor2 xnor2 xnor2 xnor2 xnor2 xnor2 xnor2 nand2 nand2 nand2 nand2 nor2 nor2 nand2} \
      [expr {$sum_x / 16}] [expr {$sum_y / 16}]]

    # Compare each index bit in one polarity
    set equal {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lassign [lrange $index_pairs [expr {2 * $bit}] [expr {2 * $bit + 1}]] sweep_reg lookup_reg
      set gate [lindex $gates $bit]
      lassign [inst_centre $gate] x y
      set pair {}
      foreach polarity {0 1} {
        set sweep_net [lindex [tap_net "sweep index $bit of lane $lane" [register_value $sweep_reg] [list $sweep_reg] $polarity $x $y] 0]
        set lookup_net [lindex [tap_net "lookup index $bit of lane $lane" [register_value $lookup_reg] [list $lookup_reg] $polarity $x $y] 0]
        if {$sweep_net ne "" && $lookup_net ne ""} {
          set pair [list $sweep_net $lookup_net]
          break
        }
      }
      if {![llength $pair]} {
        foreach polarity {0 1} {
          set lookup_net [lindex [tap_net "lookup index $bit of lane $lane" [register_value $lookup_reg] [list $lookup_reg] $polarity $x $y] 0]
          if {$lookup_net ne ""} {
            set sweep_net [tap_or_invert "sweep index $bit of lane $lane" [register_value $sweep_reg] [list $sweep_reg] $polarity $x $y]
            set pair [list $sweep_net $lookup_net]
            break
          }
        }
      }
      if {![llength $pair]} {
        error "eco: index bit $bit of lane $lane has no net to compare"
      }
      connect $gate A [lindex $pair 0]
      connect $gate B [lindex $pair 1]
      lappend equal [drive $gate eco_lane${lane}_index_equal$bit]
    }

    # Reduce the eight matches to one index-differs signal
    set pairs {}
    foreach k {0 1 2 3} {
      set gate [lindex $gates [expr {8 + $k}]]
      connect $gate A [lindex $equal [expr {2 * $k}]]
      connect $gate B [lindex $equal [expr {2 * $k + 1}]]
      lappend pairs [drive $gate eco_lane${lane}_index_pair_differs$k]
    }
    set halves {}
    foreach k {0 1} {
      set gate [lindex $gates [expr {12 + $k}]]
      connect $gate A [lindex $pairs [expr {2 * $k}]]
      connect $gate B [lindex $pairs [expr {2 * $k + 1}]]
      lappend halves [drive $gate eco_lane${lane}_index_half_equal$k]
    }
    set differs_gate [lindex $gates 14]
    connect $differs_gate A [lindex $halves 0]
    connect $differs_gate B [lindex $halves 1]
    set differs [drive $differs_gate eco_lane${lane}_index_differs]
    unset -nocomplain buffered

    # Merge at each reader of the hazard: ~hazard & (index differs | no sweep write)
    dict for {name iterms} $hazard_nets {
      set hazard_net [$eco_block findNet $name]
      lassign [net_centre $hazard_net] x y
      lassign [take_spares {oa22 nand2} $x $y] merge idle

      # Drive a far merge gate through a spare buffer beside the compare
      lassign [inst_centre $differs_gate] dx dy
      set merge_input $differs
      if {hypot($dx - $x, $dy - $y) > $::env(ECO_TAP_REACH) * $eco_unit} {
        if {![info exists buffered]} {
          set buffer [lindex [take_spares buf $dx $dy] 0]
          connect $buffer A $differs
          set buffered [drive $buffer eco_lane${lane}_index_differs_buffered]
        }
        set merge_input $buffered
      }

      set slot_net [tap_or_invert "sweep slot of bank $lane" [register_value $slot] [list $slot] 1 $x $y]
      set pending_net [tap_or_invert "sweep write pending of bank $lane" [register_value $pending] [list $pending] 1 $x $y]
      connect $idle A $slot_net
      connect $idle B $pending_net
      set no_write [drive $idle eco_lane${lane}_no_sweep_write]
      connect $merge A1 $hazard_net
      connect $merge B1 $merge_input
      connect $merge B2 $no_write
      set allowed [drive $merge eco_lane${lane}_hit_allowed]
      foreach iterm $iterms {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $allowed
      }
    }
  }
}

# Edit, route, check and report
make_change plan_change1 $before 12
report_spares

# Extract the wires for the closing checks
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules

write_stage eco_change1
