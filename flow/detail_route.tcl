# Detailed route

source flow/load.tcl
set ::clock_tree_built 1
open_stage 8_global_route
set report_folder $::env(FLOW_BUILD)/reports

# Route
detailed_route \
  -output_drc $report_folder/9_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -or_seed 1 \
  -verbose 1
check_antennas -report_file $report_folder/9_antennas.txt

save_stage 9_detail_route
