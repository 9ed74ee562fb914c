# Detailed route

source flow/load.tcl
set ::clock_tree_built 1
open_stage 8_global_route
set report_folder $::env(FLOW_BUILD)/reports
set route_options [list -droute_end_iter $::env(ROUTE_ITERATIONS) -or_seed 1 -verbose 1]

# Route
detailed_route -output_drc $report_folder/9_route_drc.rpt {*}$route_options

# Repair antennas on the routed wires
# The diodes need free sites, so the fill comes out for the repair and goes back before the router mends the nets.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  puts "Antenna repair, round $round"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $report_folder/9_route_drc.rpt {*}$route_options
}
check_antennas -report_file $report_folder/9_antennas.txt
check_placement

save_stage 9_detail_route
