# Global placement

source flow/load.tcl
open_stage 4_grid

set options {}
if {$::env(TIMING_DRIVEN_PLACEMENT)} {
  lappend options -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# Stitch the scan chains by location
source flow/stitch.tcl
global_connect

# Legalize
# Cells on rows let the checks judge halos and rails, and cost seconds.
detailed_placement

# Estimated timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_global_place
