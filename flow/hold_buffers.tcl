# Hold cells of the final layout

# Open the final layout in the mode in which repair placed the cells
set session_libs $::env(REPORT_LIBS)
set session_mode $::env(REPORT_MODE)
set session_sdc $::env(SDC_FILE)
source [file dirname [info script]]/open_layout.tcl
report_worst_slack -min

set block [ord::get_db_block]
set out [open $::env(REPORT_FILE) w]

# Instance that drives a net, or NULL for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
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
    if {[string match ICG* [master_of $inst]]} {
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
  set master [master_of $inst]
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

# Buffers and delay cells of the synthesized netlist, which the layout keeps by name
array set synthesized {}
set netlist [open $::env(REPORT_SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(?:BUF|HB)\S*\s+\\?(\S+)\s*\(} $line -> name]} {
    set synthesized($name) 1
  }
}
close $netlist
puts "hold cells: [array size synthesized] buffers and delay cells in the synthesized netlist"

# Mark the clock network from every clock source through to the clock pins. A register's or
# a macro's clock pin ends the walk, while a clock gate passes the clock on.
array set clock_cell {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
}
array set seen_net {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists seen_net([$net getName])]} {
    continue
  }
  set seen_net([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[[$iterm getMTerm] getName] in {CLK clk} && ![string match ICG* $master]} {
      continue
    }
    set clock_cell([$inst getName]) 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "hold cells: [array size clock_cell] cells on the clock network"

# Find the port buffers: an input's one load, or an output's one driver with no other pin
array set role {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|HB)} [master_of $inst]] || [info exists clock_cell([$inst getName])]} {
    continue
  }
  switch [$bterm getIoType] {
    INPUT { set role([$inst getName]) input_port }
    OUTPUT { set role([$inst getName]) output_port }
  }
}

# Walk back from each output's port buffer through buffers, delay cells and inverters to the
# launching register. The layout's own buffers and delay cells on that stretch serve the output.
set chains 0
foreach name [array names role] {
  if {$role($name) ne "output_port"} {
    continue
  }
  set stretch {}
  set source [net_driver [[[$block findInst $name] findITerm A] getNet]]
  while {$source ne "NULL" && [regexp {^(BUF|HB|INV)} [master_of $source]]} {
    if {![regexp {^INV} [master_of $source]] && ![info exists synthesized([$source getName])]} {
      lappend stretch $source
    }
    set input [$source findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set source NULL
      break
    }
    set source [net_driver [$input getNet]]
  }
  if {$source eq "NULL" || [clock_iterm $source] eq "NULL" || [regexp {^(ICG|fakeram)} [master_of $source]]} {
    continue
  }
  foreach inst $stretch {
    set role([$inst getName]) output_chain
    incr chains
  }
}
puts "hold cells: $chains cells ahead of output port buffers"

# Inventory: every delay cell, every port buffer, and every other buffer that the layout
# added. The clock network, the spare cells (inputs tied off or output open) and the
# synthesized buffers are listed as left out, so that the count can be held to the layout.
set inventory {}
array set left_out {clock 0 spare 0 synthesized 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [master_of $inst]
  if {![regexp {^(BUF|HB)} $master]} {
    continue
  }
  set reason ""
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {[info exists clock_cell($name)]} {
    set reason clock
  } elseif {$input eq "NULL" || [$input getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    set reason spare
  } elseif {[set driver [net_driver [$input getNet]]] ne "NULL" && [string match TIE* [master_of $driver]]} {
    set reason spare
  } elseif {![info exists role($name)] && [info exists synthesized($name)] && ![string match HB* $master]} {
    set reason synthesized
  }
  if {$reason ne ""} {
    puts $out "left_out $name $master $reason"
    incr left_out($reason)
    continue
  }
  if {![info exists role($name)]} {
    set role($name) [expr {[info exists synthesized($name)] ? "synthesized" : "inserted"}]
  }
  lappend inventory $inst
}
puts "hold cells: [llength $inventory] cells in the inventory, left out $left_out(clock) clock, $left_out(spare) spare and $left_out(synthesized) synthesized buffers"

# Each cell's own fastest delay, and the worst hold path through it with its launch and
# capture clock arrivals and the pessimism of their common clock path
proc cell_delay {name} {
  set delay ""
  foreach edge {rise fall} {
    set arrival_in [get_property [get_pins $name/A] arrival_min_$edge]
    set arrival_out [get_property [get_pins $name/Y] arrival_min_$edge]
    if {$arrival_in eq "" || $arrival_out eq "" || abs($arrival_in) > 1e6 || abs($arrival_out) > 1e6} {
      continue
    }
    set value [expr {$arrival_out - $arrival_in}]
    if {$delay eq "" || $value < $delay} {
      set delay $value
    }
  }
  return [expr {$delay eq "" ? "-" : $delay}]
}

set count 0
foreach inst $inventory {
  incr count
  set name [$inst getName]
  set master [master_of $inst]
  set delay [cell_delay $name]
  set worst ""
  foreach path_end [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $out "cell $name $master $role($name) $delay - - - - - -"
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
    write_clocking [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  }

  # An input launches at its port, at the earliest arrival that its constraint gives
  if {[get_property $start is_port]} {
    set launch [get_property [lindex [get_property $worst points] 0] arrival]
  } else {
    set launch_clock [clock_iterm [$block findInst [get_full_name [get_cells -of_objects $start]]]]
    if {$launch_clock ne "NULL"} {
      set launch [get_property [get_pins [$launch_clock getName]] arrival_min_rise]
    }
  }
  if {![get_property $end is_port]} {
    set capture [expr {[$worst target_clk_arrival] * 1e12}]
  }
  set crpr [expr {[$worst crpr] * 1e12}]
  puts $out "cell $name $master $role($name) $delay [get_full_name $start] [get_full_name $end] [get_property $worst slack] $launch $capture $crpr"
  if {$count % 1000 == 0} {
    puts "hold cells: $count traced"
  }
}
puts $out "cells $count left_out [expr {$left_out(clock) + $left_out(spare) + $left_out(synthesized)}]"
close $out
puts "hold cells: $count traced into $::env(REPORT_FILE)"

# Checks by which a report on the final layout ends
if {[llength [info procs ::hook_end_final_report]]} {
  ::hook_end_final_report
}
