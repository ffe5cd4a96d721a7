# Worst paths of the final layout at one corner

# Open the final layout in the corner and mode
set session_libs $::env(REPORT_LIBS)
set session_mode $::env(REPORT_MODE)
set session_sdc $::env(SDC_FILE)
source [file dirname [info script]]/open_layout.tcl

set delay $::env(REPORT_DELAY)
set edge [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
set block [ord::get_db_block]
set out [open $::env(REPORT_FILE) w]
puts $out "session $::env(REPORT_CORNER) $::env(REPORT_MODE) $delay"
report_worst_slack -$delay

# Write one path: its ends, the clock arrivals at both registers, and every point
proc write_path {label path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set launch -
  if {![get_property $start is_port]} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $start]]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        set launch [get_property [get_pins [$iterm getName]] $::edge]
      }
    }
  }
  set capture -
  if {![get_property $end is_port]} {
    set capture [expr {[$path_end target_clk_arrival] * 1e12}]
  }
  set crpr [expr {[$path_end crpr] * 1e12}]
  set edge_time [expr {[$path_end target_clk_time] * 1e12}]
  puts $::out "path $label [get_property $path_end slack] [get_full_name $start] [get_full_name $end] $launch $capture $edge_time $crpr"
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set master -
    if {![get_property $pin is_port]} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
    }
    puts $::out "point $label [get_full_name $pin] [get_property $point arrival] $master"
  }
}

# Ten worst paths of the corner's check
set index 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  incr index
  if {$index > 10} {
    break
  }
  write_path worst$index $path_end
}
puts "paths: $index worst paths written"

# Logic that the respin touches, by the registers on either side of it
set lane_commit {s4_(match|hazard|epoch)\$_DFF_P_}
set groups {}
foreach lane {0 1} {
  set prefix "g_lane\\\[$lane\\\]\\.u_lane\\."
  lappend groups [list lane${lane}_hit_inputs {} "${prefix}$lane_commit"]
  lappend groups [list lane${lane}_hit_to_tracker "${prefix}$lane_commit" {u_tracker\..*}]
  lappend groups [list lane${lane}_hit_to_missq "${prefix}$lane_commit" {u_missq\..*}]
  lappend groups [list lane${lane}_hit_any "${prefix}$lane_commit" {}]
  lappend groups [list lane${lane}_sweep_compare {} "${prefix}s4_hazard\\\$_DFF_P_"]
  lappend groups [list lane${lane}_sweep_write {u_sweep\..*} "${prefix}s4_hazard\\\$_DFF_P_"]
}
lappend groups [list errlog_log_valid_in {} {u_errlog\.log_valid\$.*}]
lappend groups [list errlog_log_valid_out {u_errlog\.log_valid\$.*} {}]
lappend groups [list errlog_capture_gate {} {u_errlog\.u_info_gate\.u_icg}]
lappend groups [list errlog_info {} {u_errlog\.log_info\[.*}]
lappend groups [list status_write {} {u_regs\.status_sweep_(done|ignored)\$.*}]
lappend groups [list status_read {u_regs\.command_addr\[.*} {u_regs\.hs_rdata\[.*}]
lappend groups [list status_read_any {} {u_regs\.hs_rdata\[.*}]

foreach group $groups {
  lassign $group label from_pattern to_pattern
  set options {}
  set missing ""
  foreach {option pattern} [list -from $from_pattern -to $to_pattern] {
    if {$pattern eq ""} {
      continue
    }
    set cells [get_cells -regexp $pattern]
    if {[llength $cells] == 0} {
      set missing $pattern
    }
    lappend options $option $cells
  }
  if {$missing ne ""} {
    puts $out "group $label nothing matches $missing"
    continue
  }
  set path_ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    puts $out "group $label no path"
    continue
  }
  puts $out "group $label [llength $path_ends] ends"

  # Keep the worst functional path apart from a worse scan hop into an SI pin
  set functional ""
  foreach path_end $path_ends {
    if {![string match */SI [get_full_name [get_property $path_end endpoint]]]} {
      set functional $path_end
      break
    }
  }
  if {$functional eq ""} {
    puts $out "group $label no functional path"
  } else {
    write_path $label $functional
  }
  if {$functional ne [lindex $path_ends 0]} {
    write_path ${label}_scan [lindex $path_ends 0]
  }
}
puts $out "end"
close $out
puts "paths: [llength $groups] groups written into $::env(REPORT_FILE)"

# Checks by which a report on the final layout ends
if {[llength [info procs ::hook_end_final_report]]} {
  ::hook_end_final_report
}
