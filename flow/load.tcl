# Stage loading

# Libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Open the database of an earlier stage with its constraints
proc open_stage {name} {
  read_db $::env(FLOW_BUILD)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

# Save a stage
proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  puts "Saved $::env(FLOW_BUILD)/$name.odb"
}
