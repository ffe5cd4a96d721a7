# Register clock pins over a slew, of revision B0

# A register's clock pin whose slew at the slow corner on extracted wires exceeds the given
# limit (ps) gets a clock buffer of its own beside it, and the changed nets are routed
# again. The tree builder sizes its leaves on estimated wires, and leaves that gather
# registers from far apart, or that the router takes round a macro, come out slower once
# routed. Returns the number of buffers.
proc buffer_slow_clock_pins {limit cell rules} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      puts [format "clock pins: %s slew %.1f ps, its driver's %.1f ps" [get_full_name $pin] $slew \
        [get_property $drivers slew_max]]
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts "clock pins: none over $limit ps"
    return 0
  }

  # A buffer at each pin, placed and routed incrementally
  global_route -start_incremental
  set nets {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend nets [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
      -buffer_name clock_pin_buffer -net_name clock_pin_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend nets [[$inst findITerm Y] getNet]
  }

  # Only the new buffers move: every other cell is held where it stands meanwhile
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_pin_buffer* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route
  extract_wires $rules
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "clock pins: %d buffers, those pins' slew now at most %.1f ps" [llength $pins] $worst]
  return [llength $pins]
}
