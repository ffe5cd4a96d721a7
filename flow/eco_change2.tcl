# Late change 2: sticky overflow flag of the error log, STATUS bit 5

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_spares.tcl

# Record the wires as they stand
set before [wire_signatures]

# Place the flag at STATUS bit 5, word offset 0x002 of the register file
set status_offset 0x002
set flag_bit 5

proc plan_change2 {} {
  global eco_block status_offset flag_bit

  # Take the spare flop nearest the error log
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$eco_block getInsts] {
    if {[string match u_errlog.* [$inst getName]]} {
      lassign [inst_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "eco: no cells of the error log"
  }
  set log_x [expr {$sum_x / $count}]
  set log_y [expr {$sum_y / $count}]
  set flag [lindex [take_spares flop $log_x $log_y] 0]
  lassign [inst_centre $flag] x y
  set flag_inverse [drive $flag eco_overflow_flag_inverse]
  puts "eco: flag in [$flag getName], clock [[[$flag findITerm CLK] getNet] getName]"

  # Find the denials and the log's valid bit
  set lanes {}
  foreach lane {0 1} {
    set valid [register "g_lane\[$lane\].u_lane.s6_valid"]
    set deny_bit [register "g_lane\[$lane\].u_lane.s6_request\[3\]"]
    set deny [expr {[register_value $valid] & [register_value $deny_bit]}]
    lappend lanes [tap_or_invert "denial of lane $lane" $deny [list $valid $deny_bit] 0 $x $y]
  }
  set log_valid [register u_errlog.log_valid]
  set full [tap_or_invert "error log full" [register_value $log_valid] [list $log_valid] 1 $x $y]

  # Lose a denial to a full log, or lane 1's when both lanes deny
  lassign [take_spares {nand2 nor2 oa22} $x $y] either both lost_gate
  connect $either A [lindex $lanes 0]
  connect $either B [lindex $lanes 1]
  set any_denial [drive $either eco_overflow_any_denial]
  connect $both A [lindex $lanes 0]
  connect $both B [lindex $lanes 1]
  set two_denials [drive $both eco_overflow_two_denials]
  connect $lost_gate A1 $any_denial
  connect $lost_gate B1 $full
  connect $lost_gate B2 $two_denials
  set lost [drive $lost_gate eco_overflow_lost]

  # Find the STATUS decodes of the command registers
  set access [register u_regs.access]
  set write [register u_regs.command_write]
  set address {}
  set pattern {}
  for {set bit 2} {$bit <= 11} {incr bit} {
    set reg [register "u_regs.command_addr\[$bit\]"]
    lappend pattern $reg [expr {($status_offset >> ($bit - 2)) & 1}]
  }
  bias_decode $pattern
  set select [expr {$::eco_draw_mask}]
  for {set bit 2} {$bit <= 11} {incr bit} {
    set reg [register "u_regs.command_addr\[$bit\]"]
    lappend address $reg
    set value [register_value $reg]
    if {!(($status_offset >> ($bit - 2)) & 1)} {
      set value [expr {~$value & $::eco_draw_mask}]
    }
    set select [expr {$select & $value}]
  }
  set write_status [expr {$select & [register_value $access] & [register_value $write]}]
  set not_write_status [tap_or_invert "STATUS write" $write_status [concat $address [list $access $write]] 0 $x $y]
  set data [register "u_regs.command_wdata\[$flag_bit\]"]
  set not_data [tap_or_invert "write data bit $flag_bit" [register_value $data] [list $data] 0 $x $y]

  # Set on a loss, else clear on a write of 1, reset first. The STATUS write decode
  # settles late and crosses about 100 um, so it enters the last gate alone:
  # next = (~write | lost | ~data) & out of reset & (lost | flag)
  set reset_release [expr {([source_value port:test_mode] & [source_value port:rst_core_n])
    | (~[source_value port:test_mode] & [register_value [register u_core_reset.held]])}]
  set not_reset [tap_or_invert "core out of reset" [expr {$reset_release & $::eco_draw_mask}] \
    [list [register u_core_reset.held] test_mode rst_core_n] 1 $x $y]
  lassign [take_spares {inv ao22 oa22 oa22} $x $y] flag_gate keep_gate hold_gate next_gate
  connect $flag_gate A $flag_inverse
  set flag_true [drive $flag_gate eco_overflow_flag]
  connect $keep_gate A1 $lost
  connect $keep_gate A2 $lost
  connect $keep_gate B1 $not_data
  connect $keep_gate B2 $not_data
  set kept [drive $keep_gate eco_overflow_kept]
  connect $hold_gate A1 $not_reset
  connect $hold_gate A2 $not_reset
  connect $hold_gate B1 $lost
  connect $hold_gate B2 $flag_true
  set held [drive $hold_gate eco_overflow_held]
  connect $next_gate A1 $not_write_status
  connect $next_gate A2 $kept
  connect $next_gate B1 $held
  connect $next_gate B2 $held
  connect $flag D [drive $next_gate eco_overflow_next]

  # Read the flag as STATUS bit 5
  set read_reg [register "u_regs.hs_rdata\[$flag_bit\]"]
  set read_inst [$eco_block findInst $read_reg]
  set read_data [[$read_inst findITerm D] getNet]
  refuse_low_wire $read_data "read data bit $flag_bit"
  lassign [inst_centre $read_inst] read_x read_y
  set not_select [tap_or_invert "STATUS read select" $select $address 0 $read_x $read_y]
  lassign [take_spares {nor2 ao22} $read_x $read_y] read_gate merge_gate
  set flag_read $flag_inverse
  if {hypot($read_x - $x, $read_y - $y) > $::env(ECO_TAP_REACH) * $::eco_unit} {
    # Drive the far read path through a spare buffer
    set buffer [lindex [take_spares buf $x $y] 0]
    connect $buffer A $flag_inverse
    set flag_read [drive $buffer eco_overflow_flag_to_read]
  }
  connect $read_gate A $not_select
  connect $read_gate B $flag_read
  set read_flag [drive $read_gate eco_overflow_read]
  connect $merge_gate A1 $read_flag
  connect $merge_gate A2 $read_flag
  connect $merge_gate B1 $read_data
  connect $merge_gate B2 $read_data
  connect $read_inst D [drive $merge_gate eco_status_read_data$flag_bit]

  # Cut the nearest clk_core scan link, on the flag's own leaf first
  set leaf [[$flag findITerm CLK] getNet]
  set best ""
  foreach inst [$eco_block getInsts] {
    if {$inst eq $flag || [$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    set link [[$inst findITerm SI] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$link eq "NULL" || $clock eq "NULL" || [dict exists [wire_layers $link] $::env(ECO_BELOW_LAYER)]
        || [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] ne "clk_core"} {
      continue
    }
    lassign [inst_centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y) + ($clock eq $leaf ? 0 : 1e9)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no scan link of a clk_core flop without $::env(ECO_BELOW_LAYER) wire"
  }
  set next_flop [lindex $best 0]
  set link [[$next_flop findITerm SI] getNet]
  connect $flag SI $link
  connect $flag SE [[$next_flop findITerm SE] getNet]
  connect $next_flop SI $flag_inverse
  lassign [inst_centre $next_flop] sx sy
  puts [format "eco: flag joins the scan chain ahead of %s on %s, %.1f um away, on link %s" [$next_flop getName] \
    [[[$next_flop findITerm CLK] getNet] getName] [expr {hypot($sx - $x, $sy - $y) / double($::eco_unit)}] [$link getName]]
}

# Edit, route, check and report
make_change plan_change2 $before 12
report_spares

# Extract the wires for the closing checks
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules

write_stage eco_change2
