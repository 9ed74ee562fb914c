# Detailed placement

source flow/load.tcl
open_stage 5_global_place

# Buffer the ports
# Every port that switches gets a buffer of its own, so the outside load and driver see one known cell.
buffer_ports

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring

# Repair setup
# Placed timing must be within about 5% of the period before the flow goes past placement, so setup is repaired
# here as well as after the clock tree.
if {$::env(PLACE_REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES)
  detailed_placement
}
check_placement -verbose
global_connect

# Placed timing
estimate_parasitics -placement
set report $::env(FLOW_BUILD)/reports/6_detail_place.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set channel [open $report a]
puts $channel [format "cell area %.0f um2" $cell_area]
close $channel
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -format full_clock_expanded >> $report
puts [exec head -5 $report]

save_stage 6_detail_place
