# Hand-off views of one corner

# Kit, the corner's Liberty and the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set_thread_count $::env(NUM_CORES)
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
source [file dirname [info script]]/steps.tcl

# Constraints of the mode without the driving cells, which a timing model would
# otherwise count into every arc
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Shift mode gives its constraints alone
set dir $::env(VIEW_DIR)
if {$::env(VIEW_MODE) eq "shift"} {
  write_sdc $dir/$::env(DESIGN_NAME)_shift.sdc
  puts "views: shift constraints written"
  exit
}

# Extracted wires, with the strap layers' resistance that the platform leaves out
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_wires $::env(PLATFORM_DIR)/rcx_patterns.rules

# Timing model, and once for all corners the abstract, parasitics and constraints
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $dir/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef $dir/$::env(DESIGN_NAME).lef
  write_spef $dir/$::env(DESIGN_NAME).spef
  write_sdc $dir/$::env(DESIGN_NAME)_func.sdc
}
puts "views: $::env(VIEW_CORNER) written"
