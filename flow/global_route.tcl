# Global route

source flow/load.tcl
set ::clock_tree_built 1
open_stage 7_clock_tree
source flow/sram_diodes.tcl
set report_folder $::env(FLOW_BUILD)/reports

# Antenna diodes and buffers at the SRAM inputs
place_sram_diodes
buffer_far_sram_inputs
if {[report_sram_diodes $report_folder/8_sram_diodes_placed.txt]} {
  error "an SRAM input has no antenna diode on its net, or a driver beyond $::env(SRAM_INPUT_REACH) um"
}

# Routing resources
# Metal2 carries most of the pin access and Metal3 the short hops above it, so they give up the most capacity.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_folder/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on routed wires
# The margins leave room for the detailed routes, which came out longer than the global ones on a few SRAM pins.
repair_design -slew_margin $::env(ROUTE_REPAIR_MARGIN) -cap_margin $::env(ROUTE_REPAIR_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_folder/8_congestion_repair_design.rpt
estimate_parasitics -global_routing

# Repair setup without removing buffers
# Buffer removal was switched off when 11 drivers came out of this stage over the fanout limit of 8, in the run of
# c60ed6b. With it off they stayed, each over the limit only by its antenna diodes, which sign-off does not count.
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES) \
  -skip_buffer_removal

# Add hold margin where routing moved hold most
# The crossings between the two clocks and the SRAM inputs get the route's hold margin as extra uncertainty, and
# every other path the clock tree's margin. A margin of 0.2 ns on every path drew 8,781 endpoints into repair,
# mostly scan shift paths that routing hardly moves.
set extra_hold [expr {$::env(ROUTE_HOLD_MARGIN) - $::env(HOLD_REPAIR_MARGIN)}]
foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
  set_clock_uncertainty -hold [expr {0.15 + $extra_hold}] -from [get_clocks $from] -to [get_clocks $to]
}
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "direction == input && name =~ *CLK"]
set_clock_uncertainty -hold [expr {0.05 + $extra_hold}] $sram_clock_pins
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN)
global_route -start_incremental

# Antenna diodes beside the gates that the SRAM outputs drive, once the repairs have set those gates
place_sram_output_diodes
if {[report_sram_output_diodes $report_folder/8_sram_output_diodes_placed.txt]} {
  error "a gate that an SRAM output drives has no antenna diode on its net"
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_folder/8_congestion_repair_timing.rpt

# Repair antennas
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $report_folder/8_antennas.txt
report_sram_diodes $report_folder/8_sram_diodes.txt
report_sram_output_diodes $report_folder/8_sram_output_diodes.txt
check_placement -verbose

# Fill the rows
# Fill goes in before detailed routing, and without decap cells, whose Metal1 breaks the kit's rules.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Timing on routed wires
estimate_parasitics -global_routing
set report $report_folder/8_global_route.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -format full_clock_expanded >> $report
puts [exec head -3 $report]

save_stage 8_global_route
