# Hand-off views of one corner

# Open the final layout, with constraints of the mode that leave out the driving
# cells, which a timing model would otherwise count into every arc
set session_libs $::env(VIEW_LIBS)
set session_mode $::env(VIEW_MODE)
set session_sdc $::env(VIEW_SDC)
source [file dirname [info script]]/open_layout.tcl

# Shift mode gives its constraints alone
set dir $::env(VIEW_DIR)
if {$::env(VIEW_MODE) eq "shift"} {
  write_sdc $dir/$::env(DESIGN_NAME)_shift.sdc
  puts "views: shift constraints written"
  exit
}

# Timing model, and once for all corners the abstract, parasitics and constraints
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $dir/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef $dir/$::env(DESIGN_NAME).lef
  write_spef $dir/$::env(DESIGN_NAME).spef
  write_sdc $dir/$::env(DESIGN_NAME)_func.sdc
}
puts "views: $::env(VIEW_CORNER) written"
