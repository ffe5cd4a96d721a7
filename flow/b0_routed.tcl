# Revision B0 on wires with values

source $::env(FLOW_DIR)/b0_clocks.tcl
source $::env(FLOW_DIR)/b0_band.tcl

# Read the constraints again. The port budgets count from the registers' mean clock arrival,
# which the constraints measure as they are read, and a stage first reads them before its
# wires have any values.
proc read_constraints_on_wires {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Bring both clocks to their mean arrivals, if asked, and clk_core into its band, by
# flavours alone, then read the constraints again. With the means restored, the band
# counts from clk_core's target, which keeps the mean there too.
proc even_clocks_on_wires {restore_means} {
  set centre ""
  if {$restore_means} {
    foreach {clock target} $::env(B0_MEAN_TARGETS) {
      match_mean_arrival $clock $target 0
    }
    set centre [dict get $::env(B0_MEAN_TARGETS) clk_core]
  }
  even_clock_band clk_core {*}$::env(B0_CLOCK_BAND) $centre
  report_branch_arrivals clk_core
  read_constraints_on_wires
}

# Even out clk_core on the first estimate from global routes, and read the constraints
# again after each. The mean arrival is left alone there, as those estimates read the
# whole tree about 40 ps later than the extracted wires do.
if {![llength [info commands ::estimate_parasitics_alone]]} {
  rename estimate_parasitics ::estimate_parasitics_alone
  set ::clocks_evened_on_global_routes 0
  proc estimate_parasitics {args} {
    ::estimate_parasitics_alone {*}$args
    if {"-global_routing" ni $args} {
      return
    }
    if {!$::clocks_evened_on_global_routes} {
      set ::clocks_evened_on_global_routes 1
      even_clocks_on_wires 0
    } else {
      read_constraints_on_wires
    }
  }
}

# Keep the hold delay cells for hold repair. Slew and setup repair take them as plain
# buffers otherwise, and they would then count as hold cells.
if {![llength [info commands ::repair_timing_alone]]} {
  rename repair_design ::repair_design_alone
  rename repair_timing ::repair_timing_alone
  proc repair_design {args} {
    set_dont_use HB*_ASAP7_75t_*
    try {
      ::repair_design_alone {*}$args
    } finally {
      unset_dont_use HB*_ASAP7_75t_*
    }
  }
  proc repair_timing {args} {
    if {"-hold" in $args} {
      return [::repair_timing_alone {*}$args]
    }
    set_dont_use HB*_ASAP7_75t_*
    try {
      ::repair_timing_alone {*}$args
    } finally {
      unset_dont_use HB*_ASAP7_75t_*
    }
  }
}
