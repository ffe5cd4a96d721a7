# Every failing setup endpoint of a layout at one corner and mode, with what each path is
# made of, for the table that decides C0's RTL changes

# Open the layout: a routed one on extracted wires with its tree propagated, a placed one
# on placement estimates with ideal clocks, as the stage after placement sees it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set_thread_count $::env(NUM_CORES)
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
source [file dirname [info script]]/steps.tcl
set routed [expr {$::env(REPORT_WIRES) eq "routed"}]
set ::env(SDC_MODE) $::env(REPORT_MODE)
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place of a pin: a port's pin shape or its instance's centre (um)
proc pin_place {pin} {
  if {[get_property $pin is_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
  } else {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Kind of a path's end: port, macro (SRAM), clock gate or register
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set inst [$::block findInst [get_full_name $cell]]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return macro
  }
  if {[string match ICG* [get_property $cell ref_name]]} {
    return gate
  }
  return register
}

# endpoints under this slack (ps) are listed, the failing ones by default
set slack_limit 0
if {[info exists ::env(REPORT_SLACK_LIMIT)]} {
  set slack_limit $::env(REPORT_SLACK_LIMIT)
}
set out [open $::env(REPORT_FILE) w]
puts $out "# setup endpoints under $slack_limit ps of $::env(STAGE_INPUT) at $::env(REPORT_CORNER) in $::env(REPORT_MODE), $::env(REPORT_WIRES) wires, constraints $::env(SDC_FILE)"
puts $out "# slack_ps start end start_kind end_kind levels cell_ps wire_ps max_fanout fanout_pin distance_um start_x start_y end_x end_y"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set levels 0
  set cell_delay 0.0
  set wire_delay 0.0
  set max_fanout 0
  set fanout_pin -
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        incr levels
      }
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        if {$fanout > $max_fanout} {
          set max_fanout $fanout
          set fanout_pin [get_full_name $pin]
        }
      }
    }
    set previous $arrival
  }
  lassign [pin_place $start] start_x start_y
  lassign [pin_place $end] end_x end_y
  set distance [expr {abs($start_x - $end_x) + abs($start_y - $end_y)}]
  puts $out [format "%.1f %s %s %s %s %d %.1f %.1f %d %s %.1f %.1f %.1f %.1f %.1f" \
    [get_property $path_end slack] [get_full_name $start] [get_full_name $end] \
    [end_kind $start] [end_kind $end] $levels $cell_delay $wire_delay $max_fanout $fanout_pin \
    $distance $start_x $start_y $end_x $end_y]
  incr count
}
close $out
report_worst_slack -max
report_tns
puts "c0 paths: $count endpoints under $slack_limit ps written to $::env(REPORT_FILE)"
if {[llength [info procs ::hook_end_failing_paths]]} {
  ::hook_end_failing_paths $::env(REPORT_WIRES)
}
