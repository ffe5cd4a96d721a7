# Port buffers of revision B0

# Registers' data pins that a port buffer drives, or nothing where it drives logic
proc port_buffer_loads {buffer} {
  set out [[$buffer findITerm Y] getNet]
  if {$out eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    lappend pins [get_pins [$iterm getName]]
  }
  return $pins
}

# Worst slack of a list of pins, setup (max) or hold (min)
proc worst_pin_slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_$side])}]
  }
  return $worst
}

# Give each input port's own buffer a hold delay cell where the registers that it feeds
# miss hold: the smallest of the cells, in order of delay, that meets the hold margin and
# a further allowance for routing (B0_INPUT_HOLD_EXTRA) at every load and keeps the setup
# margin. A port that only feeds registers has a large
# setup budget, so its buffer can carry the delay that hold repair would otherwise put
# into one to four more cells on the same wire.
proc delay_input_buffers {cells hold_margin setup_margin} {
  set hold_aim [expr {$hold_margin + $::env(B0_INPUT_HOLD_EXTRA)}]
  set block [ord::get_db_block]
  set changed 0
  set ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [lindex $buffers 0]
    set loads [port_buffer_loads $buffer]
    if {![llength $loads]} {
      continue
    }
    incr ports
    if {[worst_pin_slack $loads min] >= $hold_aim} {
      continue
    }
    # the port buffers are held by dont_touch against later repairs, so the hold is let go
    # for the swap alone
    set original [$buffer getMaster]
    $buffer setDoNotTouch 0
    set chosen ""
    foreach cell $cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      if {[worst_pin_slack $loads max] < $setup_margin} {
        break
      }
      set chosen $cell
      if {[worst_pin_slack $loads min] >= $hold_aim} {
        break
      }
    }
    if {$chosen eq ""} {
      $buffer swapMaster $original
    } else {
      $buffer swapMaster [[ord::get_db] findMaster $chosen]
      incr changed
    }
    $buffer setDoNotTouch 1
  }
  puts "hold: $changed of $ports port buffers that feed registers alone take a hold delay cell"
}

# Give the port buffer of each input whose paths miss the setup aim its SLVT twin. The
# memory-side tag-change addresses, for one, reach registers and a clock gate's enable
# through 12 to 15 levels of logic from a 365 ps input budget.
proc speed_input_buffers {setup_aim} {
  set block [ord::get_db_block]
  set changed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![regsub {^(BUF.*_ASAP7_75t_)(R|L)$} [$master getName] {\1SL} twin]} {
      continue
    }
    set out [[$buffer findITerm Y] getNet]
    if {$out eq "NULL" || [get_property [get_pins [[$buffer findITerm Y] getName]] slack_max] >= $setup_aim} {
      continue
    }
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $twin]
    $buffer setDoNotTouch 1
    incr changed
  }
  puts "setup: $changed input port buffers on paths under $setup_aim ps of setup slack take their SLVT twin"
}

# Give each output's port buffer a faster flavour of the same cell, so that its transition
# at the port stays within A0's whatever slew the logic ahead of it gives
proc speed_output_buffers {flavour} {
  set block [ord::get_db_block]
  set changed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![regsub {^(BUF.*_ASAP7_75t_)(R|L|SL)$} [[$buffer getMaster] getName] "\\1$flavour" twin]} {
      continue
    }
    if {$twin eq [[$buffer getMaster] getName]} {
      continue
    }
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $twin]
    $buffer setDoNotTouch 1
    incr changed
  }
  puts "ports: $changed output port buffers take their ${flavour}VT twin"
}

# Move each output's port buffer to the row site nearest its pin. The placer left some of
# them 7 um in, where the wire to the pin slows the port's transition at large loads.
# A0's port buffers were fed by a hold buffer beside them; B0's are fed by the logic's own
# inverter, up to 10 um away, whose slow edge slows the port at small loads.
proc place_output_buffers_at_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set drivers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set box [$buffer getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    incr moved

    # an inverter or buffer that drives the port buffer alone goes with it, so that the
    # port buffer's input keeps a sharp edge
    set source [net_driver [[$buffer findITerm A] getNet]]
    if {$source ne "NULL" && [regexp {^(INV|BUF)} [[[$source getInst] getMaster] getName]]
        && [llength [[$source getNet] getITerms]] == 2} {
      [$source getInst] setLocation $x $y
      incr drivers
    }
  }
  puts "ports: $moved output port buffers moved to their pins, with $drivers inverters and buffers that drive them alone"
}
