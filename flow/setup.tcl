# Kit and design

# Read the kit
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# Slow corner alone, or slow for setup and fast for hold once the clock tree stands
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
set_thread_count $::env(NUM_CORES)

# Read the design, as a netlist or as the last stage's database
if {[info exists ::env(STAGE_NETLIST)]} {
  read_verilog $::env(STAGE_NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_INPUT)
}

# Constraints, with scan_en and test_mode free, and port budgets from the tree once it stands
set ::env(SDC_MODE) flow
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# Wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the strap layers no resistance, which stops a drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells that repairs may not use
set_dont_use $::env(DONT_USE_CELLS)

# Routing layers, which a new floorplan sets once it has tracks
proc set_flow_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {![info exists ::env(STAGE_NETLIST)]} {
  set_flow_layers
}

# Tool hooks that the make include names, called as a stage ends
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
source $::env(FLOW_DIR)/steps.tcl
proc stage_end {name} {
  if {[llength [info procs ::hook_end_$name]]} {
    ::hook_end_$name
  }
}

# Write a stage's database and its DEF
proc write_stage {name} {
  stage_end $name
  set dir $::env(RESULTS_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
  puts "stage $name written"
}
