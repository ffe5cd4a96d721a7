# Repair and detailed placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macros.tcl
estimate_parasitics -placement

# The pin channels' density limits served global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# A buffer of its own beside every port's pin, so that no port meets logic directly: its
# output drives the loads of an input, or its input takes the driver of an output. Port
# buffering of the layout tool put such buffers beside the loads, up to 170 um from the
# pin, and later repairs took some away again; these stay, held by dont_touch with the
# short net between buffer and pin, while the nets beyond are free for repair.
set port_input_buffer BUFx4_ASAP7_75t_R
set port_output_buffer BUFx2_ASAP7_75t_R

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Place in the core nearest to a port's pin, in database units
proc beside_pin {bterm} {
  set block [ord::get_db_block]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

proc buffer_port {bterm master_name k} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master port_buffer_$k]
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [odb::dbNet_create $block port_buffer_net_$k]
    # the loads move to the buffer's output; the pin keeps its net
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # the pin moves to the buffer's output, on a net that keeps the port's name
    set name [$net getName]
    $net rename port_buffer_net_$k
    set inner [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  lassign [beside_pin $bterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer [expr {[$bterm getIoType] eq "INPUT" ? $net : $inner}]]
}

set k 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in [clock_ports]} {
    continue
  }
  set io [$bterm getIoType]
  if {$io eq "INPUT"} {
    if {![llength [$net getITerms]]} {
      continue
    }
    set cell $port_input_buffer
  } elseif {$io eq "OUTPUT"} {
    # outputs tied to a constant never switch
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set cell $port_output_buffer
  } else {
    continue
  }
  lassign [buffer_port $bterm $cell $k] buffer port_net
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  incr k
}
puts "place: $k port buffers beside their pins"
detailed_placement

# Buffer long and heavy nets, the scan enable among them
repair_design -slew_margin 10 -cap_margin 10

# Mend setup on estimated wires, as hold waits for the clock tree
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
global_connect

# Checks that end the stage
check_placement -verbose
check_macros {R0 MY MX R180} $::env(MIN_PIN_CHANNEL)
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack > $::env(RESULTS_DIR)/place_paths.txt

write_stage place
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS_DIR)/place.v
