# Dorsten-CBU constraints

# Mode
# func and shift are the sign-off modes, named by the sign-off run; flow leaves
# scan_en and test_mode free so that layout repairs functional and shift paths in one pass.
set mode ""
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "SDC_MODE or SIGNOFF_MODE must be func, shift or flow, not '$mode'"
}

# Clock periods
if {$mode eq "shift"} {
  set core_period 10000
  set ahb_period 10000
} else {
  set core_period 909
  set ahb_period 2000
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Functional mode holds scan off and the reset synchronizers in use.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds every scan flop on its scan input and bypasses the reset synchronizers.
# Both resets are held inactive while the chains shift, so their bypassed paths to the
# port handshakes carry no transition in this mode.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_core_n]
  set_case_analysis 1 [get_ports hresetn]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, because their Liberty is typical only.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ahb_outside [at_mean_arrival hclk]

# Port groups
set device_inputs [get_ports -filter "direction == input" dev*]
set device_outputs [get_ports -filter "direction == output" dev*]
set memory_inputs [get_ports -filter "direction == input" mem*]
set memory_outputs [get_ports -filter "direction == output" mem*]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

# Port delays in ps, as budgets after the clock at the registers
if {$mode eq "shift"} {
  set device_delay 4000
  set memory_delay 4000
  set ahb_delay 4000
} else {
  set device_delay 410
  set memory_delay 365
  set ahb_delay 1000
}

# Earliest input arrival. The flow's own mode takes it 10 ps before the sign-off modes'
# 0: on input paths the flow's own hold figure at the fast corner came out 7 to 9 ps
# better than sign-off's in every trial layout, so hold repair there keeps that in hand.
if {$mode eq "flow"} {
  set input_min -10
} else {
  set input_min 0
}

# clk_core: device ports
set_input_delay {*}$core_outside -max $device_delay $device_inputs
set_input_delay {*}$core_outside -min $input_min $device_inputs
set_output_delay {*}$core_outside -max $device_delay $device_outputs
set_output_delay {*}$core_outside -min 0 $device_outputs

# clk_core: memory side, fill master, completions and tag notices
set_input_delay {*}$core_outside -max $memory_delay $memory_inputs
set_input_delay {*}$core_outside -min $input_min $memory_inputs
set_output_delay {*}$core_outside -max $memory_delay $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# hclk: AHB-Lite slave and interrupt
set_input_delay {*}$ahb_outside -max $ahb_delay $ahb_inputs
set_input_delay {*}$ahb_outside -min $input_min $ahb_inputs
set_output_delay {*}$ahb_outside -max $ahb_delay $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan ports
# Chain 0 holds the hclk registers and chains 1 to 15 the clk_core registers. Both ends
# of each chain are gated by scan_en, so they carry no path in functional mode.
set ahb_scan_in [get_ports {scan_in[0]}]
set ahb_scan_out [get_ports {scan_out[0]}]
set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_in [get_ports [lmap k $core_chains {format {scan_in[%d]} $k}]]
set core_scan_out [get_ports [lmap k $core_chains {format {scan_out[%d]} $k}]]

# Give the scan ports their shift budget. In the flow's own mode the chain ends
# need only meet the clock at the block edge.
if {$mode ne "func"} {
  if {$mode eq "shift"} {
    set scan_delay 4000
  } else {
    set scan_delay 0
  }
  set_input_delay {*}$core_outside -max $scan_delay $core_scan_in
  set_input_delay {*}$core_outside -min $input_min $core_scan_in
  set_output_delay {*}$core_outside -max $scan_delay $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_input_delay {*}$ahb_outside -max $scan_delay $ahb_scan_in
  set_input_delay {*}$ahb_outside -min $input_min $ahb_scan_in
  set_output_delay {*}$ahb_outside -max $scan_delay $ahb_scan_out
  set_output_delay {*}$ahb_outside -min 0 $ahb_scan_out
}

# Time the free test controls against both clocks in the flow's own mode
if {$mode eq "flow"} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside 0 $test_controls
  set_input_delay {*}$ahb_outside -add_delay 0 $test_controls
  # test_mode is static in both sign-off modes: func holds it at 0 and shift at 1 by
  # case analysis above, so no path from it is timed there. Leave its paths out of the
  # flow's own repair too, which would otherwise spend cells on them.
  set_false_path -from [get_ports test_mode]
}

# Crossings between clk_core and hclk
# The clocks are asynchronous, and every crossing goes through a synchronizer or is
# data that a synchronized handshake qualifies. Bound the wire delay to one core period
# and drop the hold check, which means nothing between unrelated clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Asynchronous resets
# Both resets assert at any time and release through a synchronizer in their own
# domain. Bound their spread to one core period, and drop hold and removal, which
# mean nothing against a clock for them.
set reset_inputs [get_ports {rst_core_n hresetn}]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
