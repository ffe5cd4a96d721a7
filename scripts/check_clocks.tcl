# Clock arrivals of one corner and mode

# Kit, layout and the corner's Liberty
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Constraints of the mode, as after the tree
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free the clock gates' test enable in shift. The kit's ICG has its rising CLK to GCLK arc
# only in a timing group without a condition, which the timer drops as a default arc once
# the condition of a falling arc (ENA or SE) is constant 1, so no rising edge would reach
# the registers behind a gate held open. scan_en drives no other pin of the clock network.
if {$::env(CHECK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Extracted wires. The extraction alone annotates only the database, so the parasitics go
# to the timer through a SPEF file; without it the arrivals hold no wire delay at all.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file [file join [file dirname $::env(CHECK_DEF)] clocks_[pid].spef]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file
puts "parasitics: extracted wires read back"

# Nominal arrivals: the derates belong to the timing checks, not to the tree
unset_timing_derate

# Arrival and slew at every register and macro clock pin, clock gates left out
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  set count 0
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    puts "clockpin $name [get_full_name $pin] $cell $arrival $slew"
    incr count
  }
  puts "clock $name pins $count"
}

# Slew at every pin of the clock networks, when the constraints limit it
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins [$iterm getName]]
      puts "treepin [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
      incr count
    }
  }
  puts "tree pins $count"
}
puts "done"
