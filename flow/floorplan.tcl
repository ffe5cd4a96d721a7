# Floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(PLAN_TCL)

# Outline from the planner
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_flow_layers

# Place each macro in its slot, with the halo that the rows keep from it
set roles [macro_roles]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $plan_halo halo_x halo_y
set halo_dbu_x [expr {round($halo_x * $unit)}]
set halo_dbu_y [expr {round($halo_y * $unit)}]
dict for {role inst} $roles {
  set slot [dict get $plan_slots $role]
  place_macro -macro_name [$inst getName] -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orient]
  $inst setPlacementStatus LOCKED
  $inst setHalo $halo_dbu_x $halo_dbu_y $halo_dbu_x $halo_dbu_y
  puts "macro $role [$inst getName] at [dict get $slot x] [dict get $slot y] [dict get $slot orient]"
}
check_macros {R0 MY MX R180} $::env(MIN_PIN_CHANNEL)

# Cut rows round the macros, then end caps and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

# Keep the pin channels of the tag-bit columns half empty for hold buffers
foreach box $plan_channels {
  create_blockage -region $box -max_density 50
}

# Pins by edge in port order
plan_place_pins

# Power grid
source $::env(FLOW_DIR)/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage floorplan
