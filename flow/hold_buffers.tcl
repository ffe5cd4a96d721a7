# Hold buffers of the final layout

# Open the final layout in the mode in which repair placed the buffers
set session_libs $::env(REPORT_LIBS)
set session_mode $::env(REPORT_MODE)
set session_sdc $::env(SDC_FILE)
source [file dirname [info script]]/open_layout.tcl
report_worst_slack -min

set block [ord::get_db_block]
set out [open $::env(REPORT_FILE) w]

# Instance that drives a net, or the port that does
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Clock pin of a register, clock gate or macro
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return NULL
}

# Walk up the tree from a leaf buffer to the nearest clock gate, or to the clock port
array set branch_of {}
proc clock_branch {inst} {
  set start [$inst getName]
  if {[info exists ::branch_of($start)]} {
    return $::branch_of($start)
  }
  set branch ""
  while {$branch eq ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set branch [$inst getName]
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      set branch "open"
      break
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL"} {
      set bterms [[$input getNet] getBTerms]
      set branch [expr {[llength $bterms] ? "root:[[lindex $bterms 0] getName]" : "open"}]
      break
    }
    set inst $driver
  }
  set ::branch_of($start) $branch
  return $branch
}

# Leaf and branch of one instance, written once
array set written {}
proc write_clocking {inst} {
  set name [$inst getName]
  if {[info exists ::written($name)]} {
    return
  }
  set ::written($name) 1
  set master [[$inst getMaster] getName]
  set clock [clock_iterm $inst]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    puts $::out "clocking $name $master - -"
    return
  }
  set leaf [net_driver [$clock getNet]]
  if {$leaf eq "NULL"} {
    puts $::out "clocking $name $master port -"
    return
  }
  puts $::out "clocking $name $master [$leaf getName] [clock_branch $leaf]"
}

# Worst hold path through each hold buffer, with its launch and capture clock arrivals
# and the pessimism of their common clock path
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  incr count
  set master [[$inst getMaster] getName]
  set worst ""
  foreach path_end [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $out "buffer $name $master - - - - - -"
    continue
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set launch -
  set capture -
  foreach pin [list $start $end] {
    if {[get_property $pin is_port]} {
      continue
    }
    set pin_inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    write_clocking $pin_inst
  }
  # An input launches at its port, at the earliest arrival that its constraint gives
  if {[get_property $start is_port]} {
    set launch [get_property [lindex [get_property $worst points] 0] arrival]
  } else {
    set launch_inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
    set launch_clock [clock_iterm $launch_inst]
    if {$launch_clock ne "NULL"} {
      set launch [get_property [get_pins [$launch_clock getName]] arrival_min_rise]
    }
  }
  if {![get_property $end is_port]} {
    set capture [expr {[$worst target_clk_arrival] * 1e12}]
  }
  set crpr [expr {[$worst crpr] * 1e12}]
  puts $out "buffer $name $master [get_full_name $start] [get_full_name $end] [get_property $worst slack] $launch $capture $crpr"
  if {$count % 1000 == 0} {
    puts "hold buffers: $count traced"
  }
}
puts $out "buffers $count"
close $out
puts "hold buffers: $count traced into $::env(REPORT_FILE)"

# Checks by which a report on the final layout ends
if {[llength [info procs ::hook_end_final_report]]} {
  ::hook_end_final_report
}
