# Port paths in the flow's own timing

# Read the kit at both corners, as the stages from the clock tree on do
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)
set_thread_count $::env(NUM_CORES)
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
source [file dirname [info script]]/steps.tcl

# Read the constraints before any wire is extracted, as the routed stages do; a flow whose
# hooks read them again on the extracted wires does so below
set ::env(SDC_MODE) $::env(PORT_GAP_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the wires, with the strap resistance that the platform leaves out
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_wires $rules

# Keep the constraints as timed, with the reference pins of the port delays
set out_dir $::env(PORT_GAP_DIR)
write_sdc $out_dir/flow.sdc

# Keep the flow's allowances against the sign-off, where its constraints set them
set allowances [open $out_dir/allowances.txt w]
foreach name {early_inputs output_hold_credit} {
  if {[info exists ::$name]} {
    puts $allowances "$name [set ::$name]"
  }
}
close $allowances

# Read the paths that the sign-off picked, and the reference pins that it and the flow used
set paths {}
set pins {}
set list_file [open $::env(PORT_GAP_PATHS)]
while {[gets $list_file line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    path {
      lappend paths [lrange $fields 1 end]
    }
    reference {
      lappend pins [lindex $fields 3]
    }
  }
}
close $list_file
set sdc_file [open $out_dir/flow.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp -- {-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} $line -> braced plain]} {
    set pin [expr {$braced ne "" ? $braced : $plain}]
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
}
close $sdc_file
puts "port gap: [llength $paths] paths, [llength $pins] reference pins"

set out [open $::env(PORT_GAP_RESULT) w]
puts $out "session\t$::env(PORT_GAP_MODE)\t$::env(SDC_FILE)\t$::env(STAGE_INPUT)"

# Write early and late clock arrival of each reference pin at both corners
proc write_arrivals {label} {
  foreach pin $::pins {
    foreach scene {slow fast} {
      with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
      if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "port gap: no rising clock arrival at $pin in $scene"
      }
      puts $::out "arrival\t$label\t$pin\t$scene\t$early\t$late"
    }
  }
}

# Write each path's slack at its corner, and the worst over both corners, in ps
proc write_slacks {label} {
  set found 0
  foreach path $::paths {
    lassign $path class check corner start end
    set delay [expr {$check eq "hold" ? "min" : "max"}]
    set scene [expr {$corner eq "FF" ? "fast" : "slow"}]
    if {$class eq "input"} {
      set options [list -from [get_ports $start] -to [get_pins $end]]
    } else {
      set options [list -from [get_cells -of_objects [get_pins $start]] -through [get_pins $start] -to [get_ports $end]]
    }
    lappend options -path_delay $delay
    set at_corner [find_timing_paths {*}$options -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    set both [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1]
    if {![llength $at_corner] || ![llength $both]} {
      puts $::out "slack\t$label\t$class\t$check\t$corner\t$start\t$end\tnone\tnone"
      continue
    }
    set slack [expr {[[lindex $at_corner 0] slack] * 1e12}]
    set worst [expr {[[lindex $both 0] slack] * 1e12}]
    puts $::out [format "slack\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $label $class $check $corner $start $end $slack $worst]
    incr found
  }
  puts "port gap: $found of [llength $::paths] paths timed on $label wires"
}

# Time the paths on the extracted wires, then on the placement estimate of the tree stage,
# which takes the clock wires on M5
write_arrivals extracted
write_slacks extracted
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_arrivals placement
write_slacks placement
puts $out "end"
close $out
puts "port gap: results in $::env(PORT_GAP_RESULT)"

# Checks by which a report on the final layout ends
if {[llength [info procs ::hook_end_final_report]]} {
  ::hook_end_final_report
}
