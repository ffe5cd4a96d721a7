# Timing of one corner and mode

# Open the layout in the corner and mode
set session_libs $::env(TIMING_LIBS)
set session_mode $::env(TIMING_MODE)
set session_sdc $::env(SDC_FILE)
source [file dirname [info script]]/open_layout.tcl

set tag "$::env(TIMING_CORNER) $::env(TIMING_MODE)"
set out [open $::env(TIMING_REPORT) w]

# Report the worst slack over every path group
foreach delay {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "timing: no $delay path at $tag"
  }
  set slack [get_property $worst slack]
  set end [get_full_name [get_property $worst endpoint]]
  puts $out [format "worst %s %s %.1f %s" $tag $delay $slack $end]
  puts [format "timing: %s worst %s slack %.1f ps at %s" $tag $delay $slack $end]
}
puts $out [format "tns %s %.1f" $tag [total_negative_slack -max]]

# Check the slew at every pin against the Liberty limits
set slew_over [sta::max_slew_violation_count]
puts $out [format "slew %s %d pins over" $tag $slew_over]
puts [format "timing: %s slew, %d pins over the limit" $tag $slew_over]
report_check_types -max_slew -violators -digits 1

# Report the worst paths through the spares in use
proc worst_path {delay args} {
  set end {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if {$end eq "" || [get_property $path slack] < [get_property $end slack]} {
      set end $path
    }
  }
  if {$end eq ""} {
    return [list none - -]
  }
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set block [ord::get_db_block]
set used 0
set used_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    incr used
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend used_pins $pin
    foreach delay {max min} {
      lassign [worst_path $delay -through $pin] slack from to
      puts $out [format "through %s %s %s %s %s %s" $tag $delay [get_full_name $pin] $slack $from $to]
    }
    if {[[$inst getMaster] isSequential]} {
      set data [get_pins [$inst getName]/D]
      foreach delay {max min} {
        lassign [worst_path $delay -to $data] slack from to
        puts $out [format "into %s %s %s %s %s %s" $tag $delay [get_full_name $data] $slack $from $to]
      }
    }
  }
}
close $out

# Write the full worst paths through them
if {[llength $used_pins]} {
  report_checks -path_delay max -through $used_pins -fields {fanout cap slew} -digits 1 > $::env(TIMING_PATHS)
  report_checks -path_delay min -through $used_pins -fields {fanout cap slew} -digits 1 >> $::env(TIMING_PATHS)
}
# Add paths through further pins that the caller names
if {[info exists ::env(TIMING_THROUGH)] && $::env(TIMING_THROUGH) ne ""} {
  foreach pin $::env(TIMING_THROUGH) {
    report_checks -path_delay max -through [get_pins $pin] -fields {fanout cap slew} -digits 1 >> $::env(TIMING_PATHS)
  }
}
if {[llength [info procs ::hook_end_timing]]} {
  ::hook_end_timing
}
puts "timing: $tag, $used spare outputs in use, report in $::env(TIMING_REPORT)"
if {$slew_over} {
  error "timing: $slew_over pins over the slew limit at $tag"
}
