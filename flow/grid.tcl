# Power grid stage

source flow/load.tcl
open_stage 3_floorplan

source $::env(PDN_TCL)
pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 4_grid
