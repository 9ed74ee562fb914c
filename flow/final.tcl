# Final database and views

source flow/load.tcl
set ::clock_tree_built 1
open_stage 10_eco_2
set build $::env(FLOW_BUILD)

# Connect every cell that the flow added
global_connect
save_stage final

# Write the views
# The netlist leaves out the masters with supply pins alone. The kit's Liberty describes its fill cells, so a
# test for a timing view keeps them in.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical_only [$master getName] }
  }
}
write_def $build/final.def
write_verilog $build/final.v -remove_cells $physical_only
write_abstract_lef $build/final.lef
write_sdc $build/final.sdc

# Extract and time
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef $build/final.spef
set report $build/reports/11_final.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -format full_clock_expanded >> $report
puts [exec head -3 $report]
